source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/../tools/pnr_hooks_backend.tcl

# DESIGN
read_db $build_dir/2_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The kit's Liberty allows 8 loads on every net, clock nets included.
set fanout_limit 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc is_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Largest fanout over a net and the buffers behind it
proc tree_fanout {net} {
  set largest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set largest [expr {max($largest, [tree_fanout [[$inst findITerm X] getNet]])}]
    }
  }
  expr {max($largest, $loads)}
}

# SCAN ENABLE TREE
# Placement may have repaired with scan_en and test_mode held by case analysis,
# which leaves their nets alone; a net of either that still drives more than the
# fanout limit is buffered here.
set test_ports {scan_en test_mode}
set unbuffered {}
foreach port $test_ports {
  set fanout [tree_fanout [[$block findBTerm $port] getNet]]
  puts [format "TEST PORT %s: largest fanout %d" $port $fanout]
  if {$fanout > $fanout_limit} {
    lappend unbuffered $port
  }
}
if {[llength $unbuffered]} {
  estimate_parasitics -placement
  pnr_buffer_case_ports
  detailed_placement
  foreach port $unbuffered {
    puts [format "TEST PORT %s: largest fanout %d after buffering" $port \
      [tree_fanout [[$block findBTerm $port] getNet]]]
  }
}

# CLOCK GATES
# Placement leaves each clock gate beside the logic of its enable, up to 770 um
# from the registers that it clocks, so that a gated branch, which in the lanes
# runs almost every cycle, started with a long trunk of its own. Each gate moves
# towards the centroid of its registers. Once the tree is built, a gate's clock
# comes about 1.2 ns before that of its registers (the gate and three levels of
# buffers), and its enable path loses that much: a gate moves only as far as
# keeps 1.8 ns of enable slack on ideal clocks. The gates behind coord_tready
# had 1.81 ns where placement left them, and stay.
source $flow_dir/groups.tcl
source $flow_dir/recoding.tcl
source $flow_dir/clock_branches.tcl
set clock_gates [get_cells -filter "is_clock_gate"]
set gate_slack 1.8
set gate_ways [dict create]
foreach gate $clock_gates {
  set inst [$block findInst [get_full_name $gate]]
  set master [$inst getMaster]
  lassign [$inst getLocation] from_x from_y
  lassign [centroid [lmap iterm [clock_pin_loads [[output_pin $inst] getNet]] {iterm_item $iterm}]] to_x to_y
  set to_x [expr {$to_x - [$master getWidth] / 2}]
  set to_y [expr {$to_y - [$master getHeight] / 2}]
  dict set gate_ways [$inst getName] [list $from_x $from_y $to_x $to_y]
}
set moving [dict keys $gate_ways]
foreach share {1.0 0.75 0.5 0.25 0.0} {
  foreach name $moving {
    lassign [dict get $gate_ways $name] from_x from_y to_x to_y
    place_inst -name $name -location [list [expr {($from_x + $share * ($to_x - $from_x)) / $dbu}] \
      [expr {($from_y + $share * ($to_y - $from_y)) / $dbu}]]
  }
  estimate_parasitics -placement
  set short {}
  foreach name $moving {
    if {[enable_slack $name] < $gate_slack} {
      lappend short $name
    }
  }
  puts [format "CLOCK GATES: %d of %d moved %.0f%% of the way" [expr {[llength $moving] - [llength $short]}] \
    [llength $moving] [expr {100 * $share}]]
  set moving $short
}
detailed_placement

# SRAM CLOCK PINS
# The SRAMs' read access uses most of the period, so their clock pins get a
# branch of their own that reaches them earlier than the registers at their
# data outputs. The pins leave the clock net before the register tree is built,
# so that the tree neither balances them nor counts them in its skew.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_clock_net [dict create]
foreach sram $srams {
  set pin [$sram findITerm A_CLK]
  dict set sram_clock_net [$sram getName] [$pin getNet]
  $pin disconnect
}

# GATED BRANCHES
# Sizes go by the estimated load of each net: a leaf buffer drives up to 25 fF
# for each unit of drive (buf_2 up to 50 fF: eight clock pins of 2.9 fF and
# about 130 um of wire), which keeps the slew at the registers near 0.2 ns at
# the slow corner. At 30 fF a unit, the routed wires of the lane weight
# registers' leaves, which reach the copies at their multipliers, gave 8 clock
# pins 165 ps of slew at the typical corner on int-4, over sign-off's 150 ps.
# The levels above take half that load, so that they are quick: with the
# leaves' ratio the lane branches took 1.0 ns, routing moved them by up to
# 0.1 ns against each other, and setup at the end of the flow fell to 0.01 ns
# on its own extraction; at half the ratio it kept 0.25 ns.
set leaf_sizes {{sg13g2_buf_1 0.025} {sg13g2_buf_2 0.050} {sg13g2_buf_4 0.100} {sg13g2_buf_8 0.200} {sg13g2_buf_16 0.400}}
set upper_sizes {{sg13g2_buf_1 0.0125} {sg13g2_buf_2 0.025} {sg13g2_buf_4 0.050} {sg13g2_buf_8 0.100} {sg13g2_buf_16 0.200}}
set branches {}
foreach gate $clock_gates {
  lappend branches [build_gated_branch [$block findInst [get_full_name $gate]] $fanout_limit \
    [[ord::get_db] findMaster [lindex $leaf_sizes 0 0]]]
}
set leaf_buffers [concat {*}[lmap levels $branches {lindex $levels 0}]]
set upper_buffers [concat {*}[lmap levels $branches {concat {*}[lrange $levels 1 end]}]]
detailed_placement
puts "GATED BRANCHES: leaves [size_branch_buffers $leaf_buffers $leaf_sizes]"
puts "GATED BRANCHES: levels above [size_branch_buffers $upper_buffers $upper_sizes]"
detailed_placement
puts [format "GATED BRANCHES: %d buffers under %d gates" [expr {[llength $leaf_buffers] + [llength $upper_buffers]}] \
  [llength $clock_gates]]

