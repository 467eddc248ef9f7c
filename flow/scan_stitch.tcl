# SCAN STITCH
# Chains hold flip-flops of one clock each and are ordered by the placed locations:
# each chain takes a horizontal band of its clock's flip-flops, runs east along the
# upper half of the band and back west along the lower half, so that it starts and
# ends near the scan ports on the west edge.
set block [ord::get_db_block]
set db [ord::get_db]

# Chains by clock, first scan port of each
set chains_by_clock {
  fab_clk 0 3
  clk 3 17
}
set longest_chain 1000

# First stage of a synchroniser (instances named u_*sync*, register stage1)
set first_stage_pattern {(^|[./])u_[^./]*sync[^./]*[./]stage1(\[|\$|$)}

# The database escapes the brackets of a name; the pattern reads it without them.
proc is_first_stage {inst} {
  global first_stage_pattern
  regexp $first_stage_pattern [string map {\\ {}} [$inst getName]]
}

# CLOCK OF EACH FLIP-FLOP
# Followed from the clock pin back through clock gates and buffers to a clock port.
proc clock_root {net} {
  for {set step 0} {$step < 32} {incr step} {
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
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops_of [dict create fab_clk {} clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops_of $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from a clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend flops_of $root [list $inst $x $y]
}

# ORDER BY LOCATION
proc order_band {band} {
  set by_height [lsort -integer -index 2 $band]
  set half [expr {[llength $by_height] / 2}]
  set lower [lrange $by_height 0 [expr {$half - 1}]]
  set upper [lrange $by_height $half end]
  concat [lsort -integer -index 1 $upper] [lsort -integer -decreasing -index 1 $lower]
}

set chains {}
foreach {clock first_port count} $chains_by_clock {
  set flops [lsort -integer -decreasing -index 2 [dict get $flops_of $clock]]
  set total [llength $flops]
  if {$total == 0} {
    error "scan stitch: no flip-flops on $clock"
  }
  if {$total > $count * $longest_chain * 1.1} {
    error "scan stitch: $total flip-flops on $clock exceed $count chains of about $longest_chain"
  }
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end [expr {($index + 1) * $total / $count - 1}]
    set chain [lmap entry [order_band [lrange $flops $start $end]] {lindex $entry 0}]

    # A chain must not end on a synchroniser's first stage: the nearest earlier
    # flip-flop that is no first stage takes the last place.
    set last [expr {[llength $chain] - 1}]
    for {set place $last} {$place >= 0} {incr place -1} {
      if {![is_first_stage [lindex $chain $place]]} {
        break
      }
    }
    if {$place < 0} {
      error "scan stitch: chain [expr {$first_port + $index}] holds only first stages"
    }
    if {$place != $last} {
      set tail [lindex $chain $place]
      set chain [linsert [lreplace $chain $place $place] end $tail]
    }
    lappend chains [expr {$first_port + $index}] $clock $chain
  }
}

# CONNECT
# scan_in feeds the first SCD, each Q the next SCD, and the last Q drives scan_out.
# The constant that the RTL puts on scan_out is taken off first.
set tie_net [$block findNet scan_tie_low]

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

foreach {port clock chain} $chains {
  set scan_in_net [port_net "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old_net [$scan_out getNet]
  if {$old_net ne "NULL"} {
    $scan_out disconnect
    set loads [llength [$old_net getBTerms]]
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }

  set previous $scan_in_net
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [output_net $inst]
  }
  $scan_out connect $previous
  puts [format "SCAN chain %2d on %-7s %4d flip-flops, from %s to %s" $port $clock [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}

# SCAN ENABLE
# Every SCE goes to scan_en through a tree of buffers built from the leaves up. The
# loads are split by location into groups of at most 8, the kit's fanout limit, each
# group gets a buffer at its centre, and the buffers are grouped again in the same
# way until the port drives at most 8 of them.
set enable_net [port_net scan_en]
foreach {port clock chain} $chains {
  foreach inst $chain {
    set scan_enable [$inst findITerm SCE]
    $scan_enable disconnect
    $scan_enable connect $enable_net
  }
}

# The tie cell goes, with any buffers that placement put behind it.
set tie_cells [list [$block findInst scan_tie_low]]
set tie_nets [list $tie_net]
for {set index 0} {$index < [llength $tie_nets]} {incr index} {
  foreach iterm [[lindex $tie_nets $index] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      error "scan stitch: [$inst getName] is still tied low"
    }
    lappend tie_cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend tie_nets [$output getNet]
      }
    }
  }
}
foreach inst $tie_cells {
  odb::dbInst_destroy $inst
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}

set enable_buffer [$db findMaster sg13g2_buf_4]
set enable_fanout 8

# Halves a group across the longer side of its box until every group holds at most 8
proc split_by_location {loads} {
  global enable_fanout
  if {[llength $loads] <= $enable_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]]] \
         [split_by_location [lrange $sorted $half end]]
}

set loads {}
foreach iterm [$enable_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  lappend loads [list $iterm $x $y]
}
set enable_pins [llength $loads]
set enable_buffers 0
set level 0
while {[llength $loads] > $enable_fanout} {
  incr level
  set next {}
  foreach group [split_by_location $loads] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $enable_buffer "scan_enable_buffer_[incr enable_buffers]"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$enable_buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set loads $next
}
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $enable_net
}
puts "SCAN scan_en drives $enable_pins pins through $enable_buffers buffers in $level levels"
