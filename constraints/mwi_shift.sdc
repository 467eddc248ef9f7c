# GRADE
# The crossings keep the bound of one functional compute period (160 MHz) in scan shift too.
set compute_period 6.25
source [file join [file dirname [info script]] mwi_scan_shift.sdc]
