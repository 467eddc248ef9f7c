estimate_parasitics -placement
set report $build_dir/2_place.rpt
set slow_setup [worst_slack -max -corner slow]
set fast_hold [worst_slack -min -corner fast]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cell area by region: west of the ping-pong column, the column, and east of it
source $flow_dir/macros.tcl
set pingpong_boxes {}
dict for {group members} [sram_groups $block] {
  if {[string match P* $group]} {
    foreach inst $members {
      lappend pingpong_boxes [$inst getBBox]
    }
  }
}
set column_west [tcl::mathfunc::min {*}[lmap box $pingpong_boxes {$box xMin}]]
set column_east [tcl::mathfunc::max {*}[lmap box $pingpong_boxes {$box xMax}]]
set core [$block getCoreArea]
set regions [list \
  west [list [$core xMin] $column_west] \
  column [list $column_west $column_east] \
  east [list $column_east [$core xMax]]]

proc overlap {low high from to} {
  expr {max(0, min($high, $to) - max($low, $from))}
}

set free [dict create west 0.0 column 0.0 east 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {region span} $regions {
    lassign $span from to
    dict set free $region [expr {[dict get $free $region] + \
      [overlap [$box xMin] [$box xMax] $from $to] * double([$box dy]) / $dbu / $dbu}]
  }
}
set used [dict create west 0.0 column 0.0 east 0.0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  foreach {region span} $regions {
    lassign $span from to
    set share [expr {[overlap [$box xMin] [$box xMax] $from $to] / double([$box dx])}]
    dict set used $region [expr {[dict get $used $region] + $share * $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set out [open $report w]
puts $out [format "worst setup slack, slow corner: %.3f ns" $slow_setup]
puts $out [format "worst hold slack, fast corner: %.3f ns" $fast_hold]
puts $out [format "total negative setup slack, slow corner: %.3f ns" [total_negative_slack -max -corner slow]]
puts $out [format "total negative hold slack, fast corner: %.3f ns" [total_negative_slack -min -corner fast]]
puts $out [format "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
foreach {region span} $regions {
  lassign $span from to
  puts $out [format "density %-6s x %7.1f to %7.1f um: %.1f%% of %.0f um2 of rows" $region \
    [expr {$from / double($dbu)}] [expr {$to / double($dbu)}] \
    [expr {100 * [dict get $used $region] / [dict get $free $region]}] [dict get $free $region]]
}

# Density map: 8 columns by 4 rows of the core, north row first, cells by their centre
set columns 8
set rows 4
set bin_width [expr {[$core dx] / double($columns)}]
set bin_height [expr {[$core dy] / double($rows)}]
set bin_free [dict create]
set bin_used [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set bin_row [expr {min($rows - 1, int(([$box yMin] - [$core yMin]) / $bin_height))}]
  for {set column 0} {$column < $columns} {incr column} {
    set from [expr {[$core xMin] + $column * $bin_width}]
    set width [overlap [$box xMin] [$box xMax] $from [expr {$from + $bin_width}]]
    dict incr bin_free "$bin_row $column" [expr {round($width * double([$box dy]) / $dbu / $dbu)}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {min($columns - 1, int(([$box xCenter] - [$core xMin]) / $bin_width))}]
  set bin_row [expr {min($rows - 1, int(([$box yCenter] - [$core yMin]) / $bin_height))}]
  dict incr bin_used "$bin_row $column" [expr {round([$master getWidth] * double([$master getHeight]) / $dbu / $dbu)}]
}
puts $out "density map, % of the rows in each bin, north row first:"
for {set bin_row [expr {$rows - 1}]} {$bin_row >= 0} {incr bin_row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set free_area [expr {[dict exists $bin_free "$bin_row $column"] ? [dict get $bin_free "$bin_row $column"] : 0}]
    set used_area [expr {[dict exists $bin_used "$bin_row $column"] ? [dict get $bin_used "$bin_row $column"] : 0}]
    if {$free_area > 0} {
      append line [format "%6.0f" [expr {100.0 * $used_area / $free_area}]]
    } else {
      append line "     -"
    }
  }
  puts $out $line
}

# Where each unit lies: its cells' area, centre and the span of its middle 80%.
# The pass-through's two stages are listed apart, since each has its planned place.
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_passthru[./](stage1|pt_out)} $name -> stage]} {
    set unit "u_passthru.[expr {$stage eq "stage1" ? "stage1" : "stage2"}]"
  } elseif {![regexp {^([^./]+)[./]} $name -> unit]} {
    set unit top
  }
  lassign [$inst getLocation] x y
  dict lappend unit_cells $unit [list $x $y [expr {[[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]]
}
puts $out [format "%-20s %7s %9s %15s %19s %19s" unit cells um2 centre "x span (10-90%)" "y span (10-90%)"]
foreach unit [lsort -dictionary [dict keys $unit_cells]] {
  set cells [dict get $unit_cells $unit]
  set count [llength $cells]
  set area [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set low [expr {$count / 10}]
  set high [expr {$count * 9 / 10}]
  puts $out [format "%-20s %7d %9.0f %7.0f %7.0f %9.0f-%-9.0f %9.0f-%-9.0f" $unit $count $area \
    [expr {[tcl::mathop::+ {*}$xs] / double($count) / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / double($count) / $dbu}] \
    [expr {[lindex $xs $low] / double($dbu)}] [expr {[lindex $xs $high] / double($dbu)}] \
    [expr {[lindex $ys $low] / double($dbu)}] [expr {[lindex $ys $high] / double($dbu)}]]
}
close $out
report_checks -path_delay max -corner slow -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast >> $report
report_design_area
puts [exec cat $report]
