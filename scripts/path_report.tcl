# Full reports of chosen setup paths on a sign-off run's layout and
# parasitics, one corner, as the sign-off times them. PATHS_LIST holds one
# "startpoint endpoint" pair a line.
set_thread_count $::env(PATHS_THREADS)
suppress_message STA 1212

# DESIGN
foreach liberty $::env(PATHS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(PATHS_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PATHS_SPEF)] 1]
read_spef $::env(PATHS_SPEF)
sta::set_path_divider /

# CONSTRAINTS
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_recovery_removal_checks_enabled 1

# PATHS
# A name without a hierarchy separator is a port.
proc path_point {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set list [open $::env(PATHS_LIST)]
set pairs [split [string trim [read $list]] \n]
close $list
puts "worst setup slack: [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
foreach pair $pairs {
  lassign $pair start end
  puts "PATH $start $end"
  report_checks -path_delay max -from [path_point $start] -to [path_point $end] \
    -format full_clock_expanded -fields {input_pin fanout} -digits 4
}
