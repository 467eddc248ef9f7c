source [file join [file dirname [info script]] mwi_func.sdc]
source [file join [file dirname [info script]] mwi_flow_controls.sdc]
