set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)

# SRAMS
# The SRAM masters of the design description, in its order, as the Makefile
# exports them (FLOW_SRAM_MASTERS).
if {![info exists ::env(FLOW_SRAM_MASTERS)] || [llength $::env(FLOW_SRAM_MASTERS)] == 0} {
  error "kit: FLOW_SRAM_MASTERS names no SRAM master; the Makefile takes them from the design description"
}
set sram_masters $::env(FLOW_SRAM_MASTERS)

set_thread_count $::env(FLOW_THREADS)
source $flow_dir/../tools/pnr_hooks.tcl

# SETTINGS
# The outline's settings, with any overrides, as the Makefile copied them into
# the layout's folder.
source $::env(FLOW_SETTINGS)

# TECHNOLOGY AND CELLS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}

# TIMING CORNERS
# Setup is judged at the slow corner and hold at the fast one; repair works on both at once.
# The cells are timed with the kit's Liberty or with the platform's copy, which
# sign-off reads.
set cell_liberty_dir [dict get [dict create kit $kit/sg13g2_stdcell/lib signoff $platform/lib] $cell_liberty]
define_corners slow fast
read_liberty -corner slow $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_liberty -corner fast $cell_liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $sram_masters {
  read_liberty -corner fast $kit/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
unset master
