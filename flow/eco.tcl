source [file join [file dirname [info script]] kit.tcl]
source $flow_dir/../tools/pnr_hooks_backend.tcl

set stage_start [clock milliseconds]
set base_dir $::env(ECO_BASE)
set patch_file $::env(ECO_PATCH)
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set report_file $build_dir/eco.rpt
set report_lines {}

proc note {line} {
  global report_lines
  lappend report_lines $line
  puts "ECO $line"
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDefUnits])}
}

# DESIGN
# As the finish stage reads it: the constraints on extracted wires, with the
# tree marked as built.
read_db $base_dir/5_finish.odb
source $platform/setRC.tcl
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rcx_rules -for_timing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set block [ord::get_db_block]

proc slack_row {label} {
  set row [list $label]
  foreach corner {slow fast} {
    foreach side {-max -min} {
      lappend row [format %.3f [worst_slack $side -corner $corner]] [format %.3f [total_negative_slack $side -corner $corner]]
    }
  }
  return $row
}
set timing_before [slack_row before]

# The worst endpoint of setup at the slow corner and of hold at the fast one
proc worst_paths {label} {
  set row [list $label]
  foreach {delay corner} {max slow min fast} {
    set end [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] 0]
    lappend row [format "%s %.3f ns at %s" [expr {$delay eq "max" ? "setup slow" : "hold fast"}] \
      [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
  return $row
}
set worst_before [worst_paths before]

# The worst of the patch's own endpoints, the register pins that the patch
# moves and the new flip-flops' data pins (given once the flip-flops have their spares)
set patch_endpoints {}
proc patch_paths {label} {
  set row [list $label]
  foreach {delay corner} {max slow min fast} {
    set worst ""
    foreach name $::patch_endpoints {
      set slack [pin_slack $name $delay $corner]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
        set at $name
      }
    }
    lappend row [expr {$worst eq "" ? "none" : [format "%s %.3f ns at %s" \
      [expr {$delay eq "max" ? "setup slow" : "hold fast"}] $worst $at]}]
  }
  return $row
}

# ENDPOINTS BELOW THE FLOW'S MARGINS AT THE START
# The repair step holds these to their own slack, the rest to the margins.
source $flow_dir/eco_repair.tcl
# Setup is repaired to the flow's margin and a reserve: the patch's paths
# carry wires to spares 50 to 150 um away, on which sign-off's larger
# capacitance costs more than on the flow's average path (on the 180 MHz
# grade's rehearsal +0.169 ns here read -0.006 ns at sign-off).
set eco_setup_target [expr {$routed_setup_margin + $eco_setup_reserve}]
set base_setup [endpoint_slacks max slow $eco_setup_target]
set base_hold [endpoint_slacks min fast $hold_margin]

# PLACEMENT AND SUPPLY GRID AT THE START
# Every cell with its master, place and status, and the supply nets' shapes by
# layer, to show at the end that the stage moved no cell and no supply shape.
proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}

proc supply_snapshot {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        dict lappend shapes [$net getName] [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}
set placement_start [placement_snapshot $block]
set supply_start [supply_snapshot $block]
set routed_start {}
set spare_dont_touch {}
set tie_dont_touch {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed_start [$net getName]
  }
  if {[regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
    lappend tie_dont_touch [$net getName] [$net isDoNotTouch]
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_dont_touch [$inst getName] [$inst isDoNotTouch]
  }
}

# PATCH
# The patch file is a list of commands: gate, flop, move, dead and gone.
set patch_gates {}
set patch_flops {}
set patch_moves {}
set patch_dead {}
set patch_gone {}
proc gate {name kind master pins {others {}}} {
  lappend ::patch_gates [list $name $kind $master $pins $others]
}
proc flop {name kind master register pins clock reset references} {
  lappend ::patch_flops [list $name $kind $master $register $pins $clock $reset $references]
}
proc move {inst pin old new} {
  lappend ::patch_moves [list $inst $pin $old $new]
}
proc dead {inst master} {
  lappend ::patch_dead [list $inst $master]
}
proc gone {register} {
  lappend ::patch_gone $register
}
source $patch_file
foreach item $patch_moves {
  lassign $item inst_name pin
  lappend patch_endpoints "$inst_name/$pin"
}
set patch_before [patch_paths before]
note "patch $patch_file: [llength $patch_gates] gates, [llength $patch_flops] flip-flops,\
  [llength $patch_moves] pins moved, [llength $patch_dead] dead gates, [llength $patch_gone] registers gone"

# NETS OF THE PATCH
# A name that the base lacks is a new net of the patch (eco_net_N, or a new
# register's output); a list of several names is one function, of which the
# net nearest its user is taken.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

set new_nets {}
foreach item [concat $patch_gates $patch_flops] {
  set pins [lindex $item [expr {[llength $item] == 5 ? 3 : 4}]]
  foreach {pin names} $pins {
    if {[llength $names] == 1 && [find_net [lindex $names 0]] eq ""} {
      dict set new_nets [lindex $names 0] 1
    }
  }
}
foreach item $patch_moves {
  lassign $item inst pin old new
  if {[llength $new] == 1 && [find_net [lindex $new 0]] eq ""} {
    dict set new_nets [lindex $new 0] 1
  }
}

# LOCATIONS
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set points [lsearch -all -inline -not $points {}]
  if {![llength $points]} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# The moved pins anchor the patch: every gate starts at their centroid.
set anchor_points {}
foreach item $patch_moves {
  lassign $item inst_name pin old new
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: the patch moves a pin of $inst_name, which the layout lacks"
  }
  lappend anchor_points [inst_center $inst]
}
set anchor [centroid $anchor_points]
if {$anchor eq ""} {
  set anchor [list [expr {[[$block getCoreArea] xCenter]}] [expr {[[$block getCoreArea] yCenter]}]]
}

