# CROSSINGS
# Each crossing between clk and fab_clk is bounded to one compute period from
# launch to capture, with the clock trees left out, and has no hold check,
# because the two clocks have no fixed phase. A synchroniser is found by the
# name of its first stage, and the bound covers what the other clock launches
# into it. The patterns match a level separator of / while synthesis keeps the
# hierarchy and of . in the flat netlist.
set crossing_bound $compute_period

# The bound covers the synchroniser's data input alone: scan_en and the scan
# data reach the same flip-flops from the clocks' own ports and chains, and
# are timed as such in the shift mode.
proc synchroniser_inputs {pattern} {
  return [get_pins -of_objects [get_cells -regexp $pattern] -filter "lib_pin_name == D"]
}

# write pointer into the compute side
set write_pointer_sync [synchroniser_inputs {u_rx[./]u_write_pointer_sync[./]stage1.*}]
# Gray-coded pointer into a 2-flop synchroniser: one bit changes per step, so only the skew between bits matters.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $write_pointer_sync
# Gray-coded pointer into a 2-flop synchroniser: the clocks have no phase for a hold check.
set_false_path -hold -from [get_clocks fab_clk] -to $write_pointer_sync

# read pointer into the fabric side
set read_pointer_sync [synchroniser_inputs {u_rx[./]u_read_pointer_sync[./]stage1.*}]
# Gray-coded pointer into a 2-flop synchroniser: one bit changes per step, so only the skew between bits matters.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $read_pointer_sync
# Gray-coded pointer into a 2-flop synchroniser: the clocks have no phase for a hold check.
set_false_path -hold -from [get_clocks clk] -to $read_pointer_sync

# FIFO words, read on the compute clock
set fifo_words [get_cells -regexp {u_rx[./]g_word[^.]*[.]word.*}]
# A word is read only after the synchronised write pointer shows it written, two
# compute edges after its last change; the bound keeps the read within one period.
set_max_delay $crossing_bound -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
# A word holds still while it is read, so there is no hold relation between the clocks.
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# flush level of the compute side into the fabric side
set flush_sync [synchroniser_inputs {u_rx[./]u_held_sync[./]stage1.*}]
# Level into a 2-flop synchroniser: it changes at most once in several fabric cycles.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $flush_sync
# Level into a 2-flop synchroniser: the clocks have no phase for a hold check.
set_false_path -hold -from [get_clocks clk] -to $flush_sync

# fabric side out of reset, into the compute side
set fabric_open_sync [synchroniser_inputs {u_rx[./]u_fab_live_sync[./]stage1.*}]
# Level into a 2-flop synchroniser: it changes only when the fabric side enters or leaves reset.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to $fabric_open_sync
# Level into a 2-flop synchroniser: the clocks have no phase for a hold check.
set_false_path -hold -from [get_clocks fab_clk] -to $fabric_open_sync

# ASYNCHRONOUS RESETS
set raw_resets [get_ports {rst_n fab_rst_n}]
# The raw resets are asserted asynchronously and released through the reset
# synchronisers; the bound keeps their spread within one compute period.
set_max_delay $crossing_bound -ignore_clock_latency -from $raw_resets
# The raw resets have no clock, so they have no hold relation to check.
set_false_path -hold -from $raw_resets
