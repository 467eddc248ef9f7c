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

# Each element takes the nearest free spare of its options to its estimate; a
# spare of another kind counts 20 um farther, so that its own kind is kept
# where the two stand close. The elements that drive a moved pin go first, the
# one with the least setup slack at that pin first, since their new wires add
# to a path of the old logic; the rest follow, the scarcest kinds first. A
# second round repeats the choice with the places of the spares taken in the
# first.
set distance_limit [expr {round($eco_spare_distance * [$block getDefUnits])}]
set other_kind_penalty [expr {round(20 * [$block getDefUnits])}]
foreach item $patch_moves {
  lassign $item inst_name pin old new
  set slack [get_property [get_pins "$inst_name/$pin"] slack_max]
  foreach name [dict keys $elements] {
    foreach {element_pin names} [dict get $elements $name pins] {
      if {[output_pin [dict get $elements $name master] $element_pin] && $names eq $new} {
        set known [dict get $elements $name slack]
        if {$known eq "" || $slack < $known} {
          dict set elements $name slack $slack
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
    set best ""
    set option_index 0
    foreach option [dict get $elements $name options] {
      set kind [lindex $option 0]
      set penalty [expr {$option_index ? $other_kind_penalty : 0}]
      if {[dict exists $spare_pool $kind]} {
        foreach inst [dict get $spare_pool $kind] {
          if {[dict exists $taken [$inst getName]]} {
            continue
          }
          set d [expr {[distance [inst_center $inst] $point] + $penalty}]
          if {$best eq "" || $d < $best_score} {
            set best $inst
            set best_score $d
            set best_option $option_index
          }
        }
      }
      incr option_index
    }
    if {$best eq ""} {
      error "eco: no free spare of kind [dict get $elements $name kind] or its other realizations is left for $name"
    }
    set best_distance [distance [inst_center $best] $point]
    if {$check && $best_distance > $distance_limit} {
      error [format "eco: the nearest free spare for %s (%s), %s, is %.1f um from the logic it joins,\
        over the bound of %.1f um" $name [dict get $elements $name kind] [$best getName] [um $best_distance] \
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

# CLOCK AND RESET OF THE NEW FLIP-FLOPS
# The nearest reference register whose clock leaf and reset net have a free
# load under the Liberty's fanout limit gives both nets.
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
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
  if {$best eq ""} {
    error "eco: no reference register of [dict get $elements $name register] has a clock leaf and reset net\
      with fewer than $eco_leaf_fanout loads"
  }
  dict set elements $name reference $best
  dict set elements $name clock_net [[$best findITerm CLK] getNet]
  dict set elements $name reset_net [[$best findITerm RESET_B] getNet]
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
note "nets rerouted: [dict size $touched]"
foreach net_name [lsort -dictionary [dict keys $touched]] {
  note "  $net_name"
}
note "router violations: $violations; antenna violations: $antenna_violations"
note "cells added, removed, moved or resized: [llength $placement_faults]"
foreach fault [lrange $placement_faults 0 19] {
  note "  $fault"
}
note "supply shapes changed: [llength $supply_faults]"
note [format "%-7s %s" timing "slow setup WNS, TNS; slow hold WNS, TNS; fast setup WNS, TNS; fast hold WNS, TNS (ns, flow constraints)"]
foreach row [list $timing_before $timing_after] {
  note [format "%-7s %s" [lindex $row 0] [join [lrange $row 1 end] " "]]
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
