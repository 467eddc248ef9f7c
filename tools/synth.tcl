lassign $argv out_dir top sdc threads
set sources [lrange $argv 4 end]

# DESIGN DESCRIPTION
# The SRAM masters and the defines of the design description, which the
# Makefile passes in SYNTH_MACROS and SYNTH_DEFINES (name or name=value).
if {![info exists ::env(SYNTH_MACROS)] || [llength $::env(SYNTH_MACROS)] == 0} {
  error "synth: SYNTH_MACROS names no SRAM master of the design description"
}
set macros $::env(SYNTH_MACROS)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}

# LIBRARIES
# The standard cells come first, because the first Liberty file sets the time unit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# The LEF files give the wires of the process in place of the wire-load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# CELL CHOICE
# Scan flip-flops are swapped in after the floorplan, and every clock gate is an
# instance of sg13g2_slgcp_1 in the RTL, so synthesis maps to plain flip-flops and
# infers no gate. Latches, tri-state drivers, hold delay cells and physical cells
# have no place in the logic.
set_dont_use -quiet {
  sg13g2_IOPad*
  sg13g2_decap_*
  sg13g2_fill_*
  sg13g2_antennanp
  sg13g2_sighold
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn_*
  sg13g2_einvn_*
  sg13g2_sdf*
}

# REGISTERS
# Registers keep their names, their polarity and their duplicates, so that the
# equivalence and register checks pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# HIERARCHY
# Logic is optimised across module borders, and each cell keeps the path of its
# unit in its name, which the cell count per unit and the constraints rely on.
set_keep_hierarchy -all -across

set_thread_count $threads

# DESIGN
read_rtl -top $top {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATES
# Every clock gate of the RTL stays, also one whose enable synthesis finds constant.
set clock_gates [get_cells -hierarchical -regexp {.*u_cell}]
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

# The stages of synthesis guide the equivalence check of the layout and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages

# RESULTS
write_netlist -flat -paths $out_dir/$top.v
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_worst_slack -max > $out_dir/worst_slack.txt
report_checks -path_count 20 > $out_dir/paths.txt

set flops [open $out_dir/flops_by_clock.txt w]
foreach clock {clk fab_clk} {
  set count 0
  foreach register [all_registers -clock $clock -edge_triggered -cells] {
    if {![get_property $register is_macro]} {
      incr count
    }
  }
  puts $flops "$clock $count"
}
close $flops
