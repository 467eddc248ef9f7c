# GRADE
# Compute clock at 180 MHz at the slow corner
set compute_period 5.555
set port_drivers 1
source [file join [file dirname [info script]] mwi_functional.sdc]
