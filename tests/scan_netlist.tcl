set_thread_count 4
read_db $::env(CHECK_DB)
write_verilog $::env(CHECK_NETLIST)

set block [ord::get_db_block]

# CLOCK OF EACH FLIP-FLOP
# Followed from the clock pin back through clock gates, buffers and inverters to a port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SPARE FLIP-FLOPS
# A spare (spare_C_R_KIND_N) has its clock pin on its cluster's tie-low net,
# driven by a tie cell, and belongs to no chain until an ECO uses it. It is
# counted apart; one whose clock pin is not tied counts as on no clock port.
proc is_tied_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"}]
    }
  }
  return 0
}

# SPARE FLIP-FLOPS USED BY AN ECO
# The ECO stitches each spare flip-flop that it uses into a chain of its
# clock, so these count with their clock's flip-flops, which the chains must
# hold. Each one that the ECO names must be a spare whose scan enable is no
# longer tied low.
set eco_flops [expr {[info exists ::env(CHECK_ECO_FLOPS)] ? $::env(CHECK_ECO_FLOPS) : ""}]
proc is_eco_spare {inst eco_flops} {
  if {[lsearch -exact $eco_flops [$inst getName]] < 0 || ![string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"}]
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}

# COUNT
set counts [dict create]
set plain 0
set spares 0
set used_spares 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbp|dl[hl]|sdfbbp)} $master]} {
    incr plain
  }
  if {![regexp {^sg13g2_sdfrbp} $master]} {
    continue
  }
  if {[is_tied_spare $inst]} {
    incr spares
    continue
  }
  if {[is_eco_spare $inst $eco_flops]} {
    incr used_spares
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    set port unknown
  }
  dict incr counts $port
}

set out [open $::env(CHECK_FLOPS) w]
foreach port {fab_clk clk unknown} {
  set count [expr {[dict exists $counts $port] ? [dict get $counts $port] : 0}]
  puts $out "+${port}_flops=$count"
  puts "scan flip-flops on $port: $count"
}
puts $out "+plain_flops=$plain"
puts "sequential cells without scan: $plain"
puts "spare scan flip-flops with the clock pin tied low, outside the chains: $spares"
puts "spare scan flip-flops used by the ECO, on the scan enable and counted with their clock: $used_spares of [llength $eco_flops]"
if {$used_spares != [llength $eco_flops]} {
  error "scan_netlist: a flip-flop that the ECO names is not a spare on the scan enable: $eco_flops"
}
close $out