# Users of each patch-made net: gate pins that read it, and moved pins.
# Each element of the patch (gate or flop) gets a place estimate.
set elements {}
# Each element may take its own kind of spare or another that gives its
# function with pins tied (a multiplexer as an AND gate, say).
proc identity {pins} {
  set map {}
  foreach {pin names} $pins {
    lappend map $pin $pin
  }
  return $map
}
foreach item $patch_gates {
  lassign $item name kind master pins others
  set options [list [list $kind $master [identity $pins]]]
  foreach other $others {
    lappend options $other
  }
  dict set elements $name [dict create kind $kind master $master pins $pins point $anchor spare "" flop 0 \
    options $options option 0 slack ""]
}
foreach item $patch_flops {
  lassign $item name kind master register pins clock reset references
  dict set elements $name [dict create kind $kind master $master pins $pins point $anchor spare "" flop 1 \
    register $register clock $clock reset $reset references $references \
    options [list [list $kind $master [identity $pins]]] option 0 slack ""]
}

proc output_pin {master_name pin} {
  set mterm [[[ord::get_db] findMaster $master_name] findMTerm $pin]
  expr {[$mterm getIoType] eq "OUTPUT"}
}

# The element that drives each patch-made net, and the points that read it
set made_by [dict create]
foreach name [dict keys $elements] {
  set element [dict get $elements $name]
  foreach {pin names} [dict get $element pins] {
    if {[output_pin [dict get $element master] $pin]} {
      dict set made_by [lindex $names 0] $name
    }
  }
}

# The alternative of a base function nearest a point
proc nearest_net {names point} {
  set best ""
  set best_distance ""
  foreach name $names {
    set net [find_net $name]
    if {$net eq ""} {
      continue
    }
    set driver [net_driver_point $net]
    if {$driver eq ""} {
      continue
    }
    set d [distance $driver $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco: none of the base nets {$names} is in the layout"
  }
  return $best
}

proc element_points {name} {
  global elements made_by patch_moves block
  set element [dict get $elements $name]
  set point [dict get $element point]
  set points {}
  foreach {pin names} [dict get $element pins] {
    set output [output_pin [dict get $element master] $pin]
    if {[dict exists $made_by [lindex $names 0]] && !$output} {
      lappend points [dict get $elements [dict get $made_by [lindex $names 0]] point]
    } elseif {!$output} {
      lappend points [net_driver_point [nearest_net $names $point]]
    } else {
      set net_name [lindex $names 0]
      foreach other [dict keys $elements] {
        foreach {other_pin other_names} [dict get $elements $other pins] {
          if {$other_names eq [list $net_name] && ![output_pin [dict get $elements $other master] $other_pin]} {
            lappend points [dict get $elements $other point]
          }
        }
      }
      foreach item $patch_moves {
        lassign $item inst_name move_pin old new
        if {$new eq [list $net_name]} {
          lappend points [inst_center [$block findInst $inst_name]]
        }
      }
    }
  }
  return $points
}

# Three rounds of estimates: each element moves to the centroid of what it joins.
for {set round 0} {$round < 3} {incr round} {
  foreach name [dict keys $elements] {
    set point [centroid [element_points $name]]
    if {$point ne ""} {
      dict set elements $name point $point
    }
  }
}

# SPARES
# The free spares of each kind: spare_C_R_KIND_N with every input still on a
# tie net of its cluster and its output open.
set spare_pool [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(\d+)_(\w+)_(\d+)$} [$inst getName] -> column row kind index]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set free 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_\d+_\d+_(low|high)$} [$net getName]])} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spare_pool $kind $inst
  }
}

