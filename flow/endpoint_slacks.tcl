# Setup slack of every endpoint of a placed checkpoint at the slow corner, with
# placement parasitics, written as the rows that scripts/speed_classes.py reads.
source [file join [file dirname [info script]] kit.tcl]
read_db $::env(FLOW_PLACED)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1]
set out [open $::env(FLOW_ENDPOINTS) w]
foreach end $ends {
  set pin [get_property $end endpoint]
  set check setup
  if {[get_property $pin is_port]} {
    set check "output setup"
  } elseif {[get_property $pin lib_pin_name] eq "RESET_B"} {
    set check recovery
  }
  puts $out [join [list slack max $check 0 [format %.6f [get_property $end slack]] \
    [get_full_name $pin] [get_full_name [get_property $end startpoint]]] \t]
}
close $out
puts "endpoints: [llength $ends], worst setup slack [format %.3f [worst_slack -max -corner slow]] ns"