# REGISTER TREES
# The tree builder takes the nets of the clock ports alone: it balances the
# gates, whose branches stand as built above, against the registers that no
# gate clocks, and leaves the branches as they are. Its buffers stand up to
# 600 um apart: at 151 um (40 rows, the least that the tree builder takes) the
# clk tree was 36 levels and 3.9 ns deep. buf_4 and buf_8 serve it, since the
# longest of its nets carries about 170 fF, and a buf_16 costs twice a buf_8's
# 39 fJ on every edge. The skew bound keeps the port registers near the mean
# arrival: they must stay within 300 ps of it, and the 5% derates widen the
# spread of a tree of about 2.5 ns by another 125 ps each way.
set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
  }
}
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8}
set buffer_distance 600
set tree_skew 0.15
clock_tree_synthesis -sink_clustering_size $fanout_limit \
  -distance_between_buffers $buffer_distance \
  -buf_list $tree_buffers -root_buf sg13g2_buf_8 -clk_nets $root_nets \
  {*}[pnr_clock_tree_limits $tree_skew]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM BRANCHES
# The branch is a buffer whose input taps the register tree. The tap starts at
# the net that clocks the SRAM's read-data registers, the latest point that no
# clock gate follows, and moves one level towards the root until the SRAM's
# clock arrives the planned amount before that of its read-data registers.
# Two limits set that amount. A_DOUT of the 256x48 SRAM takes up to 5.57 ns at
# the slow corner; with the 5% derate, about 0.25 ns of capture setup and
# 0.19 ns of uncertainty that is 6.29 ns of the 6.25 ns period. The SRAMs also
# ask up to 1.07 ns of hold on their inputs at the slow corner, where the
# registers that feed them give about 0.4 ns of clock to output and wire. An
# early clock of 1 ns serves both, and is taken from the 5 ns that the address
# and data paths have to spare. The outline's settings may plan another lead
# (sram_clock_early), as the derivative's do for its 512-word SRAMs.
if {![info exists sram_clock_early]} {
  set sram_clock_early 1.0
}
set branch_buffer sg13g2_buf_8

# Registers that take A_DOUT, directly or behind buffers and inverters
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

proc clock_arrival {iterm} {
  get_property [get_pins [$iterm getName /]] arrival_max_rise
}

proc mean_clock_arrival_of {registers} {
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [clock_arrival [$register findITerm CLK]]}]
  }
  expr {$sum / [llength $registers]}
}

# Nets from the root down to the register's clock pin, after the last clock gate
proc ungated_clock_nets {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [linsert $nets 0 $net]
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set nets [linsert $nets 0 $net]
      set net [[$inst findITerm A] getNet]
    } else {
      set nets {}
      set net [[$inst findITerm CLK] getNet]
    }
  }
}