# The tie net of every input of each free spare, so that a spare that the
# repair step gives up goes back to them.
set spare_ties [dict create]
foreach insts [dict values $spare_pool] {
  foreach inst $insts {
    set ties {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
        lappend ties [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    dict set spare_ties [$inst getName] $ties
  }
}

# Each element takes the nearest free spare of its options to its estimate; a
# spare of another kind counts 20 um farther, so that its own kind is kept
# where the two stand close. The elements that drive a moved pin go first, the
# one with the least setup slack at that pin first, since their new wires add
# to a path of the old logic; the rest follow, the scarcest kinds first. A
# second round repeats the choice with the places of the spares taken in the
# first.
#
# An element that drives a moved pin is placed by the timing of the cone it
# joins: its spare is the one that makes the detour shortest from the driver
# of its latest base input (the least setup slack) through the spare to the
# moved pin, since that input carries the old logic's path.
set distance_limit [expr {round($eco_spare_distance * [$block getDefUnits])}]
set other_kind_penalty [expr {round(20 * [$block getDefUnits])}]

proc late_input_point {name} {
  global elements made_by
  set element [dict get $elements $name]
  set best ""
  foreach {pin names} [dict get $element pins] {
    if {[output_pin [dict get $element master] $pin] || [dict exists $made_by [lindex $names 0]]} {
      continue
    }
    set net [nearest_net $names [dict get $element point]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$driver eq ""} {
        continue
      }
      set slack [get_property $driver slack_max]
      if {$best eq "" || $slack < $best_slack} {
        set best [inst_center [$iterm getInst]]
        set best_slack $slack
      }
    }
  }
  return $best
}

foreach name [dict keys $elements] {
  dict set elements $name late ""
  dict set elements $name load ""
}
foreach item $patch_moves {
  lassign $item inst_name pin old new
  set slack [get_property [get_pins "$inst_name/$pin"] slack_max]
  foreach name [dict keys $elements] {
    foreach {element_pin names} [dict get $elements $name pins] {
      if {[output_pin [dict get $elements $name master] $element_pin] && $names eq $new} {
        set known [dict get $elements $name slack]
        if {$known eq "" || $slack < $known} {
          dict set elements $name slack $slack
          dict set elements $name load [inst_center [$block findInst $inst_name]]
          dict set elements $name late [late_input_point $name]
        }
      }
    }
  }
}

proc choose_spares {check} {
  global elements spare_pool distance_limit other_kind_penalty
  set taken [dict create]
  set order [lsort -command {apply {{a b} {
    global elements spare_pool
    set slack_a [dict get $elements $a slack]
    set slack_b [dict get $elements $b slack]
    if {$slack_a ne "" || $slack_b ne ""} {
      if {$slack_a eq ""} {
        return 1
      }
      if {$slack_b eq ""} {
        return -1
      }
      return [expr {$slack_a < $slack_b ? -1 : ($slack_a > $slack_b ? 1 : 0)}]
    }
    set kind_a [dict get $elements $a kind]
    set kind_b [dict get $elements $b kind]
    set count_a [expr {[dict exists $spare_pool $kind_a] ? [llength [dict get $spare_pool $kind_a]] : 0}]
    set count_b [expr {[dict exists $spare_pool $kind_b] ? [llength [dict get $spare_pool $kind_b]] : 0}]
    expr {$count_a - $count_b}
  }}} [dict keys $elements]]
  foreach name $order {
    set point [dict get $elements $name point]
    set late [dict get $elements $name late]
    set load [dict get $elements $name load]
    set best ""
    set nearest ""
    set option_index 0
    foreach option [dict get $elements $name options] {
      set kind [lindex $option 0]
      set penalty [expr {$option_index ? $other_kind_penalty : 0}]
      if {[dict exists $spare_pool $kind]} {
        foreach inst [dict get $spare_pool $kind] {
          if {[dict exists $taken [$inst getName]]} {
            continue
          }

          # The bound holds in the second round: a spare beyond it is only
          # remembered, as the nearest, for the report.
          set reach [distance [inst_center $inst] $point]
          if {$nearest eq "" || $reach < $nearest_distance} {
            set nearest $inst
            set nearest_distance $reach
          }
          if {$check && $reach > $distance_limit} {
            continue
          }
          if {$late ne ""} {
            set d [expr {[distance $late [inst_center $inst]] + [distance [inst_center $inst] $load] + $penalty}]
          } else {
            set d [expr {[distance [inst_center $inst] $point] + $penalty}]
          }
          if {$best eq "" || $d < $best_score} {
            set best $inst
            set best_score $d
            set best_option $option_index
          }
        }
      }
      incr option_index
    }
    if {$nearest eq ""} {
      error "eco: no free spare of kind [dict get $elements $name kind] or its other realizations is left for $name"
    }
    if {$best eq ""} {
      error [format "eco: the nearest free spare for %s (%s), %s, is %.1f um from the logic it joins,\
        over the bound of %.1f um" $name [dict get $elements $name kind] [$nearest getName] [um $nearest_distance] \
        [um $distance_limit]]
    }
    dict set taken [$best getName] 1
    dict set elements $name spare $best
    dict set elements $name option $best_option
  }
}
choose_spares 0
foreach name [dict keys $elements] {
  dict set elements $name point [inst_center [dict get $elements $name spare]]
}
foreach name [dict keys $elements] {
  set point [centroid [element_points $name]]
  if {$point ne ""} {
    dict set elements $name point $point
  }
}
choose_spares 1
set taken_spares [dict create]
foreach name [dict keys $elements] {
  dict set taken_spares [[dict get $elements $name spare] getName] 1
}

# CLOCK AND RESET OF THE NEW FLIP-FLOPS
# The nearest reference register whose clock leaf and reset net have a free
# load under the Liberty's fanout limit gives both nets. Where every leaf of
# the references is full, the nearest reference's leaf is followed up through
# the tree's buffers to the first net with room; that net is never taken past
# a clock gate, which would leave the flip-flop ungated, and the reset net is
# followed in the same way through the reset tree's buffers.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc net_with_room {net tree} {
  global eco_leaf_fanout
  set start [$net getName]
  set levels 0
  while {[sink_count $net] >= $eco_leaf_fanout} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      error "eco: the $tree net $start and the nets above it up to [$net getName] have $eco_leaf_fanout loads or\
        more, and [$net getName] is driven by [expr {$driver eq {} ? {a port} : [[$driver getMaster] getName]}],\
        past which the flip-flop would leave its branch"
    }
    set net [[$driver findITerm A] getNet]
    incr levels
  }
  if {$levels} {
    note "the $tree net $start has $eco_leaf_fanout loads or more; the flip-flop joins [$net getName], $levels\
      buffer levels up, with [sink_count $net] loads"
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

foreach name [dict keys $elements] {
  if {![dict get $elements $name flop]} {
    continue
  }
  set spare [dict get $elements $name spare]
  set point [inst_center $spare]
  set best ""
  foreach reference [dict get $elements $name references] {
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set reset_net [[$inst findITerm RESET_B] getNet]
    if {[sink_count $clock_net] >= $eco_leaf_fanout} {
      continue
    }
    if {[dict get $elements $name reset] eq "reference" && [sink_count $reset_net] >= $eco_leaf_fanout} {
      continue
    }
    set d [distance [inst_center $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best ne ""} {
    dict set elements $name reference $best
    dict set elements $name clock_net [[$best findITerm CLK] getNet]
    dict set elements $name reset_net [[$best findITerm RESET_B] getNet]
  } else {
    foreach reference [dict get $elements $name references] {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        continue
      }
      set d [distance [inst_center $inst] $point]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    if {$best eq ""} {
      error "eco: no reference register of [dict get $elements $name register] is in the layout"
    }
    dict set elements $name reference $best
    dict set elements $name clock_net [net_with_room [[$best findITerm CLK] getNet] clock]
    if {[dict get $elements $name reset] eq "reference"} {
      dict set elements $name reset_net [net_with_room [[$best findITerm RESET_B] getNet] reset]
    } else {
      dict set elements $name reset_net [[$best findITerm RESET_B] getNet]
    }
  }
  note [format "%s (%s): clock leaf %s (%d loads), reset net %s (%d loads), from reference %s %.1f um away" \
    $name [dict get $elements $name register] [[dict get $elements $name clock_net] getName] \
    [sink_count [dict get $elements $name clock_net]] [[dict get $elements $name reset_net] getName] \
    [sink_count [dict get $elements $name reset_net]] [$best getName] [um $best_distance]]
}

# The clock leaf of each new flip-flop before the edit: its sinks' arrival
proc leaf_arrivals {net} {
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set arrivals [lsort -real $arrivals]
  format "%d sinks, late arrival %.3f to %.3f ns, spread %.3f ns" [llength $arrivals] [lindex $arrivals 0] \
    [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

foreach name [dict keys $elements] {
  if {[dict get $elements $name flop]} {
    set leaf [dict get $elements $name clock_net]
    dict set elements $name leaf_before [arrival_summary [leaf_arrivals $leaf]]
  }
}

# SCAN OF THE NEW FLIP-FLOPS
# A used spare flip-flop joins the chain of the nearest scanned flip-flop on
# the same clock port, right after it: its scan input takes that flip-flop's
# output, its own output drives the scan input (or the scan_out port) that
# followed, and its scan enable joins the enable net of that flip-flop, or of
# the one that followed, whichever has room under the fanout limit. Its clock
# is already the functional leaf that the chain's flip-flops share by clock.
proc clock_port {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan input or scan_out port that a chain flip-flop's output feeds, with
# the net that reaches it. Repair may have put buffers, inverter pairs or
# delay cells between the two, on the functional net's tree; they stay where
# they are, and the search follows them.
proc is_scan_repeater {inst} {
  regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc scan_successor {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list pin $iterm $net]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port $bterm $net]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_scan_repeater [$iterm getInst]]} {
        lappend nets [repeater_output [$iterm getInst]]
      }
    }
  }
  return ""
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The chain's scan_in port, and the flip-flop's place on it counted from there
proc chain_place {flop} {
  set place 1
  set inst $flop
  while {$place < 100000} {
    set net [[$inst findITerm SCD] getNet]
    set driver [net_driver $net]
    while {[llength [$net getBTerms]] == 0 && $driver ne "" && [is_scan_repeater $driver]} {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      set driver [net_driver $net]
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $place]
    }
    if {$driver eq "" || ![regexp {^sg13g2_sdfrbp} [[$driver getMaster] getName]]} {
      error "eco: the scan input of [$inst getName] comes from neither a chain flip-flop nor a scan_in port"
    }
    set inst $driver
    incr place
  }
  error "eco: the chain of [$flop getName] has no start"
}

# The first scan input behind a scan_in port, through its input buffers
proc chain_head {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
      if {[$iterm isInputSignal] && [is_scan_repeater [$iterm getInst]]} {
        lappend nets [repeater_output [$iterm getInst]]
      }
    }
  }
  error "eco: no scan input follows the port $port"
}

