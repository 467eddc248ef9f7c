# GRADE
# Compute clock at 160 MHz at the slow corner, inputs without drivers for the timing views
set compute_period 6.25
set port_drivers 0
source [file join [file dirname [info script]] mwi_functional.sdc]
