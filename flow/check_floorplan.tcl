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
# An outline set at its own RTL freeze gives the placed area that it was set
# from, standard cells and SRAMs in um2 (freeze_placed_area).
if {[info exists freeze_placed_area]} {
  lassign $freeze_placed_area freeze_cells freeze_srams
  expect {($freeze_cells + $freeze_srams) / $core_area <= 0.62} \
    [format "the core of %.0f um2 holds the freeze-time placed area of %.0f um2 above 62%%" $core_area [expr {$freeze_cells + $freeze_srams}]]
}
expect {$utilization <= $utilization_limit} [format "utilization %.1f%% over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]

set aspect [expr {double([$die dx]) / [$die dy]}]
expect {$aspect >= 1.98 && $aspect <= 2.02} [format "die aspect %.3f is not 2:1" $aspect]

# MACROS
# North row B0 B1 P0 B2 unflipped, south row B3 B4 P1 mirrored, each flush with its
# core edge and ordered west to east, P0 over P1, all inside the core and fixed: the
# outline's macro_rows and macro_stacks, by SRAM group (flow/macros.tcl).
source $flow_dir/macros.tcl
set groups [sram_groups $block]
expect {[llength [lsearch -all -glob [dict keys $groups] B*]] == 5 && [llength [lsearch -all -glob [dict keys $groups] P*]] == 2} \
  "SRAM groups [dict keys $groups], not 5 banks and 2 ping-pong halves"
set listed_groups [concat {*}[dict values $macro_rows]]
expect {[lsort $listed_groups] eq [lsort [dict keys $groups]]} \
  "macro_rows lists [lsort $listed_groups], the design has the SRAM groups [lsort [dict keys $groups]]"
set sram_macros [concat {*}[dict values $groups]]

# The macros of a row from west to east, groups in the row's order
proc row_macros {row_groups} {
  global groups
  concat {*}[lmap group $row_groups {expr {[dict exists $groups $group] ? [dict get $groups $group] : {}}}]
}

dict for {edge row_groups} $macro_rows {
  set orientation [row_orientation $edge]
  set west_edge [$core xMin]
  foreach inst [row_macros $row_groups] {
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

# The macros of a group share their pin edge and stand side by side, group_gap_sites apart
set group_gap_dbu [expr {round($group_gap_sites * 0.48 * $dbu)}]
dict for {group members} $groups {
  foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    expect {[$west getOrient] eq [$east getOrient] && ([$west getOrient] eq "R0" ? [$west_box yMin] == [$east_box yMin] : [$west_box yMax] == [$east_box yMax])} \
      "the macros of $group, [$west getName] and [$east getName], do not share their pin edge"
    expect {[$east_box xMin] - [$west_box xMax] == $group_gap_dbu} \
      [format "the macros of %s stand %.2f um apart, not %.2f um" $group [microns [expr {[$east_box xMin] - [$west_box xMax]}]] [microns $group_gap_dbu]]
  }
}

# Groups one over the other: the same west and east edges
proc group_span {group} {
  global groups
  set members [dict get $groups $group]
  list [[[lindex $members 0] getBBox] xMin] [[[lindex $members end] getBBox] xMax]
}
foreach stack $macro_stacks {
  lassign $stack upper_group lower_group
  if {![dict exists $groups $upper_group] || ![dict exists $groups $lower_group]} {
    expect {0} "macro_stacks names $upper_group and $lower_group, which are not both SRAM groups"
    continue
  }
  expect {[group_span $upper_group] eq [group_span $lower_group]} "$upper_group does not lie over $lower_group"
}

# CAPTURE REGISTERS
# The read data register of each SRAM wrapper lies within 30 um of the pin edge.
dict for {group members} $groups {
  set inst [lindex $members 0]
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "R0" ? [$box yMin] : [$box yMax]}]
  set wrapper [sram_wrapper $inst]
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
dict for {edge row_groups} $macro_rows {
  set row [row_macros $row_groups]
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
  set macro [pin_facing_macro $block $sram_macros $edge $position [expr {100 * $dbu}] [expr {5 * $dbu}]]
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

# Spare cells are named spare_C_R_KIND_N, with C and R the column and row of
# their cluster's grid point; the spare flip-flops stay off the chains and are
# checked with the other spares below.
proc spare_fields {inst} {
  if {[regexp {^spare_([0-9]+)_([0-9]+)_([a-z0-9_]+)_([0-9]+)$} [$inst getName] -> column row kind index]} {
    return [list $column $row $kind $index]
  }
  return ""
}

set flops 0
set spare_flop_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dl[hl]|sdfbbp)} $master]} {
    expect {0} "[$inst getName] is a $master, not a scan flip-flop"
  }
  if {![regexp {^sg13g2_sdfrbp} $master]} {
    continue
  }
  if {[spare_fields $inst] ne ""} {
    incr spare_flop_count
    continue
  }
  incr flops
  set name [$inst getName]
  expect {[dict exists $on_chain $name] && [dict get $on_chain $name] == 1} "$name is on no chain, or on several"
  set enable [clock_root [[$inst findITerm SCE] getNet]]
  expect {$enable eq "scan_en"} "SCE of $name comes from '$enable', not scan_en"
}
puts "$flops scan flip-flops, [dict size $on_chain] on chains, $spare_flop_count spare flip-flops"

