# CLOCKS
# Scan shift runs both clocks at 25 MHz.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fab_clk}]

# MODE
# Test mode bypasses the reset synchronisers. scan_en is left free, so that both the
# shift paths and the capture paths at the test clock are timed.
set_case_analysis 1 [get_ports test_mode]

# VARIATION AND DESIGN RULES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 16 [current_design]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports pt_out_*]

source /opt/signoff/sdc.tcl

# FABRIC CLOCK
set fabric [at_mean_arrival fab_clk]

# grid stream
set grid_inputs [get_ports {grid_tdata* grid_tvalid grid_tlast grid_tuser*}]
set_input_delay {*}$fabric -max 20.0 $grid_inputs
set_input_delay {*}$fabric -min 0.0 $grid_inputs
set_output_delay {*}$fabric -max 20.0 [get_ports grid_tready]
set_output_delay {*}$fabric -min 0.0 [get_ports grid_tready]

# fabric scan chains and shift enable
set fabric_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set fabric_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$fabric -max 20.0 [concat $fabric_scan_in [get_ports scan_en]]
set_input_delay {*}$fabric -min 0.0 [concat $fabric_scan_in [get_ports scan_en]]
set_output_delay {*}$fabric -max 20.0 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

# COMPUTE CLOCK
set compute [at_mean_arrival clk]

# coordinate stream, bounding box, pass-through bus and error flags
set compute_inputs [get_ports {coord_tready bbox_ready pt_in_*}]
set compute_outputs [get_ports {coord_tdata* coord_tvalid coord_tlast coord_tuser* bbox_data* bbox_valid pt_out_* err_flags*}]
set_input_delay {*}$compute -max 20.0 $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set_output_delay {*}$compute -max 20.0 $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

# compute scan chains and test controls
set compute_scan_in {}
set compute_scan_out {}
for {set chain 3} {$chain < 20} {incr chain} {
  lappend compute_scan_in [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$compute -max 20.0 [concat $compute_scan_in [get_ports test_mode]]
set_input_delay {*}$compute -min 0.0 [concat $compute_scan_in [get_ports test_mode]]
# scan_en reaches the registers of both clocks.
set_input_delay {*}$compute -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$compute -min 0.0 -add_delay [get_ports scan_en]
set_output_delay {*}$compute -max 20.0 $compute_scan_out
set_output_delay {*}$compute -min 0.0 $compute_scan_out

source [file join [file dirname [info script]] mwi_crossings.sdc]
