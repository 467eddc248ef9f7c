source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/../tools/pnr_hooks_backend.tcl

# DESIGN
# The constraints are read twice: first for the clocks, then, on estimated
# wires, for the port budgets, whose reference is the register nearest the mean
# clock arrival of the tree.
read_db $build_dir/3_cts.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
source $flow_dir/recoding.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# GLOBAL ROUTE
# Metal2 carries the cells' pin access and Metal3 the pins of the SRAMs and
# ports, so both are kept sparse for the detailed router; Metal4 and Metal5 take
# the long wires. TopMetal1 holds the supply straps only.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set congestion_report $build_dir/4_route.congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report} message]} {
  puts stderr "route: global routing ends with overflow, so detailed routing would not close;\
    the crowded places are listed in $congestion_report ($message)"
  exit 1
}

# REPAIR ON GLOBAL ROUTES
# The hold margin is the outline's, as after the tree.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup

# WEIGHT-RECODING REPEATERS
# As after the tree, for the repeaters that the repairs above add: on
# ports-2 they put two more buf_1 on the worst path.
size_recoding_repeaters

repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_report

# ANTENNAS
# Diodes go in on the global routes; the detailed router cures what its own
# wires add. New cells join the supply nets before the router sees them.
set antenna_diode sg13g2_antennanp
repair_antennas $antenna_diode -ratio_margin 30
global_connect
check_placement

# DETAILED ROUTE
detailed_route -verbose 1
global_connect

# ROUTER VIOLATIONS
# The router's checker runs over the finished wiring; where it marks anything,
# the router's mending pass goes over those places and the check runs again.
proc router_violations {report} {
  drt::check_drc -output_file $report
  regexp -all -line {^violation type:} [exec cat $report]
}

set violations_report $build_dir/4_route.drc.rpt
set violations [router_violations $violations_report]
if {$violations > 0} {
  pnr_mend_route
  set violations [router_violations $violations_report]
}

# CHECKPOINT
write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# REPORTS
# Timing is read in the next stage: a session that has estimated wires keeps
# some of the estimates through a later extraction.
set antenna_violations [check_antennas]
set report $build_dir/4_route.rpt
set out [open $report w]
puts $out "router violations: $violations"
puts $out "antenna violations: $antenna_violations"
close $out
report_design_area
puts [exec cat $report]
