# GRADE
# The crossings keep the bound of one functional compute period (180 MHz) in scan shift too.
set compute_period 5.555
source [file join [file dirname [info script]] mwi_scan_shift.sdc]
