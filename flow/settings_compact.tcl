# OUTLINE
# The compact derivative of the 160 MHz grade: a 2:1 die of at most 90% of the
# frozen outline's 3,581,451 um2. 332 rows of 5246 sites, with the same margins
# around the core, give 2537.28 x 1270.08 um (3,222,549 um2, aspect 1.998).
set outline compact
set core_rows 332
set core_sites 5246
set utilization_limit 0.70

# PINS
set pin_order_file pin_order_compact.txt

# CELL TIMING
# The layout stages time the cells with the platform's copy of the cell
# Liberty, revision 0.1.3, which sign-off reads. On release 1.1's outline this
# freed 15,470 um2 of cells and 18 of 52 overflowing global-route edges (run
# lever-liberty). In the compact outline it freed 8,885 um2 and 10 of 47
# edges, and the flow's routed setup slack came within 0.04 ns of sign-off's
# (compact-2 against compact-1).
set cell_liberty signoff

# GLOBAL PLACEMENT
# As in the released outline: the free rows are about 64% used at placement.
set placement_density 0.66

# REPAIR ON EXTRACTED WIRES
# The released outline's margin. It cost no cell area there (run lever-margin
# gave release 1.1's layout bit for bit), and with the Liberty that sign-off
# reads it covers the rest of the gap between the flow's extraction and
# sign-off's.
set routed_setup_margin 0.15

# HOLD MARGIN
# With the Liberty that sign-off reads, sign-off read fast-corner hold on
# average 0.016 ns below the flow, and at worst 0.052 ns below it where it
# read under 0.3 ns (layout compact-2 against run signoff-compact-2,
# scripts/hold_correlation.py), past the released margin of 0.05 ns. A margin
# of 0.07 ns covers that with 0.018 ns to spare; on compact-5 it cost 394 um2
# of cells and gave +0.075 ns of hold at sign-off against +0.061 ns.
set hold_margin 0.07

# SPARE CELLS
# The released outline's mix: 16 cells, 221.4 um2 a cluster.
# The same two rules, on a core of 2518 x 1255 um, which takes
# ceil(2518 / p) x ceil(1255 / p) points. At 150 um that is 17 x 9 = 153
# points and about 127 clusters, 2.0% of the placed cells, with 99% of the
# sites within about 107 um of a cluster; at 140 um, 162 points and about
# 135 clusters (2.1%).
set spare_pitch 150
set spare_mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1
  sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1}
# As in the released outline: a square grid, and no cluster in the box
# between the quartiles of the placed kernel registers.
set spare_stagger 0
set spare_kernel_share 0.25