proc chain_length {port} {
  set flop [chain_head $port]
  set length 1
  while {$length < 100000} {
    lassign [scan_successor $flop] kind item net
    if {$kind ne "pin"} {
      return $length
    }
    set flop [$item getInst]
    incr length
  }
  error "eco: the chain of $port does not end"
}

# The scan enable tree keeps the cells' fanout limit of 8.
set scan_enable_fanout 8
set chain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[scan_successor $inst] ne ""} {
    lappend chain_flops $inst
  }
}

# The place of one new flip-flop, chosen on the chains as they stand, so that
# a second new flip-flop sees the first in its chain and on its enable net
proc choose_chain_place {name} {
  global elements chain_flops scan_enable_fanout
  set spare [dict get $elements $name spare]
  set point [inst_center $spare]
  set port [clock_port [dict get $elements $name clock_net]]
  set ranked {}
  foreach inst $chain_flops {
    lappend ranked [list $inst [distance [inst_center $inst] $point]]
  }
  set chosen ""
  foreach entry [lsort -integer -index 1 $ranked] {
    set inst [lindex $entry 0]
    if {[clock_port [[$inst findITerm CLK] getNet]] ne $port} {
      continue
    }
    lassign [scan_successor $inst] kind next feed
    set enable ""
    foreach candidate [list $inst [expr {$kind eq "pin" ? [$next getInst] : ""}]] {
      if {$candidate ne "" && [sink_count [[$candidate findITerm SCE] getNet]] < $scan_enable_fanout} {
        set enable [[$candidate findITerm SCE] getNet]
        break
      }
    }
    if {$enable ne ""} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    error "eco: no scanned flip-flop on $port has an enable net with room for $name"
  }
  dict set elements $name scan_after $chosen
  dict set elements $name scan_next [scan_successor $chosen]
  dict set elements $name scan_enable $enable
  dict set elements $name scan_chain [chain_place $chosen]
  dict set elements $name scan_distance [lindex $entry 1]
}

