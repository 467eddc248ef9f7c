source [file join [file dirname [info script]] kit.tcl]

read_db $::env(FLOW_PLACED)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0
set checks 0

proc expect {condition message} {
  global failures checks
  incr checks
  if {![uplevel 1 [list expr $condition]]} {
    incr failures
    puts "FAIL $message"
  }
}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]

# UTILIZATION
# The core is the outline's: its rows and sites and the utilization that
# placement may reach are the outline's settings. The frozen outline holds the
# placed area of run place-2 (cells 1,788,588 um2 and SRAMs 389,142 um2) at 62%.
set outline_core_area [expr {$core_rows * 3.78 * $core_sites * 0.48}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$placed_area / $core_area}]
puts [format "utilization %.1f%% of the frozen core of %.0f um2" [expr {100 * $utilization}] $core_area]
expect {abs($core_area - $outline_core_area) < 1.0} [format "core area %.0f um2 is not the outline's %.0f um2" $core_area $outline_core_area]
if {$outline eq "full"} {
  expect {(1788588 + 389142) / $core_area <= 0.62} "the frozen core holds the freeze-time placed area above 62%"
}
expect {$utilization <= $utilization_limit} [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]

set aspect [expr {double([$die dx]) / [$die dy]}]
expect {$aspect >= 1.98 && $aspect <= 2.02} [format "die aspect %.3f is not 2:1" $aspect]

# MACROS
# North row B0 B1 P0 B2 unflipped, south row B3 B4 P1 mirrored, each flush with its
# core edge and ordered west to east, P0 over P1, all inside the core and fixed.
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}
set banks [macros_of $bank_master]
set pingpong [macros_of $pingpong_master]
expect {[llength $banks] == 5 && [llength $pingpong] == 2} "[llength $banks] banks and [llength $pingpong] ping-pong halves"
lassign $banks B0 B1 B2 B3 B4
lassign $pingpong P0 P1

foreach {row orientation edge} [list [list $B0 $B1 $P0 $B2] R0 north [list $B3 $B4 $P1] MX south] {
  set west_edge [$core xMin]
  foreach inst $row {
    set box [$inst getBBox]
    set name [$inst getName]
    expect {[$inst getOrient] eq $orientation} "$name is [$inst getOrient], not $orientation"
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
    expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
      "$name is not inside the core"
    if {$edge eq "north"} {
      expect {[$box yMax] == [$core yMax]} "$name is not flush with the north core edge"
    } else {
      expect {[$box yMin] == [$core yMin]} "$name is not flush with the south core edge"
    }
    expect {[$box xMin] >= $west_edge} "$name is out of its row's order"
    set west_edge [$box xMax]
  }
}
set upper [$P0 getBBox]
set lower [$P1 getBBox]
expect {[$upper xMin] == [$lower xMin] && [$upper xMax] == [$lower xMax]} "P0 does not lie over P1"

# CAPTURE REGISTERS
# The read data register of each SRAM wrapper lies within 30 um of the pin edge.
foreach inst [concat $banks $pingpong] {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set wrapper [string map {/ . \\ {}} [regsub {[./]u_macro$} [$inst getName] {}]]
  set found 0
  set farthest 0.0
  foreach cell [$block getInsts] {
    if {[string first "$wrapper.rdata" [string map {/ . \\ {}} [$cell getName]]] == 0} {
      incr found
      set farthest [expr {max($farthest, [microns [expr {abs([[$cell getBBox] yCenter] - $edge)}]])}]
    }
  }
  expect {$found > 0 && $farthest <= 30} [format "%s: %d capture registers, the farthest %.0f um from the pins" $wrapper $found $farthest]
}

# KEEP-OUTS
# The gap between two macros of a row holds a placement blockage and no cell.
foreach row [list [list $B0 $B1 $P0 $B2] [list $B3 $B4 $P1]] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x_low [[$west getBBox] xMax]
    set x_high [[$east getBBox] xMin]
    set y_low [[$west getBBox] yMin]
    set y_high [[$west getBBox] yMax]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x_low && [$box xMax] >= $x_high && [$box yMin] <= $y_low && [$box yMax] >= $y_high} {
        set covered 1
      }
    }
    expect {$covered} "no placement blockage between [$west getName] and [$east getName]"
    set inside 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        incr inside
      }
    }
    expect {$inside == 0} "$inside cells between [$west getName] and [$east getName]"
  }
}

