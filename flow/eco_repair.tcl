# TIMING REPAIR IN METAL ONLY
# Procedures of the ECO stage's repair step (flow/eco.tcl). Every edit moves
# pins between nets and takes free spare cells; no cell is added, moved or
# resized. Each edit is tried on global-route estimates, judged against the
# estimate without it and taken back unless it helps; the kept edits are then
# routed in detail and extracted.

# ENDPOINTS BELOW A LIMIT
proc endpoint_slacks {delay corner limit} {
  set slacks [dict create]
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

proc timing_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc pin_slack {name delay corner} {
  set ends [find_timing_paths -to [timing_object $name] -path_delay $delay -corner $corner]
  if {![llength $ends]} {
    return ""
  }
  get_property [lindex $ends 0] slack
}

# An endpoint misses its target when the ECO left it below the margin and
# below its own slack at the start.
proc repair_targets {delay corner margin base} {
  set targets {}
  dict for {name slack} [endpoint_slacks $delay $corner $margin] {
    set goal $margin
    if {[dict exists $base $name]} {
      set goal [expr {min($margin, [dict get $base $name] - 0.001)}]
    }
    if {$slack < $goal} {
      lappend targets [list $name $slack $goal]
    }
  }
  lsort -real -index 1 $targets
}

# EDIT JOURNAL
# Every connection that a trial makes is journaled, so that it can be taken
# back exactly.
set ::journal {}
set ::taken_spares [dict create]
set ::repair_nets [dict create]
set ::repair_spares [dict create]
set ::repair_count 0

# Every net that a trial touches, kept or taken back: the global router may
# have taken its detailed wires, so it is routed in detail again after the round.
set ::trial_nets [dict create]

proc journal_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    dict set ::trial_nets [$old getName] 1
  }
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
    $iterm connect $net
    dict set ::trial_nets [$net getName] 1
  }
  lappend ::journal [list connect $iterm $old $net]
}

# The pins of the nets that the journal touches, with their worst setup and
# hold slack over both corners
proc journal_pins {} {
  set pins [dict create]
  foreach entry $::journal {
    if {[lindex $entry 0] ne "connect"} {
      continue
    }
    foreach net [lrange $entry 2 3] {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        dict set pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      }
    }
  }
  dict keys $pins
}

proc pin_slacks {names} {
  set slacks [dict create]
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      dict set slacks $name [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
  return $slacks
}

proc journal_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::journal [list net $net]
  return $net
}

proc journal_take {spare} {
  dict set ::taken_spares [$spare getName] 1
  $spare setDoNotTouch 0
  lappend ::journal [list take $spare]
}

proc journal_element {name key value} {
  lappend ::journal [list element $name $key [dict get $::elements $name $key]]
  dict set ::elements $name $key $value
}

proc journal_undo {} {
  foreach entry [lreverse $::journal] {
    switch [lindex $entry 0] {
      connect {
        lassign $entry - iterm old new
        if {$new ne "NULL"} {
          $iterm disconnect
        }
        if {$old ne "NULL"} {
          $iterm connect $old
        }
      }
      net {
        odb::dbNet_destroy [lindex $entry 1]
      }
      take {
        dict unset ::taken_spares [[lindex $entry 1] getName]
      }
      element {
        lassign $entry - name key value
        dict set ::elements $name $key $value
      }
      take_back {
        dict set ::taken_spares [[lindex $entry 1] getName] 1
      }
    }
  }
  set ::journal {}
}

# The nets that a kept edit changed, for detailed routing
proc journal_keep {} {
  foreach entry $::journal {
    if {[lindex $entry 0] eq "connect"} {
      foreach net [lrange $entry 2 3] {
        if {$net ne "NULL"} {
          dict set ::repair_nets [$net getName] $net
        }
      }
    } elseif {[lindex $entry 0] eq "net"} {
      set net [lindex $entry 1]
      dict set ::repair_nets [$net getName] $net
    } elseif {[lindex $entry 0] eq "take"} {
      dict set ::repair_spares [[lindex $entry 1] getName] 1
    }
  }
  set ::journal {}
}

