# PIN ORDER FILE
# One entry for each pin of the file: name, interface, edge, layer, centre along
# the edge in database units, and index along the edge from the south or west end.
proc read_pin_order {path dbu} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle

  set pins {}
  set seen [dict create]
  set count [dict create west 0 east 0 south 0 north 0]
  set last [dict create]
  set number 0
  foreach line $lines {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string index [lindex $fields 0] 0] eq "#"} {
      continue
    }
    if {[llength $fields] < 6} {
      error "pin order: line $number has [llength $fields] fields, not interface, edge, layer, first, pitch and ports"
    }
    lassign $fields interface edge layer first pitch
    if {$edge ni {west east south north}} {
      error "pin order: line $number names the edge '$edge'"
    }
    if {![string is double -strict $first] || ![string is double -strict $pitch] || $pitch <= 0} {
      error "pin order: line $number has first '$first' and pitch '$pitch', not two numbers in um"
    }
    set position [expr {round($first * $dbu)}]
    set step [expr {round($pitch * $dbu)}]

    foreach port [lrange $fields 5 end] {
      if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $port -> base from to]} {
        set direction [expr {$to >= $from ? 1 : -1}]
        set names {}
        for {set bit $from} {1} {incr bit $direction} {
          lappend names "$base\[$bit\]"
          if {$bit == $to} {
            break
          }
        }
      } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $port]} {
        set names [list $port]
      } else {
        error "pin order: line $number has the port '$port', neither a name nor name\[first:last\]"
      }
      foreach name $names {
        if {[dict exists $seen $name]} {
          error "pin order: $name is listed twice, on lines [dict get $seen $name] and $number"
        }
        if {[dict exists $last $edge] && $position <= [dict get $last $edge]} {
          error "pin order: line $number puts $name at or below the pin before it on the $edge edge"
        }
        dict set seen $name $number
        dict set last $edge $position
        lappend pins [list $name $interface $edge $layer $position [dict get $count $edge]]
        dict incr count $edge
        incr position $step
      }
    }
  }
  if {[llength $pins] == 0} {
    error "pin order: $path lists no pin"
  }
  return $pins
}

# PLACED PIN
# Edge, layer, centre along the edge in database units and number of shapes of a
# port's pin; the edge is "none" for a pin inside the die and the list is empty
# for a port without a shape.
proc pin_layout {block bterm} {
  set die [$block getDieArea]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    return {}
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set across_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set across_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] <= [$die xMin]} {
    return [list west $layer $across_y [llength $boxes]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list east $layer $across_y [llength $boxes]]
  } elseif {[$box yMin] <= [$die yMin]} {
    return [list south $layer $across_x [llength $boxes]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list north $layer $across_x [llength $boxes]]
  }
  return [list none $layer 0 [llength $boxes]]
}

# MACRO IN FRONT OF A PIN
# A macro blocks Metal1 to Metal4, so a pin must not face one whose side, with its
# keep-out, lies within reach of the edge; the first such macro is returned.
proc pin_facing_macro {block macros edge position reach halo} {
  set die [$block getDieArea]
  foreach inst $macros {
    set box [$inst getBBox]
    if {$edge in {west east}} {
      set low [$box yMin]
      set high [$box yMax]
    } else {
      set low [$box xMin]
      set high [$box xMax]
    }
    set distance [dict get [dict create \
      west [expr {[$box xMin] - [$die xMin]}] \
      east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      north [expr {[$die yMax] - [$box yMax]}]] $edge]
    if {$distance <= $reach && $position >= $low - $halo && $position <= $high + $halo} {
      return [$inst getName]
    }
  }
  return ""
}
