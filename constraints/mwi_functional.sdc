# CLOCKS
create_clock -name clk -period $compute_period [get_ports clk]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk fab_clk}]

# MODE
# Scan shift is off in the functional mode, so the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers are in use in the functional mode, not bypassed.
set_case_analysis 0 [get_ports test_mode]

# VARIATION AND DESIGN RULES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 16 [current_design]

# PORT DRIVERS AND LOADS
# The timing views leave the inputs without a driving cell: the design that
# places the block drives them, and a driver here would be counted into every
# arc of the views, clock port included.
if {$port_drivers} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports pt_out_*]

source /opt/signoff/sdc.tcl

# FABRIC CLOCK
set fabric [at_mean_arrival fab_clk]

# grid stream
set grid_inputs [get_ports {grid_tdata* grid_tvalid grid_tlast grid_tuser*}]
set_input_delay {*}$fabric -max 4.5 $grid_inputs
set_input_delay {*}$fabric -min 0.0 $grid_inputs
set_output_delay {*}$fabric -max 4.5 [get_ports grid_tready]
set_output_delay {*}$fabric -min 0.0 [get_ports grid_tready]

# fabric scan chains
set fabric_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set fabric_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$fabric -max 5.0 $fabric_scan_in
set_input_delay {*}$fabric -min 0.0 $fabric_scan_in
set_output_delay {*}$fabric -max 5.0 $fabric_scan_out
set_output_delay {*}$fabric -min 0.0 $fabric_scan_out

# COMPUTE CLOCK
set compute [at_mean_arrival clk]

# coordinate stream
set_output_delay {*}$compute -max 2.5 [get_ports {coord_tdata* coord_tvalid coord_tlast coord_tuser*}]
set_output_delay {*}$compute -min 0.0 [get_ports {coord_tdata* coord_tvalid coord_tlast coord_tuser*}]
set_input_delay {*}$compute -max 2.5 [get_ports coord_tready]
set_input_delay {*}$compute -min 0.0 [get_ports coord_tready]

# tile bounding box
set_output_delay {*}$compute -max 2.2 [get_ports {bbox_data* bbox_valid}]
set_output_delay {*}$compute -min 0.0 [get_ports {bbox_data* bbox_valid}]
set_input_delay {*}$compute -max 2.2 [get_ports bbox_ready]
set_input_delay {*}$compute -min 0.0 [get_ports bbox_ready]

# pass-through bus
set_input_delay {*}$compute -max 3.1 [get_ports pt_in_*]
set_input_delay {*}$compute -min 0.0 [get_ports pt_in_*]
set_output_delay {*}$compute -max 3.1 [get_ports pt_out_*]
set_output_delay {*}$compute -min 0.0 [get_ports pt_out_*]

# error flags and test ports, at half the period
set half_period [expr {$compute_period / 2.0}]
set_output_delay {*}$compute -max $half_period [get_ports err_flags*]
set_output_delay {*}$compute -min 0.0 [get_ports err_flags*]

# compute scan chains and test controls
set compute_scan_in {}
set compute_scan_out {}
for {set chain 3} {$chain < 20} {incr chain} {
  lappend compute_scan_in [get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out [get_ports "scan_out\[$chain\]"]
}
set test_inputs [concat $compute_scan_in [get_ports {scan_en test_mode}]]
set_input_delay {*}$compute -max $half_period $test_inputs
set_input_delay {*}$compute -min 0.0 $test_inputs
set_output_delay {*}$compute -max $half_period $compute_scan_out
set_output_delay {*}$compute -min 0.0 $compute_scan_out

source [file join [file dirname [info script]] mwi_crossings.sdc]
