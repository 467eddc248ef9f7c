set build_dir $::env(FLOW_BUILD)
set corner $::env(FLOW_VIEW_CORNER)
set view_sdc $::env(FLOW_VIEW_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(FLOW_THREADS)
source [file join [file dirname [info script]] .. tools pnr_hooks_views.tcl]

# ONE CORNER
# With both corners loaded, the fast view would take the slow corner's clock
# to output, which hides hold misses in the design that places the block.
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

# The cells' timing is that of the Liberty that sign-off reads, revision 0.1.3
# in the flow platform: the kit's revision 0.1.4, which the layout stages read,
# gives input pins a range of capacitance and made every port arc of release
# 1.0's views up to 114 ps more pessimistic than sign-off's own timing.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_library.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build_dir/5_finish.odb

# PARASITICS
# The nominal extraction of the finished layout with the capacitance of this
# corner: the kit's rules hold one model, and the sign-off's corners take the
# capacitance 12% above it at the slow corner and 12% below at the fast one,
# resistance unchanged. The SPEF's capacitance unit carries the factor.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]
set nominal [open $build_dir/5_finish.nominal.spef r]
set scaled [open $build_dir/5_finish.$corner.spef w]
fconfigure $nominal -translation binary
fconfigure $scaled -translation binary
while {[gets $nominal line] >= 0} {
  if {[regexp {^\*C_UNIT 1 PF} $line]} {
    puts $scaled "*C_UNIT $capacitance_scale PF"
    break
  }
  puts $scaled $line
}
if {[eof $nominal]} {
  error "views: 5_finish.nominal.spef has no line *C_UNIT 1 PF"
}
fcopy $nominal $scaled
close $nominal
close $scaled
read_spef $build_dir/5_finish.$corner.spef

# CONSTRAINTS
# The functional constraints without port drivers, read with the tree marked
# as built so that each port budget counts from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# TIMER
# Gate inputs that carry one signal switch one by one, as in the sign-off's
# timing. Taken as switching together, they shortened the early delay of the
# compact derivative's u_outbuf._1851_ (sg13g2_a22oi_1, whose B1 and A1 both
# follow coord_tready) by 0.040 ns, and the view's hold for coord_tready's
# falling edge read 16.0 ps (slow) and 9.9 ps (fast) above flat timing.
pnr_views_timer

# TIMING VIEW
write_timing_model -library_name $::env(FLOW_TOP)_$corner -cell_name $::env(FLOW_TOP) \
  $build_dir/$::env(FLOW_TOP)_$corner.lib

# CLOCK ARRIVALS
# Late arrival at the clock pins of the registers of each clock, which the
# view's clock tree paths stand for.
proc clock_arrivals {clock} {
  set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"]
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set arrivals [lsort -real $arrivals]
  list [llength $arrivals] [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [lindex $arrivals end]
}

# SRAMS
# The SRAMs' clock lead over their read-data registers, the worst path
# through their data outputs and the worst hold at their inputs
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}

# REPORT
# Timing of the view's own constraints: with no port drivers, so a little
# apart from the modes' timing.
set report $build_dir/5_finish.$corner.rpt
set out [open $report w]
puts $out [format "worst setup slack, %s corner: %.3f ns" $corner [worst_slack -max]]
puts $out [format "worst hold slack, %s corner: %.3f ns" $corner [worst_slack -min]]
puts $out [format "total negative setup slack, %s corner: %.3f ns" $corner [total_negative_slack -max]]
foreach clock {clk fab_clk} {
  puts $out [format "%s: %d register clock pins, late arrival least %.3f, mean %.3f, most %.3f ns" $clock \
    {*}[clock_arrivals $clock]]
}
foreach sram $srams {
  set outputs [get_pins $sram/A_DOUT*]
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != A_CLK"]
  set read_registers [get_fanout -from $outputs -endpoints_only -only_cells]
  set register_clocks [get_pins -of_objects $read_registers -filter "is_register_clock == 1"]
  set early [expr {[mean [lmap pin $register_clocks {get_property $pin arrival_max_rise}]] \
    - [get_property [get_pins $sram/A_CLK] arrival_max_rise]}]
  set input_hold [lmap pin $inputs {
    set slack [get_property $pin slack_min]
    expr {[string is double -strict $slack] && $slack < 1e6 ? $slack : [continue]}
  }]
  puts $out [format "%s: clock early by %.3f ns; read data worst setup %.3f ns; inputs worst hold %.3f ns" $sram $early \
    [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]] [tcl::mathfunc::min {*}$input_hold]]
}
close $out
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report
puts [exec head -[expr {5 + [llength $srams]}] $report]
