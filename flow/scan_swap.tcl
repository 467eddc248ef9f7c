# SCAN SWAP
# Every flip-flop becomes its scan twin (sg13g2_dfrbp* to sg13g2_sdfrbp*). The twin has
# two more pins, so each instance is made anew under its own name and takes over the
# nets of the old one. SCD and SCE hold a tie-low net until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set tie_master [$db findMaster sg13g2_tielo]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
[$tie findITerm L_LO] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_dfrbp} $old_master]} {
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_dfrbp} $old_master sg13g2_sdfrbp]]
  if {$twin eq "NULL"} {
    error "scan swap: $old_master has no scan twin"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  [$scan_flop findITerm SCD] connect $tie_net
  [$scan_flop findITerm SCE] connect $tie_net
  incr swapped
}

# Latches and the set-reset flip-flop have no twin here, and the RTL holds none.
set plain_left {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(dfrbp|dl[hl]|sdfbbp)} [[$inst getMaster] getName]]} {
    lappend plain_left [$inst getName]
  }
}
if {[llength $plain_left]} {
  error "scan swap: [llength $plain_left] sequential cells without a scan twin, such as [lindex $plain_left 0]"
}
puts "SCAN swapped $swapped flip-flops to scan twins"
