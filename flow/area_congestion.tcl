source [file join [file dirname [info script]] kit.tcl]
set work $::env(AREA_BUILD)

# DESIGN
# A copy of the clock-tree checkpoint, timed as the routing stage times it, so
# that the global route weighs the same critical nets.
read_db $::env(AREA_LAYOUT)
read_sdc $::env(AREA_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(AREA_SDC)
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# GLOBAL ROUTE
# The routing stage's layer adjustments; overflow is accepted so that the map is written.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $work/congestion.rpt

# USAGE PER GCELL
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set tech [[ord::get_db] getTech]
set out [open $work/gcells.tsv w]
puts $out [join {x_um y_um layer direction capacity usage} \t]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set direction [string index [$layer getDirection] 0]
  for {set column 0} {$column < [llength $xs]} {incr column} {
    set x [expr {[lindex $xs $column] / double($dbu)}]
    for {set row 0} {$row < [llength $ys]} {incr row} {
      set capacity [$grid getCapacity $layer $column $row]
      set usage [$grid getUsage $layer $column $row]
      if {$capacity > 0 || $usage > 0} {
        puts $out [format "%.2f\t%.2f\t%s\t%s\t%g\t%g" $x [expr {[lindex $ys $row] / double($dbu)}] $name $direction $capacity $usage]
      }
    }
  }
}
close $out

# ROWS, CELLS AND SRAMS
# Free row area and cell area, for the density of each region; cells go by their centre.
set out [open $work/placement.tsv w]
puts $out [join {kind name x_low y_low x_high y_high area} \t]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out [format "row\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t0" [$row getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "sram" : "cell"}]
  puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.4f" $kind [$master getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
    [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]]
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts $out [format "core\t-\t%.3f\t%.3f\t%.3f\t%.3f\t0" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts $out [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f\t0" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
close $out
puts "area congestion: wrote $work/gcells.tsv and $work/placement.tsv"