proc place_at_driver {inst net} {
  global dbu
  set driver [net_driver $net]
  if {$driver eq ""} {
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
  } else {
    lassign [$driver getAvgXY] found x y
  }
  place_inst -name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The branch buffer sits at the tap's driver, so that the register tree sees
# only one more input close by; the branch's own long wire is buffered after.
set master [[ord::get_db] findMaster $branch_buffer]
foreach sram $srams {
  set name [$sram getName]
  set registers [read_data_registers $sram]
  if {![llength $registers]} {
    error "cts: $name drives no read-data register"
  }
  set taps [ungated_clock_nets [lindex $registers 0]]
  if {[lindex $taps 0] ne [dict get $sram_clock_net $name]} {
    error "cts: $name and its read-data registers are not on one clock"
  }

  set clock_pin [$sram findITerm A_CLK]
  set branch_net [odb::dbNet_create $block ${name}_early_clock]
  $clock_pin connect $branch_net
  set branch [odb::dbInst_create $block $master ${name}_early_clock_buffer]
  [$branch findITerm X] connect $branch_net
  set input [$branch findITerm A]

  set tried {}
  for {set level [expr {[llength $taps] - 1}]} {$level >= 0} {incr level -1} {
    set tap [lindex $taps $level]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    place_at_driver $branch $tap
    estimate_parasitics -placement
    set early [expr {[mean_clock_arrival_of $registers] - [clock_arrival $clock_pin]}]
    lappend tried [list $level $early]
    if {$early >= $sram_clock_early} {
      break
    }
  }

  # No level gave the planned lead: the branch goes back to the level that
  # came nearest. A far SRAM's branch from the root crosses the die on its
  # own and may arrive later than one from a level that stands nearer to it.
  if {$level < 0} {
    lassign [lindex [lsort -real -decreasing -index 1 $tried] 0] level early
    set tap [lindex $taps $level]
    if {$tap ne [$input getNet]} {
      $input disconnect
      $input connect $tap
      place_at_driver $branch $tap
      estimate_parasitics -placement
      set early [expr {[mean_clock_arrival_of $registers] - [clock_arrival $clock_pin]}]
    }
  }
  puts [format "SRAM CLOCK %s: tap %s, %d levels above its registers, early by %.3f ns of %.3f before buffering" \
    $name [$tap getName] [expr {[llength $taps] - 1 - $level}] $early $sram_clock_early]
  puts "SRAM CLOCK $name: early by level above its registers, ns:[join [lmap entry $tried {
    format { %d %.3f} [expr {[llength $taps] - 1 - [lindex $entry 0]}] [lindex $entry 1]}] {}]"
}
repair_clock_nets
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Both corners are loaded, so setup is repaired at the slow corner and hold at
# the fast one together. Setup repair sizes cells before it buffers.
repair_timing -setup

# Slack that setup repair leaves above 0.3 ns goes to smaller cells. Sign-off
# has read the slow corner's setup 0.03 to 0.11 ns better than this stage's
# estimate, which keeps it above its floor of 0.31 ns. On the placement of
# ports-1 a margin of 0.35 ns recovered nothing, and 0.25 or 0.2 ns little more
# than 0.3 ns for up to 0.08 ns less slack.
repair_timing -recover_power 100 -setup_margin 0.3

# WEIGHT-RECODING REPEATERS
# The recoding gates of each lane drive the partial-product selects of its
# multipliers over long nets. Repair strings buf_1 repeaters on them, which took
# 0.98 ns of route-6's worst path at sign-off; those on the worst paths from the
# weight registers become buf_4.
size_recoding_repeaters

# Hold repair keeps the outline's hold margin in hand.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# CHECKPOINT
write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def

# REPORTS
# The SRAM clock lead, the setup slack of every read-data register and the hold
# slack of every SRAM input, each at its worst corner, on estimated wires.
proc pin_of {iterm} {
  sta::find_pin [$iterm getName]
}

# Hold slack of each timed data input; tied inputs have none
proc sram_input_hold {sram} {
  set slacks {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set slack [get_property [pin_of $iterm] slack_min]
    if {[string is double -strict $slack] && $slack < 1e6} {
      lappend slacks [list [[$iterm getMTerm] getName] $slack]
    }
  }
  lsort -real -index 1 $slacks
}

set report $build_dir/3_cts.rpt
set out [open $report w]
puts $out [format "worst setup slack, slow corner: %.3f ns" [worst_slack -max -corner slow]]
puts $out [format "worst hold slack, fast corner: %.3f ns" [worst_slack -min -corner fast]]
puts $out [format "total negative setup slack: %.3f ns" [total_negative_slack -max -corner slow]]
foreach sram $srams {
  set name [$sram getName]
  set registers [read_data_registers $sram]
  set early [expr {[mean_clock_arrival_of $registers] - [clock_arrival [$sram findITerm A_CLK]]}]
  set setup_slacks [lmap register $registers {get_property [pin_of [$register findITerm D]] slack_max}]
  set hold_slacks [sram_input_hold $sram]
  puts $out [format "%s: clock early by %.3f ns (planned %.3f); read data worst setup %.3f ns over %d registers; inputs worst hold %.3f ns over %d pins" \
    $name $early $sram_clock_early [tcl::mathfunc::min {*}$setup_slacks] [llength $registers] \
    [tcl::mathfunc::min {*}[lmap pair $hold_slacks {lindex $pair 1}]] [llength $hold_slacks]]
}
foreach sram $srams {
  set name [$sram getName]
  puts $out "\n$name read-data registers, setup slack (ns)"
  foreach register [read_data_registers $sram] {
    puts $out [format "  %-48s %7.3f" [$register getName] [get_property [pin_of [$register findITerm D]] slack_max]]
  }
  puts $out "$name inputs, hold slack (ns)"
  foreach pair [sram_input_hold $sram] {
    puts $out [format "  %-48s %7.3f" {*}$pair]
  }
}
close $out
report_clock_skew >> $report
foreach sram $srams {
  report_checks -path_delay max -corner slow -through [get_pins [$sram getName]/A_DOUT*] -format full_clock_expanded >> $report
}
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast >> $report
report_design_area
puts [exec head -[expr {3 + [llength $srams]}] $report]
