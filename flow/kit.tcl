set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set pingpong_master RM_IHPSG13_1P_256x48_c2_bm_bist

set_thread_count $::env(FLOW_THREADS)
source $flow_dir/../tools/pnr_hooks.tcl

# SETTINGS
# The outline's settings, with any overrides, as the Makefile copied them into
# the layout's folder.
source $::env(FLOW_SETTINGS)

# TECHNOLOGY AND CELLS
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$bank_master.lef
read_lef $kit/sg13g2_sram/lef/$pingpong_master.lef

# TIMING CORNERS
# Setup is judged at the slow corner and hold at the fast one; repair works on both at once.
# The cells are timed with the kit's Liberty or with the platform's copy, which
# sign-off reads.
set cell_liberty_dir [dict get [dict create kit $kit/sg13g2_stdcell/lib signoff $platform/lib] $cell_liberty]
define_corners slow fast
read_liberty -corner slow $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${bank_master}_slow_1p08V_125C.lib
read_liberty -corner slow $kit/sg13g2_sram/lib/${pingpong_master}_slow_1p08V_125C.lib
read_liberty -corner fast $cell_liberty_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${bank_master}_fast_1p32V_m55C.lib
read_liberty -corner fast $kit/sg13g2_sram/lib/${pingpong_master}_fast_1p32V_m55C.lib