# EDITS
# The router's guides follow the edits; only the nets that they touch are
# routed again. Signals stay on Metal1 to Metal5 as in the routing stage.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -start_incremental

foreach net_name [dict keys $new_nets] {
  odb::dbNet_create $block $net_name
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Spares: every used pin off its tie net onto the patch's net; inputs that the
# patch leaves out (scan of a flip-flop) stay tied.
foreach name [dict keys $elements] {
  set spare [dict get $elements $name spare]
  set point [inst_center $spare]
  $spare setDoNotTouch 0
  regexp {^(spare_\d+_\d+)_} [$spare getName] -> cluster
  set pins [dict get $elements $name pins]
  foreach {spare_pin source} [lindex [dict get $elements $name options] [dict get $elements $name option] 2] {
    if {$source in {low high}} {
      set net [find_net ${cluster}_$source]
      if {$net eq ""} {
        error "eco: $name on [$spare getName] needs the tie net ${cluster}_$source, which the layout lacks"
      }
      $net setDoNotTouch 0
    } else {
      set names [dict get $pins $source]
      if {[llength $names] == 1 && [dict exists $new_nets [lindex $names 0]]} {
        set net [find_net [lindex $names 0]]
      } else {
        set net [nearest_net $names $point]
      }
    }
    if {[[$spare findITerm $spare_pin] getNet] ne $net} {
      connect_pin $spare $spare_pin $net
    }
  }
  if {[dict get $elements $name flop]} {
    connect_pin $spare CLK [dict get $elements $name clock_net]
    if {[dict get $elements $name reset] eq "reference"} {
      connect_pin $spare RESET_B [dict get $elements $name reset_net]
    }
  }
}

# Moved pins: each must still be on the net that the patch found it on.
foreach item $patch_moves {
  lassign $item inst_name pin old new
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old} {
    error "eco: $inst_name/$pin is not on $old, as the patch expects"
  }
  if {[llength $new] == 1 && [dict exists $new_nets [lindex $new 0]]} {
    set net [find_net [lindex $new 0]]
  } else {
    set net [nearest_net $new [inst_center $inst]]
  }
  connect_pin $inst $pin $net
}