# PINS
# Supplies on TopMetal1. Every signal pin where the pin order file puts it: on its
# edge and layer, at its centre and in its place along the edge, with no port
# missing from the file or the layout and none extra. The file itself is held to
# the requirements: inputs of the grid stream, pass-through, clocks, resets and
# test on the west edge, outputs of coordinates, boxes, pass-through and flags on
# the east edge, signals on Metal1 to Metal5, no pin in front of an SRAM, and the
# pass-through in the middle fifth of the height with each output bit facing its
# input bit.
source $flow_dir/pin_order.tcl
set pin_order [read_pin_order $flow_dir/$pin_order_file $dbu]

# An outline of its own keeps the pins of the released grades' pin order on
# the same edges and layers and in the same order along each edge.
if {$pin_order_file ne "pin_order.txt"} {
  set released [read_pin_order $flow_dir/pin_order.txt $dbu]
  expect {[llength $released] == [llength $pin_order]} \
    "[llength $pin_order] pins in $pin_order_file, [llength $released] in the released pin order"
  foreach own $pin_order base $released {
    lassign $own name interface edge layer position index
    lassign $base base_name base_interface base_edge base_layer base_position base_index
    expect {$name eq $base_name && $edge eq $base_edge && $layer eq $base_layer && $index == $base_index} \
      "pin order entry $name on the $edge edge, $layer, place $index is $base_name on the $base_edge edge, $base_layer, place $base_index in the released pin order"
  }
}

set sides {
  west {grid_* pt_in_* clk fab_clk rst_n fab_rst_n scan_en test_mode scan_in* scan_out*}
  east {coord_* bbox_* pt_out_* err_flags*}
}
set listed [dict create]
set written_order [dict create west {} east {} south {} north {}]
set written_position [dict create]
foreach entry $pin_order {
  lassign $entry name interface edge layer position index
  dict set listed $name $entry
  dict lappend written_order $edge $name
  dict set written_position $name $position
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  expect {$edge eq $expected} "pin order puts $name of $interface on the $edge edge, not the '$expected' edge"
  expect {$layer in {Metal1 Metal2 Metal3 Metal4 Metal5}} "pin order puts $name on $layer"
  set macro [pin_facing_macro $block [concat $banks $pingpong] $edge $position [expr {100 * $dbu}] [expr {5 * $dbu}]]
  expect {$macro eq ""} "pin order puts $name in front of $macro"
}

set placed_order [dict create west {} east {} south {} north {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set placed [pin_layout $block $bterm]
  expect {[llength $placed] > 0} "pin $name is not placed"
  if {[llength $placed] == 0} {
    continue
  }
  lassign $placed edge layer position shapes
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        expect {[[$box getTechLayer] getName] eq "TopMetal1"} "supply pin $name on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  expect {[dict exists $listed $name]} "pin $name is not in the pin order"
  expect {$shapes == 1} "pin $name has $shapes shapes"
  if {$edge in {west east south north}} {
    dict lappend placed_order $edge [list $position $name]
  }
  if {![dict exists $listed $name]} {
    continue
  }
  lassign [dict get $listed $name] listed_name interface written_edge written_layer written_centre
  expect {$edge eq $written_edge} "pin $name is on the '$edge' edge, not the $written_edge edge"
  expect {$layer eq $written_layer} "pin $name is on $layer, not $written_layer"
  expect {abs($position - $written_centre) <= 1} \
    [format "pin %s is at %.3f um, not %.3f um" $name [microns $position] [microns $written_centre]]
  if {[string match pt_* $name]} {
    set middle [expr {$position / double([$die dy])}]
    expect {$middle >= 0.4 && $middle <= 0.6} [format "pin %s at %.0f%% of the height" $name [expr {100 * $middle}]]
  }
}
foreach name [dict keys $listed] {
  expect {[$block findBTerm $name] ne "NULL"} "pin order lists $name, which is no port"
}

# Bit i of the pass-through output at the height of bit i of its input
foreach name [dict keys $written_position] {
  if {[regsub {^pt_in_} $name pt_out_ twin] && [dict exists $written_position $twin]} {
    expect {[dict get $written_position $name] == [dict get $written_position $twin]} "pin order puts $twin away from $name"
  }
}

# Order along each edge, from the south or west end
foreach edge {west east south north} {
  set placed [lmap entry [lsort -real -index 0 [dict get $placed_order $edge]] {lindex $entry 1}]
  set written [dict get $written_order $edge]
  expect {[llength $placed] == [llength $written]} "[llength $placed] pins on the $edge edge, [llength $written] in the pin order"
  set index 0
  foreach placed_name $placed written_name $written {
    expect {$placed_name eq $written_name} "pin $index along the $edge edge is '$placed_name', not '$written_name'"
    incr index
  }
}

# PASS-THROUGH STAGES
# Stage 1 about a third of the way in from the west edge, stage 2 within 300 um of
# the east pins, every register of both in the middle fifth of the height.
set stage_x [dict create stage1 {} stage2 {}]
foreach inst [$block getInsts] {
  if {![regexp {^u_passthru[./](stage1|pt_out)_} [$inst getName] -> stage]} {
    continue
  }
  set stage [expr {$stage eq "stage1" ? "stage1" : "stage2"}]
  set box [$inst getBBox]
  dict lappend stage_x $stage [$box xCenter]
  set middle [expr {[$box yCenter] / double([$die dy])}]
  expect {$middle >= 0.4 && $middle <= 0.6} [format "%s at %.0f%% of the height" [$inst getName] [expr {100 * $middle}]]
}
foreach stage {stage1 stage2} {
  expect {[llength [dict get $stage_x $stage]] > 0} "no pass-through $stage registers"
}
set west_share [expr {[tcl::mathfunc::max {*}[dict get $stage_x stage1]] / double([$die dx])}]
set east_gap [microns [expr {[$die xMax] - [tcl::mathfunc::min {*}[dict get $stage_x stage2]]}]]
expect {$west_share >= 0.25 && $west_share <= 0.42} [format "pass-through stage 1 reaches %.0f%% of the width" [expr {100 * $west_share}]]
expect {$east_gap <= 300} [format "pass-through stage 2 reaches %.0f um from the east edge" $east_gap]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
expect {$lowest eq "Metal1" && $highest eq "Metal5"} "signals route on $lowest to $highest, not Metal1 to Metal5"
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[[$box getTechVia] getTopLayer] getName]
      } else {
        set layer [[[$box getBlockVia] getTopLayer] getName]
      }
      expect {$layer ne "TopMetal2"} "[$net getName] has a shape on TopMetal2"
    }
  }
}

