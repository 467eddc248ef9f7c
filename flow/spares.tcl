# SPARE CELLS
# Names give the grid column C and row R: cells spare_C_R_KIND_N, tie nets
# spare_C_R_low and spare_C_R_high, which the ECO stage and the checks query.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# The flip-flop's active-low reset is held inactive; every other input is low.
set spare_high_pins {RESET_B}

# Boxes are lists {x_low y_low x_high y_high} in database units.
proc spare_box {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_box_grown {box margin} {
  lassign $box x_low y_low x_high y_high
  list [expr {$x_low - $margin}] [expr {$y_low - $margin}] [expr {$x_high + $margin}] [expr {$y_high + $margin}]
}

proc spare_inside {x y box} {
  lassign $box x_low y_low x_high y_high
  expr {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high}
}

# The halo of a macro is the gap that the floorplan left between its box and
# the nearest row.
proc spare_macro_halo {block macro} {
  set box [$macro getBBox]
  set halo ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set gap_x [expr {max([$row_box xMin] - [$box xMax], [$box xMin] - [$row_box xMax], 0)}]
    set gap_y [expr {max([$row_box yMin] - [$box yMax], [$box yMin] - [$row_box yMax], 0)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$halo eq "" || $gap < $halo} {
      set halo $gap
    }
  }
  return $halo
}

# EXCLUDED AREAS
# A list of {reason box}.
proc spare_excluded_areas {block} {
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend areas [list "SRAM halo" [spare_box_grown [spare_box [$inst getBBox]] [spare_macro_halo $block $inst]]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend areas [list "placement blockage" [spare_box [$blockage getBBox]]]
  }
  foreach region [$block getRegions] {
    set name [$region getName]
    if {[string match capture_* $name]} {
      set reason "capture strip"
    } elseif {[string match passthru_* $name]} {
      set reason "pass-through stage"
    } else {
      set reason "region $name"
    }
    foreach box [$region getBoundaries] {
      lappend areas [list $reason [spare_box $box]]
    }
  }
  return $areas
}

# The box of the placed kernel registers of the configuration unit, from the
# share quantile of their lower edges to the 1 - share quantile of their
# upper edges in each direction: share 0 gives the box of them all.
proc spare_quantile {values share} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int(round($share * ([llength $sorted] - 1)))}]
}