# FREE SPARES
# The nearest spare of the given kinds, free of the patch and of earlier
# edits, within a bound (database units) of a point.
proc free_spare {kinds point bound} {
  set best ""
  foreach kind $kinds {
    if {![dict exists $::spare_pool $kind]} {
      continue
    }
    foreach inst [dict get $::spare_pool $kind] {
      if {[dict exists $::taken_spares [$inst getName]]} {
        continue
      }
      set d [distance [inst_center $inst] $point]
      if {$d <= $bound && ($best eq "" || $d < $best_distance)} {
        set best $inst
        set best_distance $d
      }
    }
  }
  return $best
}

proc db_inst_of_pin {pin} {
  [ord::get_db_block] findInst [get_full_name [get_property $pin instance]]
}

proc db_iterm {pin} {
  set inst [db_inst_of_pin $pin]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  $inst findITerm [get_property $pin lib_pin_name]
}

proc new_net_name {} {
  return "eco_repair_net_[incr ::repair_count]"
}

# LEVERS
# Each lever returns a description of the edit it made, or "" if it does not
# apply; a lever that finds no spare in reach says so in the report.
set ::lever_notes {}

# The spare buffer joins the net and drives the given loads on a new net
proc buffer_loads {buffer net loads} {
  journal_take $buffer
  journal_connect [$buffer findITerm A] $net
  set split [journal_new_net [new_net_name]]
  journal_connect [$buffer findITerm X] $split
  foreach iterm $loads {
    journal_connect $iterm $split
  }
}

# A spare buffer takes the driver's loads other than the path's, so that the
# driver sees only the path's load and the buffer.
proc lever_split {net_name load_pin slack_floor} {
  set net [[ord::get_db_block] findNet $net_name]
  set load [db_iterm [get_pins $load_pin]]
  set driver ""
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$iterm ne $load && [$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || [get_property $pin slack_max] < $slack_floor} {
        return ""
      }
      lappend others $iterm
    }
  }
  if {$driver eq "" || ![llength $others]} {
    return ""
  }
  set point [inst_center [$driver getInst]]
  set buffer [free_spare {buf_4 buf_2} $point $::repair_bound]
  if {$buffer eq ""} {
    lappend ::lever_notes "split of $net_name: no free spare buffer within [um $::repair_bound] um of its driver"
    return ""
  }
  buffer_loads $buffer $net $others
  format "split %s: %d loads behind %s, %.1f um from the driver" $net_name [llength $others] [$buffer getName] \
    [um [distance [inst_center $buffer] $point]]
}

# A spare buffer near the middle of a long wire drives the path's load and
# the loads nearer to it than to the driver.
proc lever_cut {net_name load_pin} {
  set net [[ord::get_db_block] findNet $net_name]
  set load [db_iterm [get_pins $load_pin]]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set from [inst_center [$driver getInst]]
  set to [inst_center [$load getInst]]
  set length [distance $from $to]
  if {$length < $::repair_long_wire} {
    return ""
  }
  set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  set buffer [free_spare {buf_4 buf_2} $middle [expr {$length * 3 / 10}]]
  if {$buffer eq ""} {
    lappend ::lever_notes [format "cut of %s (%.0f um): no free spare buffer near its middle" $net_name [um $length]]
    return ""
  }
  set place [inst_center $buffer]
  journal_take $buffer
  journal_connect [$buffer findITerm A] $net
  set cut [journal_new_net [new_net_name]]
  journal_connect [$buffer findITerm X] $cut
  set moved 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} {
      continue
    }
    set at [inst_center [$iterm getInst]]
    if {$iterm eq $load || [distance $at $place] < [distance $at $from]} {
      journal_connect $iterm $cut
      incr moved
    }
  }
  format "cut %s (%.0f um): %s, %.0f um from the driver, drives %d loads" $net_name [um $length] [$buffer getName] \
    [um [distance $place $from]] $moved
}

