# Geranium-MWI partition `mwi`, 2048-wide derivative: the specification's limits.
# The derivative takes frames up to 2048 x 1536 with 512-word memories; every other limit is the 160 MHz grade's
# (Geranium-MWI requirements, sections Function, Clocks and modes, Targets and Floorplan).
# Paths, macros, modes' SDC files and pending rows follow the implementation and stay out of this file.

kind = "block"
kit = "ihp-sg13g2"
# A ceiling, twice the estimate of 110,000 cells: the requirements' 109,000 and the two more tiles of the box unit.
cells = 220000

[limits]
# Targets: static IR drop 3% per rail.
ir_drop_pct = 3

[timing]
# Targets: maximum fanout 16 on datapath nets.
max_fanout = 16
# Longest bound on a crossing or an asynchronous input: one compute period.
max_delay_ns = 6.25

[routing]
# Floorplan: signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Every entry names its mode: the first entry that matches binds.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Ports in the functional mode. Budgets count from the mean clock arrival at the registers.
[[timing.port]]
name = ["grid_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["coord_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["bbox_*"]
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["pt_in_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["pt_out_*"]
modes = ["func"]
output_ns = [0.0, 3.1]
load_ff = 20

# Every other port in the functional mode (status, test ports, clocks' and resets' drivers).
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: every port, at the 40 ns test clock.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput: 4 coordinate pairs per cycle sustained within a frame, output ready held high.
# The bench's workload prints 'FIGURE pairs_per_kcycle N' (1000 x pairs / cycles, first to last beat of a frame).
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 3990

# Floorplan: a 2:1 rectangle, long side east-west.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# Function: five 512x32 grid-row banks, and the 512 x 48-bit ping-pong pair with each half a 512x32 and a
# 512x16, single-port SRAMs as placed: seven 512x32 and two 512x16 (648,658 um2).
[[goal]]
figure = "macro_area_um2"
min = 648500
max = 648800

# Frozen outline: 2850.24 x 1425.06 um (4,061,763 um2) at the derivative's RTL freeze, set from its placed area at
# 62% utilization; it never grows.
[[goal]]
figure = "die_area_um2"
max = 4061770
