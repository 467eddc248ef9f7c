set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build_dir $::env(FLOW_BUILD)
set stage [expr {[info exists ::env(FLOW_PICTURE_STAGE)] ? $::env(FLOW_PICTURE_STAGE) : "2_place"}]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
# The SRAM masters of the design description, as the Makefile exports them.
if {![info exists ::env(FLOW_SRAM_MASTERS)] || [llength $::env(FLOW_SRAM_MASTERS)] == 0} {
  error "FLOW_SRAM_MASTERS names no SRAM master; the Makefile takes them from the design description"
}
foreach master $::env(FLOW_SRAM_MASTERS) {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $build_dir/$stage.def
set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 1.0}]
set picture [expr {[info exists ::env(FLOW_PICTURE_OUT)] ? $::env(FLOW_PICTURE_OUT) : "$build_dir/$stage.png"}]

# VIEW
# Cells, macros, pins and the Metal5 and TopMetal1 grid. Metal1 and Metal4 are left
# out, since the rails and the SRAM supply pins would cover the cells.
save_image -resolution $resolution \
  -display_option {Layers/Metal1 false} \
  -display_option {Layers/Metal4 false} \
  $picture
