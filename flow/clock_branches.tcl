# CLOCK PINS
# Clock pins on a net and on the buffers behind it
proc clock_pin_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[clock_pin_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Worst setup slack at a clock gate's inputs other than its clock
proc enable_slack {gate} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $gate] -filter "direction == input"] {
    set pin_slack [get_property $pin slack_max]
    if {![get_property $pin is_clock] && [string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  return $slack
}

# BRANCH UNDER A GATE
# The gate's clock pins are grouped by eight under one buffer each, those
# buffers by eight again, up to one buffer, which stands beside the gate, since
# the gate is too weak for a long wire. Every other buffer stands at the
# centroid of its loads. All start at the smallest size; sizes are set
# afterwards. The result is the list of levels, leaves first, each a list of
# buffers.
proc build_gated_branch {gate fanout buffer_master} {
  global block dbu
  set gate_net [[output_pin $gate] getNet]
  set items [lmap iterm [clock_pin_loads $gate_net] {iterm_item $iterm}]
  set base [regsub -all {[^A-Za-z0-9]+} [$gate getName] _]
  set levels {}
  while {1} {
    set level [llength $levels]
    set buffers {}
    set next {}
    foreach group [split_groups $items $fanout] {
      set name branch_${level}_[llength $buffers]_$base
      set net [odb::dbNet_create $block clknet_$name]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
      [$buffer findITerm X] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
      }
      lassign [centroid $group] x y
      place_inst -name clkbuf_$name -location [list [expr {($x - [$buffer_master getWidth] / 2) / $dbu}] \
        [expr {($y - [$buffer_master getHeight] / 2) / $dbu}]]
      lappend next [list [$buffer findITerm A] $x $y]
      lappend buffers $buffer
    }
    lappend levels $buffers
    set items $next
    if {[llength $items] == 1} {
      break
    }
  }
  set top [[lindex $items 0 0] getInst]
  [lindex $items 0 0] connect $gate_net
  lassign [$gate getLocation] x y
  place_inst -name [$top getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $levels
}

# BUFFER SIZES
# Each buffer takes the smallest size that drives its net's estimated load:
# sizes is a list of {master most_load}, smallest first.
proc size_branch_buffers {buffers sizes} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set counts [dict create]
  foreach buffer $buffers {
    set net [get_nets [[[$buffer findITerm X] getNet] getName]]
    set load [get_property $net capacitance]
    set chosen [lindex $sizes end 0]
    foreach size $sizes {
      lassign $size master most_load
      if {$load <= $most_load} {
        set chosen $master
        break
      }
    }
    if {$chosen ne [[$buffer getMaster] getName]} {
      replace_cell [get_cells [$buffer getName]] $chosen
    }
    dict incr counts $chosen
  }
  return $counts
}