# A weak buffer's load goes to a stronger free spare buffer beside it, which
# takes the same input; the weak one stays in place with its output open.
proc lever_stronger {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set master [[$inst getMaster] getName]
  set kinds [dict get {sg13g2_buf_1 {buf_4 buf_2} sg13g2_buf_2 {buf_4}} $master]
  set point [inst_center $inst]
  set spare [free_spare $kinds $point $::repair_bound]
  if {$spare eq ""} {
    lappend ::lever_notes "stronger driver for $inst_name: no free spare of [join $kinds { or }] within [um $::repair_bound] um"
    return ""
  }
  set output [[$inst findITerm X] getNet]
  journal_take $spare
  journal_connect [$spare findITerm A] [[$inst findITerm A] getNet]
  journal_connect [$inst findITerm X] NULL
  journal_connect [$spare findITerm X] $output
  format "stronger driver for %s: %s (%s), %.1f um away" $inst_name [$spare getName] [[$spare getMaster] getName] \
    [um [distance [inst_center $spare] $point]]
}

# A patch gate on the path moves to the free spare of its realizations that
# shortens the path's detour through it most.
proc lever_rechoose {name from_pin to_pin} {
  set element [dict get $::elements $name]
  set spare [dict get $element spare]
  set from [inst_center [db_inst_of_pin [get_pins $from_pin]]]
  set to [inst_center [db_inst_of_pin [get_pins $to_pin]]]
  set here [expr {[distance $from [inst_center $spare]] + [distance [inst_center $spare] $to]}]
  set best ""
  set index 0
  foreach option [dict get $element options] {
    set kind [lindex $option 0]
    if {[dict exists $::spare_pool $kind]} {
      foreach inst [dict get $::spare_pool $kind] {
        if {[dict exists $::taken_spares [$inst getName]]} {
          continue
        }
        set detour [expr {[distance $from [inst_center $inst]] + [distance [inst_center $inst] $to]}]
        if {$detour < $here - $::repair_gain_distance && ($best eq "" || $detour < $best_detour)} {
          set best $inst
          set best_detour $detour
          set best_option $index
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    return ""
  }

  # The nets of the element's pins, read off its present spare
  set nets [dict create]
  foreach {spare_pin source} [lindex [dict get $element options] [dict get $element option] 2] {
    if {$source ni {low high}} {
      dict set nets $source [[$spare findITerm $spare_pin] getNet]
    }
  }
  journal_take $best
  regexp {^(spare_\d+_\d+)_} [$best getName] -> cluster
  foreach {spare_pin source} [lindex [dict get $element options] $best_option 2] {
    if {$source in {low high}} {
      set net [[ord::get_db_block] findNet ${cluster}_$source]
    } else {
      set net [dict get $nets $source]
    }
    if {[[$best findITerm $spare_pin] getNet] ne $net} {
      journal_connect [$best findITerm $spare_pin] $net
    }
  }

  # The old spare goes back to its tie nets with its output open.
  foreach {pin net} [dict get $::spare_ties [$spare getName]] {
    if {[[$spare findITerm $pin] getNet] ne $net} {
      journal_connect [$spare findITerm $pin] $net
    }
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      journal_connect $iterm NULL
    }
  }
  dict unset ::taken_spares [$spare getName]
  lappend ::journal [list take_back $spare]
  journal_element $name spare $best
  journal_element $name option $best_option
  format "%s moved from %s to %s: the path's detour through it from %.0f to %.0f um" $name [$spare getName] \
    [$best getName] [um $here] [um $best_detour]
}

# The spare delay cell goes in front of a hold endpoint whose setup slack can
# take its delay.
proc lever_delay {pin_name} {
  set iterm [db_iterm [get_pins $pin_name]]
  if {[get_property [get_pins $pin_name] slack_max] < $::repair_delay_setup} {
    lappend ::lever_notes [format "delay for %s: its setup slack is under %.2f ns" $pin_name $::repair_delay_setup]
    return ""
  }
  set point [inst_center [$iterm getInst]]
  set spare [free_spare {dlygate4sd3_1} $point $::repair_bound]
  if {$spare eq ""} {
    lappend ::lever_notes "delay for $pin_name: no free spare delay cell within [um $::repair_bound] um"
    return ""
  }
  set net [$iterm getNet]
  journal_take $spare
  journal_connect [$spare findITerm A] $net
  set delayed [journal_new_net [new_net_name]]
  journal_connect [$spare findITerm X] $delayed
  journal_connect $iterm $delayed
  format "delay for %s: %s, %.1f um away" $pin_name [$spare getName] [um [distance [inst_center $spare] $point]]
}

# FANOUT
# The cells' Liberty gives every output at most 8 loads (default_max_fanout),
# and the sign-off's electrical check holds every net to it. A patch gate's
# input can join a net that already has 8 loads.
set ::fanout_limit 8

# The nets with more loads than the limit, tie nets aside: a tie cell's
# output has no fanout limit, and the spare clusters' tie nets hold up to 29
# spare inputs.
proc fanout_targets {} {
  set targets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [sink_count $net] <= $::fanout_limit} {
      continue
    }
    set tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    if {!$tie} {
      lappend targets [$net getName]
    }
  }
  return $targets
}