# SPARE CELLS
# Each cluster holds the outline's mix (spare_mix) with one tie-low and one
# tie-high cell, near its point of the outline's grid (spare_pitch and
# spare_stagger), centred on the core. Every input of a spare is on its
# cluster's tie nets, spare_C_R_low, or spare_C_R_high for a reset, which
# nothing else joins; outputs are open. Repairs keep off the gates, the ties
# and the tie nets (dont_touch), but not off the flip-flops, which the clock
# tree builder must be free to look at. No spare flip-flop is on a chain, a
# clock or a reset net, and no spare lies in an SRAM halo, a placement
# blockage, a capture strip or a pass-through stage region.
set spare_high_pins {RESET_B}
# A cluster's two rows are about 28 um long; near the end of a row the
# cluster moves in along it.
set spare_reach 30.0
set spare_clusters [dict create]
foreach inst [$block getInsts] {
  set fields [spare_fields $inst]
  if {$fields ne ""} {
    lassign $fields column row kind index
    dict lappend spare_clusters "$column $row" $inst
  }
}
expect {[dict size $spare_clusters] > 0} "no spare cell"

# Counts by kind: each cluster holds the mix and the two ties, N counting from 0 within a kind
set mix_kinds [lmap name [concat sg13g2_tielo sg13g2_tiehi $spare_mix] {regsub {^sg13g2_} $name {}}]
set wanted {}
set seen [dict create]
foreach kind $mix_kinds {
  lappend wanted ${kind}_[expr {[dict exists $seen $kind] ? [dict get $seen $kind] : 0}]
  dict incr seen $kind
}
set wanted [lsort $wanted]
set kind_counts [dict create]
dict for {cluster cells} $spare_clusters {
  lassign $cluster column row
  set found {}
  foreach inst $cells {
    lassign [spare_fields $inst] column row kind index
    lappend found ${kind}_$index
    dict incr kind_counts $kind
    expect {[regsub {^sg13g2_} [[$inst getMaster] getName] {}] eq $kind} "spare [$inst getName] is a [[$inst getMaster] getName]"
  }
  expect {[lsort $found] eq $wanted} "spare cluster $column $row holds [lsort $found], not the mix [join $wanted]"
}
set spare_total 0
foreach kind [lsort -unique $mix_kinds] {
  set per_cluster [llength [lsearch -all -exact $mix_kinds $kind]]
  set count [expr {[dict exists $kind_counts $kind] ? [dict get $kind_counts $kind] : 0}]
  incr spare_total $count
  expect {$count == $per_cluster * [dict size $spare_clusters]} \
    "$count spare $kind, not $per_cluster in each of [dict size $spare_clusters] clusters"
}
expect {[dict size $kind_counts] == [llength [lsort -unique $mix_kinds]]} "spare kinds [dict keys $kind_counts] outside the mix"

# Grid points: the core divided by the pitch, centred, every other row moved
# by half a pitch in a staggered grid
set spare_pitch_dbu [expr {round($spare_pitch * $dbu)}]
set grid_columns [expr {int(ceil(double([$core dx]) / $spare_pitch_dbu))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $spare_pitch_dbu))}]
set grid_x0 [expr {[$core xMin] + ([$core dx] - ($grid_columns - 1) * $spare_pitch_dbu) / 2}]
set grid_y0 [expr {[$core yMin] + ([$core dy] - ($grid_rows - 1) * $spare_pitch_dbu) / 2}]

