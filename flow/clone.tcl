# REGISTER CLONING
# The weight registers of each lane and of the vertical pass feed both multipliers of
# their tap, and the phase registers of the window feed the weight select of a lane.
# After the first timed placement each of them is measured, with every other register
# whose loads reach two multipliers. One that feeds two or more multipliers, each with
# a group of loads of its own, and that is late or spread wide, gets one copy per
# multiplier. Every copy has the D, clock, reset and scan pins of the original, drives
# only its own group's loads and stands at their centroid. The scan chains are stitched
# after this step, so the copies join them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set clone_patterns {
  g_lane*.u_lane.weights_q*
  u_window.beat_phase*
  u_vertical.weights_q*
}

# A group smaller than the kit's fanout limit of 8 is driven as well by one register.
set clone_least_group 8

# Worst slack under a tenth of the period leaves repair no room on these paths.
set clone_period [get_property [get_clocks clk] period]
set clone_late [expr {0.1 * $clone_period}]

# SLACK
# Worst late slack at the slow corner of the paths into D and out of Q of each register given.
proc register_slack {names} {
  set worst ""
  foreach name $names {
    set pins [list -to [get_pins "$name/D"] -through [get_pins "$name/Q"]]
    foreach {option pin} $pins {
      foreach path [find_timing_paths $option $pin -path_delay max -scenes slow] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# LOADS
# The input pins that a net reaches through buffers and inverters, each with 1 where
# the value arrives there inverted and 0 where not, and the buffers and inverters passed.
# Placement has turned these nets into trees of inverter pairs, and synthesis shares
# one inverted weight between both multipliers, so the inverters are looked through:
# each copy gets an inverter of its own for the loads that want the inverted value.
# A net that reaches a port is marked, since a port cannot be split among copies.
proc net_loads {net {inverted 0}} {
  set loads {}
  set repeaters {}
  set port [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
      lappend repeaters $inst
      set output_net [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      if {$output_net ne "NULL"} {
        lassign [net_loads $output_net [expr {$kind eq "buf" ? $inverted : 1 - $inverted}]] more_loads more_repeaters more_port
        lappend loads {*}$more_loads
        lappend repeaters {*}$more_repeaters
        set port [expr {$port || $more_port}]
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  list $loads $repeaters $port
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

# The multiplier (an instance named g_tap[N].u_mul_x or u_mul_y) that holds a cell, or ""
proc multiplier_of {inst} {
  set multiplier ""
  regexp {^(.*g_tap\[[0-9]+\]\.u_mul_[a-z]+)\.} [plain_name $inst] -> multiplier
  return $multiplier
}

proc load_place {load} {
  set box [[[lindex $load 0] getInst] getBBox]
  list [$box xCenter] [$box yCenter]
}

proc centroid {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    lassign [load_place $load] load_x load_y
    set x [expr {$x + $load_x}]
    set y [expr {$y + $load_y}]
  }
  list [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
}

proc load_spread {loads} {
  global dbu
  set xs [lmap load $loads {lindex [load_place $load] 0}]
  set ys [lmap load $loads {lindex [load_place $load] 1}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# GROUPS
# Loads inside a multiplier form its group. Loads outside the multipliers, such as
# shared weight decoding, join the group whose centroid is nearest.
proc load_groups {loads} {
  set groups [dict create]
  set shared {}
  foreach load $loads {
    set multiplier [multiplier_of [[lindex $load 0] getInst]]
    if {$multiplier ne ""} {
      dict lappend groups $multiplier $load
    } else {
      lappend shared $load
    }
  }
  if {[dict size $groups] == 0} {
    return [dict create shared $shared]
  }
  set centres [dict map {multiplier members} $groups {centroid $members}]
  foreach load $shared {
    set here [load_place $load]
    set nearest ""
    dict for {multiplier centre} $centres {
      if {$nearest eq "" || [distance $here $centre] < [distance $here [dict get $centres $nearest]]} {
        set nearest $multiplier
      }
    }
    dict lappend groups $nearest $load
  }
  return $groups
}

# COPY
# A new register of the same master with every input pin on the original's net.
proc copy_register {original name} {
  global block
  set copy [odb::dbInst_create $block [$original getMaster] $name]
  foreach iterm [$original getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    [$copy findITerm [$mterm getName]] connect [$iterm getNet]
  }
  return $copy
}

proc place_at {inst centre} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $centre 0] - [$master getWidth] / 2}] \
                    [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# WIDTH OF A MULTIPLIER
# Loads spread wider than a multiplier hang on a long wire, whatever the slack. The
# width is the mean, over all multipliers, of the half-perimeter of the box that
# holds the middle 80% of their cells in each direction.
proc middle_span {values} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  expr {[lindex $sorted [expr {$count * 9 / 10}]] - [lindex $sorted [expr {$count / 10}]]}
}

set multiplier_places [dict create]
foreach inst [$block getInsts] {
  set multiplier [multiplier_of $inst]
  if {$multiplier ne ""} {
    set box [$inst getBBox]
    dict lappend multiplier_places $multiplier [list [$box xCenter] [$box yCenter]]
  }
}
set multiplier_spans [lmap {multiplier places} $multiplier_places {
  expr {[middle_span [lmap place $places {lindex $place 0}]] + [middle_span [lmap place $places {lindex $place 1}]]}
}]
set clone_spread [expr {[tcl::mathop::+ {*}$multiplier_spans] / double([llength $multiplier_spans]) / $dbu}]

# MEASURE AND DECIDE
set named_registers [dict create]
foreach pattern $clone_patterns {
  foreach cell [get_cells $pattern] {
    dict set named_registers [get_full_name $cell] 1
  }
}

# A comparison run without copies sets FLOW_CLONING to 0; the candidates are still measured.
set clone_enabled [expr {![info exists ::env(FLOW_CLONING)] || $::env(FLOW_CLONING)}]

set clone_candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_sdfrbp} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name $inst]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    continue
  }
  lassign [net_loads $output] loads repeaters port
  set groups [load_groups $loads]
  set own_groups 0
  dict for {multiplier members} $groups {
    if {$multiplier ne "shared" && [llength $members] >= $clone_least_group} {
      incr own_groups
    }
  }

  # Registers outside the named sets are candidates only when they reach two multipliers
  if {![dict exists $named_registers $name] && $own_groups < 2} {
    continue
  }
  set slack [register_slack [list $name]]
  set spread [expr {[llength $loads] > 0 ? [load_spread $loads] : 0.0}]

  if {$port} {
    set decision "reaches a port"
  } elseif {[dict exists $groups shared]} {
    set decision "no multiplier among the loads"
  } elseif {$own_groups < 2} {
    set decision "fewer than two multipliers with $clone_least_group loads"
  } elseif {$slack eq ""} {
    set decision "no timed path"
  } elseif {$slack >= $clone_late && $spread <= $clone_spread} {
    set decision "slack and spread within bounds"
  } elseif {!$clone_enabled} {
    set decision "selected; cloning off in this run"
  } else {
    set decision cloned
  }
  lappend clone_candidates [dict create name $name inst $inst net $output loads $loads repeaters $repeaters \
    groups $groups slack $slack spread $spread decision $decision copies [list $name]]
}

# CLONE
# The original keeps the group nearest to it; each other group gets a copy named after
# its multiplier. Each register drives the loads of its group that take the weight as
# it is, and through a new inverter at their centroid those that take it inverted.
# The buffers and inverters between them go, so that repair buffers each net anew.
set inverter_master [[ord::get_db] findMaster sg13g2_inv_1]
set added_copies 0
set cloned_registers 0
for {set index 0} {$index < [llength $clone_candidates]} {incr index} {
  set candidate [lindex $clone_candidates $index]
  if {[dict get $candidate decision] ne "cloned"} {
    continue
  }
  incr cloned_registers
  set inst [dict get $candidate inst]
  set groups [dict get $candidate groups]
  set box [$inst getBBox]
  set here [list [$box xCenter] [$box yCenter]]
  set kept ""
  dict for {multiplier members} $groups {
    if {$kept eq "" || [distance $here [centroid $members]] < [distance $here [centroid [dict get $groups $kept]]]} {
      set kept $multiplier
    }
  }

  # The original comes first in the lists of registers and of their loads
  set copies [list [dict get $candidate name]]
  set loads_per_copy [list [llength [dict get $groups $kept]]]
  dict for {multiplier members} $groups {
    if {$multiplier eq $kept} {
      set register $inst
      set net [dict get $candidate net]
    } else {
      set suffix [lindex [split $multiplier .] end]
      set register [copy_register $inst "[$inst getName]_copy_$suffix"]
      set net [odb::dbNet_create $block "[[dict get $candidate net] getName]_copy_$suffix"]
      [$register findITerm Q] connect $net
      lappend copies [plain_name $register]
      lappend loads_per_copy [llength $members]
      incr added_copies
    }
    place_at $register [centroid $members]

    set inverted [lsearch -all -inline -index 1 -exact $members 1]
    if {[llength $inverted] > 0} {
      set inverter [odb::dbInst_create $block $inverter_master "[$register getName]_inverter"]
      set inverted_net [odb::dbNet_create $block "[$net getName]_inverted"]
      [$inverter findITerm A] connect $net
      [$inverter findITerm Y] connect $inverted_net
      place_at $inverter [centroid $inverted]
    }
    foreach load $members {
      lassign $load iterm inversion
      $iterm disconnect
      $iterm connect [expr {$inversion ? $inverted_net : $net}]
    }
  }

  foreach repeater [dict get $candidate repeaters] {
    set repeater_nets {}
    foreach iterm [$repeater getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend repeater_nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $repeater
    foreach repeater_net $repeater_nets {
      odb::dbNet_destroy $repeater_net
    }
  }
  dict set candidate copies $copies
  dict set candidate loads_per_copy $loads_per_copy
  lset clone_candidates $index $candidate
}
puts [format "CLONE %d of %d registers cloned, %d copies added" $cloned_registers [llength $clone_candidates] $added_copies]

# RECORD
# clone_measure stores the worst slack of each register and its copies under a key;
# clone_record writes the registers that were cloned, and all candidates with the reason.
proc clone_measure {key} {
  global clone_candidates
  set measured {}
  foreach candidate $clone_candidates {
    if {[dict get $candidate decision] eq "cloned"} {
      dict set candidate $key [register_slack [dict get $candidate copies]]
    }
    lappend measured $candidate
  }
  set clone_candidates $measured
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return -
  }
  format %.3f $slack
}

proc clone_record {record_file candidates_file summary_file} {
  global clone_candidates clone_least_group clone_late clone_spread clone_period
  set cloned {}
  foreach candidate $clone_candidates {
    if {[dict get $candidate decision] eq "cloned"} {
      lappend cloned $candidate
    }
  }

  set out [open $record_file w]
  puts $out [join {register copies loads_per_copy slack_before_ns slack_after_ns slack_final_ns copy_names} \t]
  foreach candidate $cloned {
    puts $out [join [list [dict get $candidate name] [llength [dict get $candidate copies]] \
      [join [dict get $candidate loads_per_copy] ,] \
      [format %.3f [dict get $candidate slack]] [format %.3f [dict get $candidate after]] \
      [format %.3f [dict get $candidate final]] [join [lrange [dict get $candidate copies] 1 end] ,]] \t]
  }
  close $out

  set out [open $candidates_file w]
  puts $out [join {register loads groups spread_um slack_before_ns decision} \t]
  foreach candidate $clone_candidates {
    set groups [lmap {multiplier members} [dict get $candidate groups] {
      format "%s:%d" [lindex [split $multiplier .] end] [llength $members]
    }]
    puts $out [join [list [dict get $candidate name] [llength [dict get $candidate loads]] [join $groups ,] \
      [format %.0f [dict get $candidate spread]] [slack_text [dict get $candidate slack]] \
      [dict get $candidate decision]] \t]
  }
  close $out

  set out [open $summary_file w]
  puts $out "Register cloning after the first timed placement, slow corner, slack of all paths into and out of each register and its copies"
  puts $out [format "rule: loads in two or more multipliers with at least %d each, worst slack under %.3f ns (a tenth of %.2f ns) or loads spread wider than a multiplier, %.0f um" \
    $clone_least_group $clone_late $clone_period $clone_spread]
  puts $out "copies counts the original; loads_per_copy gives the original's loads first, then those of each copy in the order of copy_names"
  puts $out [format "candidates %d, cloned %d, copies added %d" [llength $clone_candidates] [llength $cloned] \
    [tcl::mathop::+ 0 {*}[lmap candidate $cloned {expr {[llength [dict get $candidate copies]] - 1}}]]]
  set reasons [dict create]
  foreach candidate $clone_candidates {
    dict incr reasons [dict get $candidate decision]
  }
  dict for {reason count} $reasons {
    puts $out [format "  %4d %s" $count $reason]
  }
  if {[llength $cloned] > 0} {
    foreach key {slack after final} label {"before cloning" "after repair of the copies' nets" "at the end of placement"} {
      set values [lmap candidate $cloned {dict get $candidate $key}]
      puts $out [format "cloned registers %-34s worst %7.3f ns, mean %7.3f ns" $label \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  close $out
  puts [exec cat $summary_file]
}
