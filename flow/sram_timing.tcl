set build_dir $::env(FLOW_BUILD)
set stage $::env(FLOW_SRAM_STAGE)
set corner $::env(FLOW_TIMING_CORNER)
set mode_sdc $::env(FLOW_TIMING_SDC)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set_thread_count $::env(FLOW_THREADS)

# SRAM TIMING
# For each SRAM of a checkpoint, at one corner in the functional mode: how early
# its clock pin is clocked against the mean clock arrival at its read-data
# registers, and the worst setup and hold slack of those registers and of the
# SRAM's timed inputs (address, data and enables). After the tree (3_cts) the
# wires are estimated from the placement, on the finished layout (5_finish)
# they are extracted.
if {$stage ni {3_cts 5_finish}} {
  error "sram_timing: FLOW_SRAM_STAGE is 3_cts or 5_finish, not $stage"
}

# ONE CORNER
# Only this corner's libraries are loaded, as in the mode timing.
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
source $::env(FLOW_SETTINGS)
set cell_liberty_dir [dict get [dict create kit $kit/sg13g2_stdcell/lib \
  signoff $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib] $cell_liberty]
read_liberty $cell_liberty_dir/$cell_library.lib
foreach master $sram_masters {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build_dir/$stage.odb

# PARASITICS AND CONSTRAINTS
# As the stage or the mode timing reads them: the clocks first, then the port
# budgets with the tree marked as built.
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
if {$stage eq "3_cts"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  extract_parasitics -ext_model_file $rcx_rules -for_timing
}
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Registers that take A_DOUT, directly or behind buffers and inverters, as the
# clock-tree stage finds them
proc read_data_registers {sram} {
  set registers {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $sram || [$load isOutputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        lappend nets [[output_pin $inst] getNet]
      } elseif {[[$load getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  lsort -unique $registers
}

proc sta_pin {iterm} {
  sta::find_pin [$iterm getName /]
}

# Worst slack of a side over pins, with the pin that has it; tied or untimed
# pins have none
proc worst_of {pins side} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    error "sram_timing: no timed pin among [llength $pins] for $side"
  }
  list $worst $where
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] == 0} {
  error "sram_timing: $stage.odb holds no SRAM"
}

set report $build_dir/$stage.srams.$corner.rpt
set out [open $report w]
puts $out [format "# SRAM timing of %s/%s.odb at the %s corner, functional mode (%s), %s wires" $build_dir $stage $corner \
  $mode_sdc [expr {$stage eq "3_cts" ? "estimated" : "extracted"}]]
puts $out "# lead: mean clock arrival at the read-data registers less the arrival at A_CLK (ns); slacks in ns"
puts $out [format "%-42s %6s %9s %9s %9s %9s %6s %6s" sram lead read_setup read_hold input_setup input_hold registers inputs]
set details {}
foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set registers [read_data_registers $sram]
  if {![llength $registers]} {
    error "sram_timing: [$sram getName] drives no read-data register"
  }
  set register_clocks [lmap register $registers {sta_pin [$register findITerm CLK]}]
  set sum 0.0
  foreach pin $register_clocks {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set lead [expr {$sum / [llength $register_clocks] - [get_property [sta_pin [$sram findITerm A_CLK]] arrival_max_rise]}]
  set data_pins [lmap register $registers {sta_pin [$register findITerm D]}]
  set input_pins {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "A_CLK"} {
      lappend input_pins [sta_pin $iterm]
    }
  }
  lassign [worst_of $data_pins max] read_setup read_setup_pin
  lassign [worst_of $data_pins min] read_hold read_hold_pin
  lassign [worst_of $input_pins max] input_setup input_setup_pin
  lassign [worst_of $input_pins min] input_hold input_hold_pin
  set name [string map {\\ {}} [$sram getName]]
  puts $out [format "%-42s %6.3f %9.3f %9.3f %9.3f %9.3f %6d %6d" $name $lead $read_setup $read_hold $input_setup $input_hold \
    [llength $registers] [llength $input_pins]]
  lappend details "$name: read setup at $read_setup_pin, read hold at $read_hold_pin, input setup at $input_setup_pin, input hold at $input_hold_pin"
}
puts $out ""
puts $out [join $details \n]
close $out
puts [exec cat $report]
