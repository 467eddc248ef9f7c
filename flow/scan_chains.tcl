source [file join [file dirname [info script]] kit.tcl]
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]

# CHAINS
# Each chain is followed from its scan_in port through the flip-flops' SCD and
# Q pins to its scan_out port. Repair's buffers, inverter pairs and delay
# cells on the way are passed, since they are no scan cells.
proc is_repeater {inst} {
  regexp {^sg13g2_(buf_|inv_|dlygate)} [[$inst getMaster] getName]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  $iterm getNet
}

# The next scan input or scan_out port behind a net, breadth first through repeaters
proc next_element {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop [$iterm getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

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

set chains {}
set seen [dict create]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} {
    continue
  }
  set flops {}
  set clocks [dict create]
  set element [next_element [[$block findBTerm $bterm] getNet]]
  while {[lindex $element 0] eq "flop"} {
    set flop [lindex $element 1]
    if {[dict exists $seen [$flop getName]]} {
      error "scan chains: [$flop getName] is reached twice"
    }
    dict set seen [$flop getName] 1
    lappend flops $flop
    dict set clocks [clock_port [output_net $flop CLK]] 1
    set element [next_element [output_net $flop Q]]
  }
  if {[lindex $element 0] ne "port" || [lindex $element 1] ne "scan_out\[$index\]"} {
    error "scan chains: the chain from $bterm ends at '[lindex $element 1]', not at scan_out\[$index\]"
  }
  if {[dict size $clocks] != 1} {
    error "scan chains: the chain from $bterm holds flip-flops of the clocks [dict keys $clocks]"
  }
  lappend chains [list $index [dict keys $clocks] $flops]
}
if {![llength $chains]} {
  error "scan chains: the layout has no scan_in port"
}

# SCAN DESCRIPTION
# A DEF SCANCHAINS section, fixed order, one chain a scan port pair
set out [open $::env(SCAN_DEF) w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN [$block getName] ;"
puts $out "SCANCHAINS [llength $chains] ;"
foreach chain $chains {
  lassign $chain index clock flops
  puts $out "- chain_$index"
  puts $out "  + START PIN scan_in\[$index\]"
  puts $out "  + ORDERED"
  foreach flop $flops {
    puts $out "    ( [$flop getName] IN SCD OUT Q )"
  }
  puts $out "  + STOP PIN scan_out\[$index\] ;"
}
puts $out "END SCANCHAINS"
puts $out "END DESIGN"
close $out

# SUMMARY
set out [open $::env(SCAN_TABLE) w]
puts $out [join {chain clock flops first last} \t]
set total 0
foreach chain $chains {
  lassign $chain index clock flops
  puts $out [join [list $index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]] \t]
  incr total [llength $flops]
}
close $out
puts "scan chains: [llength $chains] chains, $total flip-flops"
