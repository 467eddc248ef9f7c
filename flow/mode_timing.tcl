set build_dir $::env(FLOW_BUILD)
set mode $::env(FLOW_TIMING_MODE)
set corner $::env(FLOW_TIMING_CORNER)
set mode_sdc $::env(FLOW_TIMING_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_thread_count $::env(FLOW_THREADS)

# ONE CORNER
# Only this corner's libraries are loaded, so that no clock or cell delay of
# the other corner mixes in.
set corner_files [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_files $corner] cell_library sram_corner
# The SRAM masters of the design description, as the Makefile exports them.
if {![info exists ::env(FLOW_SRAM_MASTERS)] || [llength $::env(FLOW_SRAM_MASTERS)] == 0} {
  error "FLOW_SRAM_MASTERS names no SRAM master; the Makefile takes them from the design description"
}
set sram_masters $::env(FLOW_SRAM_MASTERS)
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
define_corners $corner

# The cells are timed with the Liberty that the layout stages read, as the
# outline's settings give it: the kit's or the platform's copy that sign-off reads.
source $::env(FLOW_SETTINGS)
set cell_liberty_dir [dict get [dict create kit $kit/sg13g2_stdcell/lib \
  signoff $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib] $cell_liberty]
read_liberty $cell_liberty_dir/$cell_library.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build_dir/5_finish.odb

# PARASITICS AND CONSTRAINTS
# The constraints are read on the extracted wires with the tree marked as
# built, so that each port budget counts from the mean clock arrival. Without
# -for_timing the timer would see no wire until a SPEF is read back.
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# SLACK
# Setup and hold here take in every check of their side: recovery and removal,
# clock gating and the bounded crossings too.
proc slack_figures {side} {
  set worst [worst_slack $side]
  set total [total_negative_slack $side]
  set failing [sta::endpoint_violation_count [string range $side 1 end]]
  list $worst $total $failing
}

set setup [slack_figures -max]
set hold [slack_figures -min]
# The first line is this mode's and corner's row of the table.
set report $build_dir/5_finish.modes.$mode.$corner.rpt
set out [open $report w]
puts $out [format "%-6s %-5s %9.3f %11.3f %8d %9.3f %11.3f %8d" $mode $corner {*}$setup {*}$hold]
close $out

# WORST PATHS
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
puts [exec head -1 $report]

# HOLD BY ENDPOINT
# The worst hold slack of every timed endpoint, one line each, so that the
# flow's timer can be held against sign-off's endpoint by endpoint.
set out [open $build_dir/5_finish.hold.$mode.$corner.tsv w]
puts $out "endpoint\tslack_ns\tstartpoint"
foreach path [find_timing_paths -path_delay min -group_path_count 10000000] {
  puts $out [format "%s\t%.4f\t%s" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $out

# SETUP BY ENDPOINT
# The same for setup, for the setup margin's comparison with sign-off.
set out [open $build_dir/5_finish.setup.$mode.$corner.tsv w]
puts $out "endpoint\tslack_ns\tstartpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 10000000] {
  puts $out [format "%s\t%.4f\t%s" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $out

# PASS-THROUGH INPUT SLEW
# The slew at the stage-1 registers' inputs and at the far end of the long
# nets from the port buffers, at the slow corner in the functional mode, with
# the cell that drives each pin.
if {$mode eq "func" && $corner eq "slow"} {
  set port_buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports {pt_in_data* pt_in_valid}]] \
    -filter "direction == input"]]
  set far_ends [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $port_buffers -filter "direction == output"]] \
    -filter "direction == input"]
  set pins [dict create]
  foreach pin [concat [get_fanout -from [get_ports {pt_in_data* pt_in_valid}] -endpoints_only] $far_ends] {
    dict set pins [get_full_name $pin] $pin
  }
  set out [open $build_dir/5_finish.passthru_slew.rpt w]
  puts $out "pin\tslew_ns\tdriver"
  foreach pin [dict values $pins] {
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    puts $out [format "%s\t%.4f\t%s" [get_full_name $pin] $slew \
      "[get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name]"]
  }
  close $out
}

# CLONED REGISTERS
# The worst setup slack of every cloned register together with its copies, on
# the routed layout, beside the figures that placement recorded for it.
set clone_file $build_dir/clones.tsv
if {$mode eq "func" && $corner eq "slow" && [file exists $clone_file]} {
  set in [open $clone_file]
  set header [split [gets $in] \t]
  set out [open $build_dir/5_finish.clones.tsv w]
  puts $out [join [concat $header slack_routed_ns] \t]
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    set names [concat [list [lindex $fields 0]] [split [lindex $fields end] ,]]
    set worst ""
    foreach name $names {
      foreach option {-to -through} pin [list $name/D $name/Q] {
        foreach path [find_timing_paths $option [get_pins $pin] -path_delay max] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
    }
    if {$worst eq ""} {
      error "mode_timing: no timed path through the cloned register [lindex $fields 0]"
    }
    puts $out [join [concat $fields [format %.3f $worst]] \t]
  }
  close $in
  close $out
}
