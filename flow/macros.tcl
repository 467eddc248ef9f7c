# SRAM GROUPS
# The SRAMs by the wrapper that holds them, in the floorplan's terms: B0 to B4
# are the grid-row banks of the bank control (u_bank_ctl.g_bank[i]), P0 and P1
# the ping-pong halves of the window (u_window.g_half[i]). A wrapper holds one
# macro (u_macro), or two side by side at one address: the derivative's 512 x 48
# halves are a 512x32 (u_macro_low, bits 31:0) and a 512x16 (u_macro_high, bits
# 47:32).
#
# Settings of the outline that the released outlines leave at these values:
# - macro_rows: each row of macros by group from west to east, the north row
#   unflipped and the south row mirrored (MX), so that every pin edge, which is
#   the macro's bottom edge, faces the standard-cell band.
# - macro_stacks: pairs of groups that lie one over the other, with the same
#   west and east edges.
# - group_macro_order: the macros of a group from west to east, by their names
#   in the wrapper; a half's 512x32 lies west of its 512x16.
# - group_gap_sites: the gap between the macros of one group, in sites.
if {![info exists macro_rows]} {
  set macro_rows {north {B0 B1 P0 B2} south {B3 B4 P1}}
}
if {![info exists macro_stacks]} {
  set macro_stacks {{P0 P1}}
}
if {![info exists group_macro_order]} {
  set group_macro_order {u_macro u_macro_low u_macro_high}
}
if {![info exists group_gap_sites]} {
  set group_gap_sites 84
}

# Instance name with dots for the hierarchy and no escapes
proc sram_plain_name {name} {
  string map {/ . \\ {}} $name
}

# The wrapper of a macro: its instance name without the macro's own name
proc sram_wrapper {inst} {
  sram_plain_name [regsub {[./]u_macro[^./]*$} [$inst getName] {}]
}

# The macro's own name in its wrapper
proc sram_leaf {inst} {
  lindex [split [sram_plain_name [$inst getName]] .] end
}

proc sram_group_name {wrapper} {
  if {[regexp {^u_bank_ctl\.g_bank\[([0-9]+)\]\.} $wrapper -> index]} {
    return B$index
  }
  if {[regexp {^u_window\.g_half\[([0-9]+)\]\.} $wrapper -> index]} {
    return P$index
  }
  error "macros: the SRAM wrapper $wrapper is neither a bank nor a ping-pong half"
}

# Group name -> macro instances from west to east, groups in dictionary order
# (B0 .. B4, P0, P1)
proc sram_groups {block} {
  global group_macro_order
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set leaf [sram_leaf $inst]
    set rank [lsearch -exact $group_macro_order $leaf]
    if {$rank < 0} {
      error "macros: [$inst getName] is no macro of group_macro_order ($group_macro_order)"
    }
    dict lappend found [sram_group_name [sram_wrapper $inst]] [list $rank $inst]
  }
  set groups [dict create]
  foreach group [lsort -dictionary [dict keys $found]] {
    dict set groups $group [lmap entry [lsort -integer -index 0 [dict get $found $group]] {lindex $entry 1}]
  }
  return $groups
}

# Every group of the design in one row of macro_rows, and no other group
proc check_macro_rows {groups} {
  global macro_rows
  set listed [concat {*}[dict values $macro_rows]]
  if {[lsort $listed] ne [lsort [dict keys $groups]]} {
    error "macros: macro_rows lists [lsort $listed], the design has the SRAM groups [lsort [dict keys $groups]]"
  }
}

# The orientation of a row's macros: the north row unflipped, the south row mirrored
proc row_orientation {edge} {
  dict get {north R0 south MX} $edge
}
