# GROUPS
# Items are lists {object x y}. The set is cut at the median of its longer side
# into two parts whose group counts differ by one at most, and each part again,
# so that every group is compact and holds size items or one fewer.
proc split_groups {items size} {
  set count [llength $items]
  set groups [expr {($count + $size - 1) / $size}]
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set first_groups [expr {($groups + 1) / 2}]
  set first_count [expr {round(double($count) * $first_groups / $groups)}]
  concat [split_groups [lrange $sorted 0 [expr {$first_count - 1}]] $size] \
    [split_groups [lrange $sorted $first_count end] $size]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc iterm_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $iterm $x $y
}
