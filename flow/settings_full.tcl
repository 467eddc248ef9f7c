# OUTLINE
# Frozen at RTL freeze and never grown. The core holds the placed area of run
# place-2 at 62%: 1,788,588 um2 of standard cells after placement and repair,
# with scan flip-flops and clock gates and without fill, and 389,142 um2 of
# SRAMs, so 3,512,468 um2 or more. Placement may add repair cells, but not more
# than two points.
set outline full
set core_rows 350
set core_sites 5536
set utilization_limit 0.64

# PINS
set pin_order_file pin_order.txt

# CELL TIMING
# The layout stages time the cells with the platform's copy of the cell
# Liberty, revision 0.1.3, which sign-off reads, as the compact derivative's
# do. With the kit's revision 0.1.4 the flow repaired paths that sign-off
# passes: on release 1.1's outline the Liberty that sign-off reads freed
# 15,470 um2 of cells and 18 of 52 crowded global-route edges (run
# lever-liberty).
set cell_liberty signoff

# GLOBAL PLACEMENT
# A target density a little above the cells' share of the free rows keeps related
# logic close: at 0.60 the cells spread evenly, but worst setup slack fell by 0.2 ns.
set placement_density 0.66

# REPAIR ON EXTRACTED WIRES
# Setup keeps 0.15 ns in hand. With the Liberty that sign-off reads, sign-off
# read slow-corner setup on average 0.048 ns below the flow at the endpoints
# within 0.3 ns of its worst, and 0.16 ns below it for the worst 5% of all
# endpoints (layout r14-160 against its sign-off slack run,
# scripts/hold_correlation.py --check setup; 0.038 and 0.13 ns on r14-180).
# The gap comes from the wires: the flow times them at the extraction's
# nominal capacitance, and sign-off at 1.12 times it. The margin covers the
# worst 5%.
set routed_setup_margin 0.15

# HOLD MARGIN
# Hold repair after the tree, on the global routes and on extracted wires
# keeps 0.07 ns in hand. With the Liberty that sign-off reads, sign-off read
# fast-corner hold at worst 0.059 ns below the flow where it read under
# 0.3 ns (layout f1-160, without spares, against its sign-off slack run,
# scripts/hold_correlation.py), past the 0.05 ns that served with the kit's
# Liberty; the compact derivative showed the same, 0.052 ns, on compact-2.
# With the margin at 0.07 ns the gap was 0.044 ns on r14-160 and 0.045 ns on
# r14-180, and sign-off read +0.069 and +0.059 ns.
set hold_margin 0.07

# SPARE CELLS
# A cluster holds the cells that a logic fix in metal only needs: 2-input
# NAND, NOR, AND and OR, an inverter, buffers of two strengths, AOI and OAI,
# a 2:1 multiplexer, XOR, XNOR, a delay cell for the hold of a new short path
# (no cell may be added by an ECO, so hold can only be mended with a spare),
# and a scan flip-flop with reset of the kind that the scan swap makes, with
# a tie-low and a tie-high cell: 16 cells, 221.4 um2. No clock gate: a fix
# that needs a gated clock takes a register's enable through the multiplexer.
# The pitch follows two rules: the spares are about 1 to 2% of the placed
# cells, and every site lies within about 100 um of a cluster centre in a
# straight line. A square grid of pitch p leaves a site at most p / sqrt(2)
# from a point, and the core of 2657 x 1323 um takes ceil(2657 / p) x
# ceil(1323 / p) points. At 141 um (100 um) that is 19 x 10 = 190 points, of
# which the SRAM halos and the pass-through stages take about 25: about 165
# clusters, 2,640 cells or 2.6% of release 1.3's 101,288 placed cells. Even a
# perfect hexagonal cover of the 3.08 mm2 of rows would need 119 clusters.
# We keep the count near 2% and accept a larger distance: at 155 um the grid
# has 18 x 9 = 162 points and about 135 clusters (2.1%), and 99% of the sites
# lie within about 120 um of a cluster (spare-cell table of each layout).
set spare_pitch 155
set spare_mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1
  sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1}
# Every row of the grid in line: a staggered grid measured no better. The
# kernel table's crowded area gets no cluster, and that area is the box
# between the quartiles of the placed kernel registers in x and in y. The box
# of all of them (349 x 518 um) left its middle 315 um from a cluster and
# took the spares of the lane and vertical-pass cells that share it.
set spare_stagger 0
set spare_kernel_share 0.25