# A spare buffer near the driver takes the loads with the most setup slack,
# as few as bring the driver to the limit; each must have the split floor.
proc lever_fanout {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend loads [list [expr {$pin eq "" ? -1e9 : [get_property $pin slack_max]}] $iterm]
    }
  }
  set move [expr {[llength $loads] - $::fanout_limit + 1}]
  if {$driver eq "" || $move > $::fanout_limit} {
    lappend ::lever_notes "fanout of $net_name: [llength $loads] loads, driven by no cell or too many for one buffer"
    return ""
  }
  set moved [lrange [lsort -real -decreasing -index 0 $loads] 0 [expr {$move - 1}]]
  if {[lindex $moved end 0] < $::repair_split_floor} {
    set floor_loads [llength [lmap entry $loads {expr {[lindex $entry 0] >= $::repair_split_floor ? 1 : [continue]}}]]
    lappend ::lever_notes [format "fanout of %s: %d of its %d loads have the split floor of %.3f ns, %d needed" \
      $net_name $floor_loads [llength $loads] $::repair_split_floor $move]
    return ""
  }
  set point [inst_center [$driver getInst]]
  set buffer [free_spare {buf_4 buf_2} $point $::repair_bound]
  if {$buffer eq ""} {
    lappend ::lever_notes "fanout of $net_name: no free spare buffer within [um $::repair_bound] um of its driver"
    return ""
  }
  buffer_loads $buffer $net [lmap entry $moved {lindex $entry 1}]
  format "fanout of %s: %d of its %d loads behind %s, %.1f um from the driver" $net_name $move [llength $loads] \
    [$buffer getName] [um [distance [inst_center $buffer] $point]]
}

# The lever is tried, judged as a timing trial with no endpoint, and kept if
# fair. Returns the kept edit, or "".
proc repair_fanout {net_name} {
  estimate_parasitics -global_routing
  set worst_setup [worst_slack -max -corner slow]
  set worst_hold [worst_slack -min -corner fast]
  set command [list lever_fanout $net_name]
  set made [run_lever $command]
  if {$made eq ""} {
    undo_lever
    return ""
  }
  estimate_parasitics -global_routing
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set pins [journal_pins]
  set after [pin_slacks $pins]
  undo_lever
  estimate_parasitics -global_routing
  set before [pin_slacks $pins]
  lassign [trial_fair "" max $worst_setup $worst_hold $setup $hold $before $after] fair worse
  note [format "  trial %-60s worst setup %.3f, worst hold %.3f%s" $made $setup $hold \
    [expr {$fair ? "" : ($worse ne "" ? ", refused for $worse" : ", refused")}]]
  if {!$fair} {
    return ""
  }
  set made [run_lever $command]
  journal_keep
  return $made
}

proc element_of {inst_name} {
  dict for {name element} $::elements {
    if {[[dict get $element spare] getName] eq $inst_name} {
      return $name
    }
  }
  return ""
}

