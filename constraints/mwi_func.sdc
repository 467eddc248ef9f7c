# GRADE
# Compute clock at 160 MHz at the slow corner
set compute_period 6.25
set port_drivers 1
source [file join [file dirname [info script]] mwi_functional.sdc]
