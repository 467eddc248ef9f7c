set build_dir $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# LAYOUT
# From the DEF, since this session cannot read the checkpoint.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The SRAM masters of the design description, as the Makefile exports them.
if {![info exists ::env(FLOW_SRAM_MASTERS)] || [llength $::env(FLOW_SRAM_MASTERS)] == 0} {
  error "FLOW_SRAM_MASTERS names no SRAM master; the Makefile takes them from the design description"
}
foreach master $::env(FLOW_SRAM_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/5_finish.def

# PARASITICS
# The nominal resistance and capacitance of the finished layout, from the
# kit's extraction rules, which hold one model. Each corner's view scales the
# capacitance from this file.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/5_finish.nominal.spef
