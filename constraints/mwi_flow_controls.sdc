# TEST CONTROLS
# The flow leaves scan_en and test_mode free, so that repair also sees the shift
# paths (scan output to scan input) and the paths from the two ports, which the
# functional constraints hold still by case analysis. Each mode is signed off
# with its own constraints.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls

# The fabric clock's registers take the two controls as well, so they get an
# input delay against that clock too, at half its period as the fabric scan inputs.
set_input_delay {*}$fabric -max 5.0 -add_delay $test_controls
set_input_delay {*}$fabric -min 0.0 -add_delay $test_controls

# The controls change only in test, where one source runs both clocks at one
# rate and the shift constraints time their setup: a launch against one clock
# and a capture by the other has no setup relation at the functional rates. The
# hold check of such a pair stays, because it falls on the common edge as in shift.
set_false_path -setup -from [get_clocks clk] -through $test_controls -to [get_clocks fab_clk]
set_false_path -setup -from [get_clocks fab_clk] -through $test_controls -to [get_clocks clk]

# The controls switch only at the shift rate of 40 ns, so their setup is timed
# over three compute or two fabric periods: less the input delay, that leaves
# them about 15 ns, within the 20 ns that the shift constraints give them. Timed
# in one period, they took thousands of repair buffers for a speed that no mode
# asks. Their hold stays at the launch edge.
set_multicycle_path -setup 3 -from [get_clocks clk] -through $test_controls -to [get_clocks clk]
set_multicycle_path -hold 2 -from [get_clocks clk] -through $test_controls -to [get_clocks clk]
set_multicycle_path -setup 2 -from [get_clocks fab_clk] -through $test_controls -to [get_clocks fab_clk]
set_multicycle_path -hold 1 -from [get_clocks fab_clk] -through $test_controls -to [get_clocks fab_clk]