proc spare_kernel_box {block share} {
  set edges [dict create x_low {} y_low {} x_high {} y_high {}]
  foreach inst [$block getInsts] {
    if {![string match u_config.g_kernel* [string map {\\ {}} [$inst getName]]]
        || ![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    dict lappend edges x_low [$cell xMin]
    dict lappend edges y_low [$cell yMin]
    dict lappend edges x_high [$cell xMax]
    dict lappend edges y_high [$cell yMax]
  }
  if {[llength [dict get $edges x_low]] == 0} {
    error "spares: no placed kernel register u_config.g_kernel*"
  }
  list [spare_quantile [dict get $edges x_low] $share] [spare_quantile [dict get $edges y_low] $share] \
    [spare_quantile [dict get $edges x_high] [expr {1 - $share}]] [spare_quantile [dict get $edges y_high] [expr {1 - $share}]]
}

# GRID
# Columns and rows of the pitch over the core, centred on it: a list of
# {column row x y} in database units. A staggered grid moves every other row
# by half a pitch, and keeps the points that stay in the core.
proc spare_grid {block pitch_um stagger} {
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set pitch [expr {round($pitch_um * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
  set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
  set x0 [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2}]
  set y0 [expr {[$core yMin] + ([$core dy] - ($rows - 1) * $pitch) / 2}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set shift [expr {$stagger && $row % 2 ? $pitch / 2 : 0}]
    for {set column 0} {$column < $columns + ($shift ? 1 : 0)} {incr column} {
      set x [expr {$x0 + $column * $pitch - $shift}]
      if {$x >= [$core xMin] && $x <= [$core xMax]} {
        lappend points [list $column $row $x [expr {$y0 + $row * $pitch}]]
      }
    }
  }
  return $points
}

# The row segment that holds the span x_low to x_high at height y, or ""
proc spare_row_at {block y x_low x_high} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x_low >= [$box xMin] && $x_high <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# CLUSTER LAYOUT
# The cells of a cluster side by side in two rows, the row that holds the
# grid point and the one above it, each row centred on the point and on the
# sites; near the end of a row the cluster moves in along it. The result is
# a list of {master x y orientation}, or "" where the rows do not hold it.
# The cells are fixed there (FIRM), so that the legalizer moves the other
# cells around them: left movable, 1,660 of 2,000 spares moved by up to
# 15.3 um, towards the areas that get none.
proc spare_cluster_layout {block x y masters} {
  set halves [list {} {}]
  set widths [list 0 0]
  foreach master [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $masters] {
    set half [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $master]]
    lset widths $half [expr {[lindex $widths $half] + [$master getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set row [spare_row_at $block $y $x $x]
  if {$row eq "" || [[$row getBBox] dx] < $width} {
    return ""
  }
  set box [$row getBBox]
  set x_low [expr {min(max($x - $width / 2, [$box xMin]), [$box xMax] - $width)}]
  set upper [spare_row_at $block [$box yMax] $x_low [expr {$x_low + $width}]]
  if {$upper eq ""} {
    return ""
  }
  set centre [expr {$x_low + $width / 2}]
  set layout {}
  foreach half $halves row_of_half [list $row $upper] {
    set box [$row_of_half getBBox]
    set site [[$row_of_half getSite] getWidth]
    set used [tcl::mathop::+ 0 {*}[lmap master $half {$master getWidth}]]
    set cursor [expr {[$box xMin] + round(($centre - $used / 2 - [$box xMin]) / double($site)) * $site}]
    foreach master $half {
      lappend layout [list $master $cursor [$box yMin] [$row_of_half getOrient]]
      set cursor [expr {$cursor + [$master getWidth]}]
    }
  }
  return $layout
}

proc spare_layout_box {layout} {
  set xs {}
  set ys {}
  foreach cell $layout {
    lassign $cell master x y
    lappend xs $x [expr {$x + [$master getWidth]}]
    lappend ys $y [expr {$y + [$master getHeight]}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc spare_overlap {box other} {
  lassign $box x_low y_low x_high y_high
  lassign $other other_x_low other_y_low other_x_high other_y_high
  expr {$x_low <= $other_x_high && $x_high >= $other_x_low && $y_low <= $other_y_high && $y_high >= $other_y_low}
}

proc spare_kind {master} {
  regsub {^sg13g2_} [$master getName] {}
}

# CLUSTER
# The cells of one cluster at the places of its layout, ties first.
proc spare_cluster {block column row layout} {
  global spare_high_pins spare_cells spare_gates spare_flops
  set base spare_${column}_${row}
  set low [odb::dbNet_create $block ${base}_low]
  set high [odb::dbNet_create $block ${base}_high]
  set counts [dict create]
  foreach cell $layout {
    lassign $cell master x y orientation
    set kind [spare_kind $master]
    set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    dict set counts $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master ${base}_${kind}_$index]
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend spare_cells $inst

    switch $kind {
      tielo {[$inst findITerm L_LO] connect $low}
      tiehi {[$inst findITerm L_HI] connect $high}
      default {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          $iterm connect [expr {[$mterm getName] in $spare_high_pins ? $high : $low}]
        }
      }
    }

    # Repairs keep off the ties and the gates. A flip-flop under dont_touch
    # would stop the clock tree builder, which looks at every register.
    if {[regexp {^sg13g2_s?dfrbp} [$master getName]]} {
      lappend spare_flops $inst
    } else {
      $inst setDoNotTouch 1
      lappend spare_gates $inst
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  return $counts
}

# PLACES
set spare_areas [spare_excluded_areas $block]
set spare_kernel [spare_kernel_box $block $spare_kernel_share]
lappend spare_areas [list "kernel-table area" $spare_kernel]
lassign $spare_kernel x_low y_low x_high y_high
puts [format "SPARES kernel-table area x %.1f to %.1f, y %.1f to %.1f um" \
  [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]

set spare_masters [lmap name [concat sg13g2_tielo sg13g2_tiehi $spare_mix] {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  set master
}]

set spare_cells {}
set spare_gates {}
set spare_flops {}
set spare_clusters 0
set spare_points 0
set spare_kinds [dict create]
set spare_skipped [dict create]
foreach point [spare_grid $block $spare_pitch $spare_stagger] {
  lassign $point column row x y
  incr spare_points
  set reason ""
  set layout [spare_cluster_layout $block $x $y $spare_masters]
  if {$layout ne ""} {
    set cluster_box [spare_layout_box $layout]
  }
  foreach area $spare_areas {
    if {[spare_inside $x $y [lindex $area 1]] || ($layout ne "" && [spare_overlap $cluster_box [lindex $area 1]])} {
      set reason [lindex $area 0]
      break
    }
  }
  if {$reason eq "" && $layout eq ""} {
    set reason "off the rows"
  }
  if {$reason ne ""} {
    dict incr spare_skipped $reason
    continue
  }
  dict for {kind count} [spare_cluster $block $column $row $layout] {
    dict incr spare_kinds $kind $count
  }
  incr spare_clusters
}
if {$spare_clusters == 0} {
  error "spares: every grid point was skipped"
}

# SUMMARY
puts [format "SPARES %d clusters of %d cells on %d grid points of %.1f um: %d cells, %d gates and ties kept from repair, %d flip-flops" \
  $spare_clusters [llength $spare_masters] $spare_points $spare_pitch [llength $spare_cells] [llength $spare_gates] [llength $spare_flops]]
dict for {kind count} $spare_kinds {
  puts [format "SPARES kind %-12s %5d" $kind $count]
}
dict for {reason count} $spare_skipped {
  puts [format "SPARES skipped %-20s %3d grid points" $reason $count]
}
