set phase $::env(COMPARE_PHASE)
set_thread_count $::env(COMPARE_THREADS)

# DESIGN
foreach lef $::env(COMPARE_LEF) {
  read_lef $lef
}
foreach liberty $::env(COMPARE_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(COMPARE_NETLIST)
link_design $::env(COMPARE_TOP)
read_spef $::env(COMPARE_SPEF)

# CONSTRAINTS
# The sign-off wrote its constraints with capacitance in fF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set out [open $::env(COMPARE_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}
proc name {object} {
  expr {$object eq "NULL" ? "none" : [get_full_name $object]}
}
proc port_vertex {port} {
  lindex [[sta::get_port_pin_error pin [get_full_name $port]] vertices] 0
}

set inputs [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]]
set outputs [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
foreach port $inputs {
  emit port $port input
}
foreach port $outputs {
  emit port $port output
}

# SIGN-OFF SESSION
# The sign-off's own constraints, port drivers included: the worst slacks
# show that this session times the block as the sign-off did, and the slew
# at each input is what the required driver gives there.
if {$phase eq "slews"} {
  emit worst max [ns [sta::worst_slack_cmd max]]
  emit worst min [ns [sta::worst_slack_cmd min]]
  foreach port $inputs {
    set vertex [port_vertex [get_ports $port]]
    set slews {}
    foreach edge {rise fall} {
      foreach side {max min} {
        lappend slews [ns [$vertex slew $edge $side]]
      }
    }
    emit slew $port {*}$slews
  }
  close $out
  exit
}

# INPUT ARCS
# Setup (or recovery) and hold (or removal) of each input edge against the
# capture clock, counted from the clock port: data arrival plus the check's
# margin less the capture clock's arrival at the register. Uncertainty is
# left out, as in the views. A path bounded by set_max_delay keeps its
# register's clock arrival too, as the views count it; one that ends on no
# register has no clock and no arc.
foreach port $inputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      set worst {}
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check] && ![$end is_path_delay]} continue
        set clock [name [$end target_clk]]
        set launch [name [get_property $end startpoint_clock]]
        if {$clock eq "none"} {
          emit unclocked $port $side $edge [name [$end pin]]
          continue
        }
        if {$launch ne "none" && $launch ne $clock} {
          emit cross $port $launch $clock
          continue
        }
        set arrival [ns [$end data_arrival_time]]
        set margin [ns [$end margin]]
        set capture [ns [$end target_clk_delay]]
        set arc [expr {$side eq "max" ? $arrival + $margin - $capture : $capture + $margin - $arrival}]
        if {![dict exists $worst $clock] || $arc > [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $arc [name [$end pin]] [$end check_role]]
        }
      }
      dict for {clock found} $worst {
        lassign $found arc pin role
        emit input $port $clock [expr {$side eq "max" ? "setup" : "hold"}] $edge [format %.6f $arc] $pin $role
      }
    }
  }
}

# OUTPUT ARCS
# Clock to output from the clock port, latest and earliest, for each edge
# at the port; paths launched by another clock than the port's are listed.
foreach port $outputs {
  foreach edge {rise fall} {
    foreach side {max min} {
      set found {}
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
        -group_path_count 100 -endpoint_path_count 100]
      foreach end $ends {
        set clock [name [get_property $end startpoint_clock]]
        set target [name [$end target_clk]]
        if {$clock ne $target} {
          emit cross $port $clock $target
          continue
        }
        set arrival [ns [$end data_arrival_time]]
        if {![dict exists $found $clock]
            || ($side eq "max" ? $arrival > [lindex [dict get $found $clock] 0] : $arrival < [lindex [dict get $found $clock] 0])} {
          dict set found $clock [list $arrival [name [get_property $end startpoint]]]
        }
      }
      dict for {clock value} $found {
        emit output $port $clock $side $edge {*}$value
      }
    }
  }
}

# CLOCK TREES
# Least early and most late arrival at the clock pins of the registers and
# SRAMs, for each edge of the clock port.
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set fall_time [expr {[get_property $clock period] / 2.0}]
  set pins [all_registers -clock $clock_name -clock_pins]
  foreach edge {rise fall} {
    set offset [expr {$edge eq "rise" ? 0.0 : $fall_time}]
    set late {}
    set early {}
    foreach pin $pins {
      set value [get_property $pin arrival_max_$edge]
      if {[string is double -strict $value]} {
        lappend late [list [expr {$value - $offset}] [get_full_name $pin]]
      }
      set value [get_property $pin arrival_min_$edge]
      if {[string is double -strict $value]} {
        lappend early [list [expr {$value - $offset}] [get_full_name $pin]]
      }
    }
    if {[llength $late]} {
      emit tree $clock_name max $edge {*}[lindex [lsort -real -index 0 $late] end]
      emit tree $clock_name min $edge {*}[lindex [lsort -real -index 0 $early] 0]
    }
  }
}
close $out