# CANDIDATES OF A SETUP PATH
# Every stage of the worst path to the endpoint, the slowest first.
proc setup_candidates {endpoint} {
  set ends [find_timing_paths -to [timing_object $endpoint] -path_delay max -corner slow]
  set points [get_property [lindex $ends 0] points]
  set stages {}
  set input_arrival ""
  set input_pin ""
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set arrival [get_property [lindex $points $index] arrival]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      set input_arrival $arrival
      set input_pin [get_full_name $pin]
      continue
    }
    set load [get_property [lindex $points [expr {$index + 1}]] pin]
    set load_arrival [get_property [lindex $points [expr {$index + 1}]] arrival]
    if {$input_arrival eq "" || [get_property $load is_port]} {
      continue
    }
    lappend stages [list [expr {$load_arrival - $input_arrival}] [get_full_name $pin] [get_full_name $load] $input_pin]
  }
  set candidates {}
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    lassign $stage delay driver load input
    set inst [db_inst_of_pin [get_pins $driver]]
    if {$inst eq "NULL"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects [get_pins $driver]]]
    set master [[$inst getMaster] getName]
    set name [element_of [$inst getName]]
    if {$name ne ""} {
      if {![dict get $::elements $name flop]} {
        lappend candidates [list $delay [list lever_rechoose $name $input $load]]
      }
    }
    if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
      lappend candidates [list $delay [list lever_stronger [$inst getName]]]
    }
    lappend candidates [list $delay [list lever_split $net $load $::repair_split_floor]]
    lappend candidates [list $delay [list lever_cut $net $load]]
  }
  return $candidates
}

# TRIALS
# Fair: the block's worst setup and hold, and every pin on the edit's nets at
# either corner, stay at or above their slack without the edit or the
# targets. The endpoint under repair ("" for none) is judged only on the other
# check than the one repaired. Returns whether it is fair and the first pin
# that it makes worse.
proc trial_fair {endpoint delay worst_setup worst_hold setup hold before after} {
  set fair [expr {$setup >= min($worst_setup, $::eco_setup_target) - 0.001 \
    && $hold >= min($worst_hold, $::hold_margin) - 0.001}]
  dict for {name slacks} $after {
    if {![dict exists $before $name]} {
      continue
    }
    lassign $slacks setup_after hold_after
    lassign [dict get $before $name] setup_before hold_before
    set setup_worse [expr {$setup_after < min($setup_before, $::eco_setup_target) - 0.001}]
    set hold_worse [expr {$hold_after < min($hold_before, $::hold_margin) - 0.001}]
    if {$name eq $endpoint} {
      set setup_worse [expr {$delay eq "min" && $setup_worse}]
      set hold_worse [expr {$delay eq "max" && $hold_worse}]
    }
    if {$setup_worse || $hold_worse} {
      return [list 0 $name]
    }
  }
  list $fair ""
}

proc estimate_state {endpoint delay} {
  estimate_parasitics -global_routing
  list [pin_slack $endpoint $delay [expr {$delay eq "max" ? "slow" : "fast"}]] \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}

proc run_lever {command} {
  global_route -start_incremental
  set ::journal {}
  set made [{*}$command]
  global_route -end_incremental
  return $made
}

proc undo_lever {} {
  global_route -start_incremental
  journal_undo
  global_route -end_incremental
}

# Each candidate of the endpoint is tried and taken back; the one that gains
# most, without making the worst setup or hold slack worse, is made again and
# kept. Returns the kept edit, or "".
proc repair_endpoint {endpoint delay candidates} {
  lassign [estimate_state $endpoint $delay] start worst_setup worst_hold
  if {$start eq ""} {
    return ""
  }
  set best ""
  set best_gain $::repair_min_gain
  set tried 0
  foreach candidate $candidates {
    if {$tried >= $::repair_trials} {
      break
    }
    set command [lindex $candidate 1]
    set made [run_lever $command]
    if {$made eq ""} {
      undo_lever
      continue
    }
    incr tried
    lassign [estimate_state $endpoint $delay] slack setup hold
    set pins [journal_pins]
    set after [pin_slacks $pins]
    set gain [expr {$slack - $start}]
    undo_lever
    estimate_parasitics -global_routing
    set before [pin_slacks $pins]

    lassign [trial_fair $endpoint $delay $worst_setup $worst_hold $setup $hold $before $after] fair worse
    note [format "  trial %-60s gain %+.3f ns (estimate), worst setup %.3f, worst hold %.3f%s" $made $gain $setup \
      $hold [expr {$fair ? "" : ($worse ne "" ? ", refused for $worse" : ", refused")}]]
    if {$fair && $gain > $best_gain} {
      set best $command
      set best_gain $gain
    }
  }
  if {$best eq ""} {
    return ""
  }
  set made [run_lever $best]
  journal_keep
  return [format "%s, %+.3f ns (estimate)" $made $best_gain]
}
