-DFUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
tb/models/sg13g2_slgcp_1.sv
rtl/mwi_frame_pkg.sv
rtl/mwi_sync.sv
rtl/mwi_reset_sync.sv
rtl/mwi_clock_gate.sv
rtl/mwi_sram_256x32.sv
rtl/mwi_sram_256x48.sv
rtl/mwi_rx.sv
rtl/mwi_parser.sv
rtl/mwi_config.sv
rtl/mwi_bank_ctl.sv
rtl/mwi_vertical.sv
rtl/mwi_window.sv
rtl/mwi_mul.sv
rtl/mwi_lane.sv
rtl/mwi_beat_delay.sv
rtl/mwi_outbuf.sv
rtl/mwi_bbox.sv
rtl/mwi_passthru.sv
rtl/mwi.sv
tb/mwi_tb.sv