# Scan: the new flip-flop goes into its chain after the chosen flip-flop.
foreach name [dict keys $elements] {
  if {![dict get $elements $name flop]} {
    continue
  }
  choose_chain_place $name
  set spare [dict get $elements $name spare]
  set after [dict get $elements $name scan_after]
  lassign [dict get $elements $name scan_next] kind next feed
  set output [[$spare findITerm Q] getNet]
  if {$output eq "NULL"} {
    error "eco: $name on [$spare getName] has no output net for its chain"
  }
  connect_pin $spare SCD $feed
  if {$kind eq "pin"} {
    connect_pin [$next getInst] SCD $output
  } else {
    touch [$next getNet]
    $next disconnect
    $next connect $output
    touch $output
  }
  connect_pin $spare SCE [dict get $elements $name scan_enable]
  lassign [dict get $elements $name scan_chain] port place
  note [format "%s (%s) joins the chain of %s after %s (place %d), %.1f um away; enable net %s (%d loads); the chain now\
    holds %d flip-flops" $name [$spare getName] $port [$after getName] $place [um [dict get $elements $name scan_distance]] \
    [[dict get $elements $name scan_enable] getName] [sink_count [dict get $elements $name scan_enable]] \
    [chain_length $port]]
}

# The tie nets of the used clusters keep their dont_touch.
foreach net [dict values $touched] {
  if {[regexp {^spare_\d+_\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Old wires of every touched net go; their new routes start from the guides.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt

# DETAILED ROUTE
# Antenna violations are mended with metal bridges alone, so that no diode
# joins the placement.
detailed_route -verbose 1 -bridge_antennas
global_connect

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
set antenna_violations [check_antennas]

# TIMING REPAIR
# Rounds of edits on the routed patch: each endpoint below its target (the
# flow's margin, or its own slack at the start where that was lower) gets the
# levers that apply to its worst path, each tried and taken back, and keeps the
# best. The kept edits are routed in detail and extracted before the next round.
set repair_bound [expr {round($eco_repair_distance * [$block getDefUnits])}]
set repair_long_wire [expr {round(100 * [$block getDefUnits])}]
set repair_gain_distance [expr {round(10 * [$block getDefUnits])}]
# A load split off behind a buffer must have this much setup slack to take
# the buffer's delay. The delay cell takes 0.54 to 0.82 ns at the slow corner
# for 1 to 39 fF of load (the cells' Liberty), so its endpoint needs 0.9 ns
# on top of the target. Both floors are read on the global-route estimate of
# the trial; each trial is then judged on the pins of its nets.
set repair_split_floor [expr {$eco_setup_target + 0.3}]
set repair_delay_setup [expr {$eco_setup_target + 0.9}]
set repair_min_gain 0.005
set repair_trials 8
set repair_kept {}

proc extracted_targets {} {
  global rcx_rules eco_setup_target hold_margin base_setup base_hold
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  list [repair_targets max slow $eco_setup_target $base_setup] [repair_targets min fast $hold_margin $base_hold]
}

lassign [extracted_targets] setup_targets hold_targets
set timing_patched [slack_row patched]
set worst_patched [worst_paths patched]
foreach name [dict keys $elements] {
  if {[dict get $elements $name flop]} {
    lappend patch_endpoints "[[dict get $elements $name spare] getName]/D"
  }
}
set patch_patched [patch_paths patched]
set fanout_nets [fanout_targets]
set targets_before [list [llength $setup_targets] [llength $hold_targets] [llength $fanout_nets]]
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  note [format "repair round %d: %d setup and %d hold endpoints below their targets, %d nets over the fanout limit" \
    $round [llength $setup_targets] [llength $hold_targets] [llength $fanout_nets]]
  if {![llength $setup_targets] && ![llength $hold_targets] && ![llength $fanout_nets]} {
    break
  }
  set kept 0
  foreach net_name $fanout_nets {
    note [format " fanout of %s: %d loads, limit %d" $net_name [sink_count [$block findNet $net_name]] $fanout_limit]
    set made [repair_fanout $net_name]
    if {$made ne ""} {
      note "  kept: $made"
      lappend repair_kept $made
      incr kept
    }
  }
  foreach target [lrange $setup_targets 0 4] {
    lassign $target endpoint slack goal
    note [format " setup at %s: %.3f ns, target %.3f ns" $endpoint $slack $goal]
    set made [repair_endpoint $endpoint max [setup_candidates $endpoint]]
    if {$made ne ""} {
      note "  kept: $made"
      lappend repair_kept $made
      incr kept
    }
  }
  foreach target [lrange $hold_targets 0 4] {
    lassign $target endpoint slack goal
    note [format " hold at %s: %.3f ns, target %.3f ns" $endpoint $slack $goal]
    set made [repair_endpoint $endpoint min [list [list 0 [list lever_delay $endpoint]]]]
    if {$made ne ""} {
      note "  kept: $made"
      lappend repair_kept $made
      incr kept
    }
  }
  foreach line $lever_notes {
    note "  $line"
  }
  set lever_notes {}
  if {![dict size $trial_nets]} {
    note "repair round $round: no lever applies"
    break
  }

  # The kept edits' nets lose their old wires, and they and every net of a
  # trial taken back whose wires the global router took are routed in
  # detail; the targets then come from extraction again.
  global_route -start_incremental
  foreach net [dict values $repair_nets] {
    touch $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set repair_nets [dict create]
  global_route -end_incremental
  foreach net_name [dict keys $trial_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      touch $net
    }
  }
  set trial_nets [dict create]
  detailed_route -verbose 1 -bridge_antennas
  global_connect
  set violations [router_violations $violations_report]
  if {$violations > 0} {
    pnr_mend_route
    set violations [router_violations $violations_report]
  }
  set antenna_violations [check_antennas]
  lassign [extracted_targets] setup_targets hold_targets
  set fanout_nets [fanout_targets]
  if {!$kept} {
    note "repair round $round: no lever gains"
    break
  }
}

# WIRES AT THE END
# A net that had wires at the start must have them still, unless the patch
# left it with one pin (a tie net whose spares were all used).
set unrouted {}
foreach net_name $routed_start {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $net_name
  }
}

# SPARES KEPT FROM REPAIR
# The unused spares and every tie net get back the dont_touch that they had
# at the start, which the trials took off.
foreach {name flag} $spare_dont_touch {
  set inst [$block findInst $name]
  if {![dict exists $taken_spares $name]} {
    $inst setDoNotTouch $flag
  }
}
foreach {name flag} $tie_dont_touch {
  [$block findNet $name] setDoNotTouch $flag
}

# PLACEMENT AND SUPPLY GRID AT THE END
set placement_end [placement_snapshot $block]
set placement_faults {}
dict for {name cell} $placement_start {
  if {![dict exists $placement_end $name]} {
    lappend placement_faults "$name removed"
  } elseif {[dict get $placement_end $name] ne $cell} {
    lappend placement_faults "$name changed from {$cell} to {[dict get $placement_end $name]}"
  }
}
dict for {name cell} $placement_end {
  if {![dict exists $placement_start $name]} {
    lappend placement_faults "$name added"
  }
}
set supply_faults {}
set supply_end [supply_snapshot $block]
if {$supply_end ne $supply_start} {
  lappend supply_faults "the supply nets' shapes changed"
}

# TIMING AFTER
extract_parasitics -ext_model_file $rcx_rules -for_timing
set timing_after [slack_row after]
set worst_after [worst_paths after]
set patch_after [patch_paths after]

# CHECKPOINT
write_db $build_dir/5_finish.odb
write_def $build_dir/5_finish.def
write_verilog -remove_cells {sg13g2_fill_*} $build_dir/5_finish.v
write_sdc $build_dir/5_finish.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/mwi.lef

# The spare flip-flops that now hold new registers, for the netlist check
set out [open $build_dir/eco_registers.tsv w]
foreach name [dict keys $elements] {
  if {[dict get $elements $name flop]} {
    puts $out "[[dict get $elements $name spare] getName]\t[dict get $elements $name register]"
  }
}
close $out

# REPORT
note [format "stage run time %.1f s" [expr {([clock milliseconds] - $stage_start) / 1000.0}]]
note "spares used: [dict size $elements]"
foreach name [lsort -dictionary [dict keys $elements]] {
  set spare [dict get $elements $name spare]
  set points [element_points $name]
  set joined [centroid $points]
  set farthest 0
  foreach point $points {
    set farthest [expr {max($farthest, [distance $point [inst_center $spare]])}]
  }
  lassign [inst_center $spare] x y
  set kind [dict get $elements $name kind]
  set used [lindex [dict get $elements $name options] [dict get $elements $name option] 0]
  note [format "  %-12s %-18s %-24s at (%.1f, %.1f) um, %.1f um from the centroid of the %d pins it joins, farthest %.1f um" \
    $name [expr {$used eq $kind ? $kind : "$kind as $used"}] [$spare getName] [um $x] [um $y] [um [distance $joined [inst_center $spare]]] \
    [llength $points] [um $farthest]]
}
foreach name [dict keys $elements] {
  if {[dict get $elements $name flop]} {
    set leaf [dict get $elements $name clock_net]
    set spare [dict get $elements $name spare]
    set clock_pin [get_pins "[$spare getName]/CLK"]
    note "clock leaf [$leaf getName] before: [dict get $elements $name leaf_before]"
    set loads [lmap port [get_lib_pins */[[$spare getMaster] getName]/CLK] {format %.2f [expr {[get_property $port capacitance] * 1000}]}]
    note "clock leaf [$leaf getName] after: [arrival_summary [leaf_arrivals $leaf]], the new flip-flop included;\
      its clock pin adds [join $loads { and }] fF (slow and fast corner) and its wire"
  }
}
note "repair: [llength $repair_kept] edits kept, [dict size $repair_spares] spares taken; endpoints below their targets\
  before [lindex $targets_before 0] setup, [lindex $targets_before 1] hold, after [llength $setup_targets] setup,\
  [llength $hold_targets] hold; nets over the fanout limit before [lindex $targets_before 2], after [llength $fanout_nets]"
foreach line $repair_kept {
  note "  $line"
}
set misses {}
foreach target [concat $setup_targets $hold_targets] {
  lassign $target endpoint slack goal
  note [format "  below target: %s %.3f ns (target %.3f)" $endpoint $slack $goal]
  if {$slack < 0} {
    lappend misses $endpoint
  }
}
note "nets rerouted: [dict size $touched]"
foreach net_name [lsort -dictionary [dict keys $touched]] {
  note "  $net_name"
}
note "router violations: $violations; antenna violations: $antenna_violations"
note "nets without the wires they had at the start: [llength $unrouted]"
note "cells added, removed, moved or resized: [llength $placement_faults]"
foreach fault [lrange $placement_faults 0 19] {
  note "  $fault"
}
note "supply shapes changed: [llength $supply_faults]"
note [format "%-7s %s" timing "slow setup WNS, TNS; slow hold WNS, TNS; fast setup WNS, TNS; fast hold WNS, TNS (ns, flow constraints)"]
foreach row [list $timing_before $timing_patched $timing_after] {
  note [format "%-7s %s" [lindex $row 0] [join [lrange $row 1 end] " "]]
}
note "worst endpoints (flow constraints): before is the base layout, patched the routed patch before repair"
foreach row [list $worst_before $worst_patched $worst_after] {
  note [format "%-7s %s" [lindex $row 0] [join [lrange $row 1 end] "; "]]
}
note "worst of the patch's endpoints (moved register pins, new flip-flops' data pins)"
foreach row [list $patch_before $patch_patched $patch_after] {
  note [format "%-7s %s" [lindex $row 0] [join [lrange $row 1 end] "; "]]
}
set out [open $report_file w]
puts $out [join $report_lines \n]
close $out

if {[llength $placement_faults] || [llength $supply_faults]} {
  error "eco: the placement or the supply grid changed; see $report_file"
}
if {$violations > 0} {
  error "eco: $violations router violations are left; see $violations_report"
}
if {[llength $unrouted]} {
  error "eco: [llength $unrouted] nets that had wires at the start have none: [lrange $unrouted 0 4]"
}
if {[llength $misses]} {
  error "eco: [llength $misses] endpoints miss after repair, with no lever left that gains: [lrange $misses 0 4]; see $report_file"
}
if {[llength $fanout_nets]} {
  error "eco: [llength $fanout_nets] nets have more than $fanout_limit loads after repair: [lrange $fanout_nets 0 4]; see $report_file"
}