# Areas without spares: SRAMs grown by their halo, the gap that the rows keep
# from them; blockages; capture strips and pass-through stage regions.
proc macro_halo {macro} {
  global block
  set box [$macro getBBox]
  set halo ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set gap [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax], \
                       [$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax], 0)}]
    if {$halo eq "" || $gap < $halo} {
      set halo $gap
    }
  }
  return $halo
}
set spare_free_areas {}
foreach inst $sram_macros {
  set box [$inst getBBox]
  set halo [macro_halo $inst]
  lappend spare_free_areas [list "the halo of [$inst getName]" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_free_areas [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend spare_free_areas [list "region [$region getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
expect {[llength [lsearch -all -glob [lmap area $spare_free_areas {lindex $area 0}] {region capture_*}]] == [dict size $groups] \
        && [llength [lsearch -all -glob [lmap area $spare_free_areas {lindex $area 0}] {region passthru_*}]] == 2} \
  "the capture strips and pass-through stage regions are not all found"

set farthest_spare 0.0
dict for {cluster cells} $spare_clusters {
  lassign $cluster column row
  set base spare_${column}_${row}
  expect {$column < $grid_columns + ($spare_stagger && $row % 2) && $row < $grid_rows} \
    "spare cluster $column $row is off the grid of $grid_columns x $grid_rows"
  set point_x [expr {$grid_x0 + $column * $spare_pitch_dbu - ($spare_stagger && $row % 2 ? $spare_pitch_dbu / 2 : 0)}]
  set point_y [expr {$grid_y0 + $row * $spare_pitch_dbu}]
  set low [$block findNet ${base}_low]
  set high [$block findNet ${base}_high]
  expect {$low ne "NULL" && $high ne "NULL"} "spare cluster $column $row has no net ${base}_low or ${base}_high"
  if {$low eq "NULL" || $high eq "NULL"} {
    continue
  }

  # Tie nets: driven by the cluster's tie cells alone, loaded by its spares alone, kept from repair
  foreach {net pin tie} [list $low L_LO ${base}_tielo_0 $high L_HI ${base}_tiehi_0] {
    set drivers {}
    foreach iterm [$net getITerms] {
      set owner [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $owner/[[$iterm getMTerm] getName]
      }
      expect {[string first ${base}_ $owner] == 0} "[$net getName] reaches $owner, which is no spare of its cluster"
    }
    expect {$drivers eq [list $tie/$pin]} "[$net getName] is driven by [join $drivers {, }], not $tie/$pin"
    expect {[llength [$net getBTerms]] == 0} "[$net getName] reaches a port"
    expect {[$net isDoNotTouch]} "[$net getName] is not kept from repair"
  }

  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set flop [regexp {^sg13g2_sdfrbp} $master]
    set tie [regexp {^sg13g2_tie} $master]

    # Place: near the grid point and out of the areas without spares
    set box [$inst getBBox]
    set distance [microns [expr {max(abs([$box xCenter] - $point_x), abs([$box yCenter] - $point_y))}]]
    set farthest_spare [expr {max($farthest_spare, $distance)}]
    expect {$distance <= $spare_reach} [format "spare %s lies %.1f um from its grid point" $name $distance]
    expect {[$inst isPlaced] && [$inst getPlacementStatus] in {FIRM LOCKED}} "spare $name is [$inst getPlacementStatus], not fixed"
    foreach area $spare_free_areas {
      lassign $area what x_low y_low x_high y_high
      expect {[$box xMax] <= $x_low || [$box xMin] >= $x_high || [$box yMax] <= $y_low || [$box yMin] >= $y_high} \
        "spare $name lies in $what"
    }

    # Pins: inputs on the tie nets, outputs open
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      set net [$iterm getNet]
      if {$tie} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        set wanted [expr {$pin in $spare_high_pins ? $high : $low}]
        expect {$net eq $wanted} "spare $name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not [$wanted getName]"
      } else {
        expect {$net eq "NULL"} "spare $name/$pin drives [expr {$net eq "NULL" ? "" : [$net getName]}]"
      }
    }

    if {$flop} {
      expect {![$inst isDoNotTouch]} "spare flip-flop $name is under dont_touch"
      expect {![dict exists $on_chain $name]} "spare flip-flop $name is on a scan chain"
      set clock [[$inst findITerm CLK] getNet]
      set root [expr {$clock eq "NULL" ? "" : [clock_root $clock]}]
      expect {$clock eq $low && $root eq ""} "spare flip-flop $name has its clock pin on [expr {$clock eq "NULL" ? "no net" : [$clock getName]}], from '$root'"
      set reset [[$inst findITerm RESET_B] getNet]
      expect {$reset eq $high} "spare flip-flop $name takes its reset from [expr {$reset eq "NULL" ? "no net" : [$reset getName]}]"
    } else {
      expect {[$inst isDoNotTouch]} "spare $name is not kept from repair"
    }
  }
}
puts [format "%d spare cells in %d clusters, each at most %.1f um from its grid point" \
  $spare_total [dict size $spare_clusters] $farthest_spare]

puts "$checks checks, $failures failed"
if {$failures} {
  error "check_floorplan: $failures of $checks checks failed"
}
