set flow_dir [file dirname [file normalize [info script]]]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

source $flow_dir/kit.tcl
source $flow_dir/../tools/pnr_hooks_backend.tcl

# DESIGN
# A fresh session reads the routed design: the port nets carry no estimated
# wires here, which extraction would not replace. The constraints are read on
# the extracted wires, as sign-off reads them, so that each port budget takes
# the register nearest the mean clock arrival of the finished tree.
read_db $build_dir/4_route.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# REPAIR ON EXTRACTED WIRES
# The setup and hold margins are the outline's settings.
pnr_repair_routed $rcx_rules $routed_setup_margin $hold_margin
global_connect

# ROUTER VIOLATIONS
# The repair routes again. The router's checker runs over the finished wiring;
# where it marks anything, the router's mending pass goes over those places and
# the check runs again.
proc router_violations {report} {
  drt::check_drc -output_file $report
  regexp -all -line {^violation type:} [exec cat $report]
}

set violations_report $build_dir/5_finish.drc.rpt
set violations [router_violations $violations_report]
if {$violations > 0} {
  pnr_mend_route
  set violations [router_violations $violations_report]
}

# FILL
# Filler cells only: the block holds no decoupling cells (integration notes,
# section Physical).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# CHECKPOINT
write_db $build_dir/5_finish.odb
write_def $build_dir/5_finish.def

# NETLIST
# The fillers have no function and stay out of the netlist.
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/5_finish.v

# CONSTRAINTS
# As read after the tree, with the reference pins of the port budgets.
write_sdc $build_dir/5_finish.sdc

# ABSTRACT
# Every routing layer in use is closed over the block, so the design that places
# it routes over the block only on TopMetal2.
write_abstract_lef -bloat_occupied_layers $build_dir/mwi.lef

# AREA
# Timing is reported by the sessions of the timing views, since the repair
# leaves its own parasitics in this one.
report_design_area

# PORT BUFFERS
# Each port other than a clock port must meet exactly one cell, antenna diodes
# aside, and that cell a buffer by its Liberty function: an input drives the
# buffer's input, an output is driven by the buffer's output.
proc is_buffer_master {master} {
  get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer
}

proc has_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc port_buffer_fault {bterm} {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[has_output [$iterm getInst]]} {
      lappend cells $iterm
    }
  }
  if {[llength $cells] != 1} {
    return "meets [llength $cells] cells"
  }
  set iterm [lindex $cells 0]
  set master [[$iterm getInst] getMaster]
  if {![is_buffer_master $master]} {
    return "meets [$master getName] [[$iterm getInst] getName]"
  }
  set buffer_side [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
  if {!$buffer_side} {
    return "meets the wrong pin of [[$iterm getInst] getName]"
  }
  return ""
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set checked_ports 0
set unbuffered_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  incr checked_ports
  set fault [port_buffer_fault $bterm]
  if {$fault ne ""} {
    lappend unbuffered_ports [list [$bterm getName] $fault]
  }
}

set report $build_dir/5_finish.rpt
set out [open $report w]
puts $out "ports without a buffer: [llength $unbuffered_ports] of $checked_ports (clock ports [join $clock_ports {, }] aside)"
foreach port $unbuffered_ports {
  puts $out [format "  %-32s %s" {*}$port]
}
close $out
puts [exec cat $report]
if {[llength $unbuffered_ports]} {
  error "finish: [llength $unbuffered_ports] ports without a buffer, listed in $report"
}
