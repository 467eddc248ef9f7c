# RESET TREE
# Synthesis leaves each domain reset as one net from its synchroniser's test
# bypass to every register, and design repair buffers such a net in chains: on
# the layout of int-2 the compute reset reached its 7,377 pins through up to 31
# buffers, and its recovery check at sign-off had the least setup slack of the
# block (+0.288 ns). The net is built here as a tree instead: the pins are
# grouped by eight by median cuts, a buffer stands at each group's centroid,
# and those buffers are grouped again until at most eight remain on the
# driver. Repair then mends slew and wire length on the upper levels.
set reset_leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set reset_upper_master [[ord::get_db] findMaster sg13g2_buf_8]
set reset_fanout 8
set reset_least_pins 64

proc build_reset_tree {net fanout leaf_master upper_master} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend items [iterm_item $iterm]
    }
  }
  set base [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
  set level 0
  set buffers 0
  while {[llength $items] > $fanout} {
    set master [expr {$level == 0 ? $leaf_master : $upper_master}]
    set next {}
    set index 0
    foreach group [split_groups $items $fanout] {
      set name reset_buffer_${level}_${index}_$base
      set branch [odb::dbNet_create $block reset_net_${level}_${index}_$base]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm X] connect $branch
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lassign [centroid $group] x y
      $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }
  list $level $buffers
}

proc is_plain_buffer {inst} {
  regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Loads of a net and of the buffers behind it, and those buffers
proc loads_through_buffers {net loads_name buffers_name} {
  upvar $loads_name loads $buffers_name buffers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_plain_buffer $inst]} {
      lappend buffers $inst
      loads_through_buffers [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

# Global placement keeps the buffers of its own repair, so a reset net may
# already end in chains. Those buffers go, and their loads join the net again.
proc flatten_buffers {net buffers loads} {
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {[llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# Nets driven by logic, not by a buffer or a tie cell, that reach many
# register reset pins directly or behind buffers
set reset_nets {}
foreach net [[ord::get_db_block] getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_plain_buffer $driver] || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  set buffers {}
  loads_through_buffers $net loads buffers
  set pins [llength [lsearch -all [lmap iterm $loads {[$iterm getMTerm] getName}] RESET_B]]
  if {$pins >= $reset_least_pins} {
    lappend reset_nets [list $net $loads $buffers $pins]
  }
}
foreach entry $reset_nets {
  lassign $entry net loads buffers pins
  flatten_buffers $net $buffers $loads
  lassign [build_reset_tree $net $reset_fanout $reset_leaf_master $reset_upper_master] levels added
  puts [format "RESET TREE %s: %d reset pins and %d other loads, %d buffers of placement removed, %d buffers in %d levels" \
    [$net getName] $pins [expr {[llength $loads] - $pins}] [llength $buffers] $added $levels]
}
if {![llength $reset_nets]} {
  error "reset tree: no net reaches $reset_least_pins reset pins"
}