# SCAN CHAINS
# Each chain is followed from scan_in through SCD and Q to scan_out: one clock,
# chains 0 to 2 on fab_clk and 3 to 19 on clk, at most about 1,000 flip-flops,
# never ending on a synchroniser's first stage, and every flip-flop on one chain.
set first_stage_pattern {(^|[./])u_[^./]*sync[^./]*[./]stage1(\[|\$|$)}

# The database escapes the brackets of a name; the pattern reads it without them.
proc is_first_stage {inst} {
  global first_stage_pattern
  regexp $first_stage_pattern [string map {\\ {}} [$inst getName]]
}

proc clock_root {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_slgcp_1"} {
          set next [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
          set next [[$driver findITerm A] getNet]
        }
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Follows a net forward through buffers and inverters, which repair may put on a
# chain, to the scan data pin or port that it feeds; each load carries whether the
# data reaches it inverted.
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst $inverted]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set next [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] $next]
        }
      }
    }
  }
  return $found
}

set on_chain [dict create]
for {set port 0} {$port < 20} {incr port} {
  set expected_clock [expr {$port < 3 ? "fab_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended ""
  set inverting 0
  while {$net ne "NULL" && $length <= 2000} {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports] == 1 && [llength $flops] == 0} {
      set ended [lindex $ports 0 1]
      incr inverting [lindex $ports 0 2]
      break
    }
    if {[llength $flops] != 1} {
      break
    }
    set last [lindex $flops 0 1]
    incr inverting [lindex $flops 0 2]
    incr length
    dict incr on_chain [$last getName]
    dict set clocks [clock_root [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm Q] getNet]
  }
  expect {$ended eq "scan_out\[$port\]"} "chain $port from scan_in\[$port\] ends at '$ended' after $length flip-flops"
  expect {[dict keys $clocks] eq [list $expected_clock]} "chain $port has the clocks [dict keys $clocks], not $expected_clock"
  expect {$length > 0 && $length <= 1100} "chain $port holds $length flip-flops"
  if {$last ne ""} {
    expect {![is_first_stage $last]} "chain $port ends on the first stage [$last getName]"
  }
  puts [format "chain %2d %-7s %4d flip-flops, %d inverting links" $port [join [dict keys $clocks]] $length $inverting]
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dl[hl]|sdfbbp)} $master]} {
    expect {0} "[$inst getName] is a $master, not a scan flip-flop"
  }
  if {![regexp {^sg13g2_sdfrbp} $master]} {
    continue
  }
  incr flops
  set name [$inst getName]
  expect {[dict exists $on_chain $name] && [dict get $on_chain $name] == 1} "$name is on no chain, or on several"
  set enable [clock_root [[$inst findITerm SCE] getNet]]
  expect {$enable eq "scan_en"} "SCE of $name comes from '$enable', not scan_en"
}
puts "$flops scan flip-flops, [dict size $on_chain] on chains"

puts "$checks checks, $failures failed"
if {$failures} {
  error "check_floorplan: $failures of $checks checks failed"
}
