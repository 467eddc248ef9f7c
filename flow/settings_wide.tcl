# OUTLINE
# The 2048-wide derivative (VARIANT=wide, configuration mwi_wide): the netlist
# of its own RTL (define MWI_WIDE) at 160 MHz in an outline of its own, a 2:1
# rectangle with the long side east-west. Rows and sites keep the released
# margins around the core (20 sites east and west, 2 rows north and south), so
# the die is 0.48 x sites + 19.20 um wide and 3.78 x rows + 15.12 um high, and
# 2:1 wants sites = 15.75 x rows + 23.
# Set at the derivative's RTL freeze and never grown, as the released outline
# was. The first layout, in the estimated outline of 372 rows of 5882 sites
# (2842.56 x 1421.28 um), placed 1,825,960 um2 of standard cells after
# placement and repair, with scan flip-flops, clock gates and spare cells and
# without fill, and 648,658 um2 of SRAMs (run wide-place-1, 2_place.rpt):
# 2,474,618 um2, which at 62% wants a core of 3,991,319 um2 or more. 373 rows
# of 5898 sites give a core of 2831.04 x 1409.94 um (3,991,597 um2) and a die
# of 2850.24 x 1425.06 um (4,061,763 um2, aspect 2.000); 5897 sites would give
# 3,990,920 um2. The check holds the core to that placed area
# (freeze_placed_area: standard cells and SRAMs, um2).
set outline wide
set core_rows 373
set core_sites 5898
set utilization_limit 0.64
set freeze_placed_area {1825960 648658}

# PINS
set pin_order_file pin_order_wide.txt

# CELL TIMING
# As in the released and compact outlines: the platform's copy of the cell
# Liberty, revision 0.1.3, which sign-off reads.
set cell_liberty signoff

# GLOBAL PLACEMENT
# As in the released outline, whose free rows were about 64% used at placement.
set placement_density 0.66

# REPAIR ON EXTRACTED WIRES
# The 160 MHz grade's margin: setup keeps 0.15 ns in hand, the worst 5% of the
# endpoints' gap between the flow's extraction and sign-off's.
set routed_setup_margin 0.15

# HOLD MARGIN
# The 160 MHz grade's margin with the Liberty that sign-off reads: 0.07 ns.
set hold_margin 0.07

# SPARE CELLS
# The released outline's mix: 16 cells, 221.4 um2 a cluster.
# The same two rules, on a core of 2831 x 1410 um, which takes
# ceil(2831 / p) x ceil(1410 / p) points. At the released 155 um that is
# 19 x 10 = 190 points. The outer two rows of points lie 15 um inside the core
# edges, in the rows of the 191 um tall SRAMs and their halos, which with the
# other halos take 50 points; the pass-through stage regions take 4 and the
# kernel-table area 1: 135 clusters, 2,160 cells or 2.05% of the 105,175
# placed cells of the finished layout wide-4, with 99% of the sites within
# 136 um of a cluster and the farthest 183 um away (spare-cell table). At
# 158 um, the least pitch of an 18 x 9 grid, 132 clusters (2.0%) left a hole of
# 6 points in the kernel-table area (layout wide-lead16: 99% within 186 um, the
# farthest 250 um).
set spare_pitch 155
set spare_mix {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_inv_1
  sg13g2_buf_2 sg13g2_buf_4 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1
  sg13g2_dlygate4sd3_1 sg13g2_sdfrbpq_1}
# As in the released outline: a square grid, and no cluster in the box
# between the quartiles of the placed kernel registers.
set spare_stagger 0
set spare_kernel_share 0.25

# SRAM CLOCK LEAD
# The 512x32 reads in up to 6.69 ns at the slow corner, and in 6.38 to 6.52 ns
# at the lightest load, which its capture register at the pins gives it. The
# derivative's read-timing plan (specification, 2048-wide derivative, Read
# lead) asks 1.29 ns of timed lead at the table's worst read, 1.46 ns as this
# stage measures it, and plans 1.6 ns with the released tree's spread, while
# the SRAM inputs lose what the lead takes. The stage taps the register tree
# level by level until the SRAM's clock arrives that early, so a lead comes out
# up to one level, 0.1 to 0.35 ns, above the plan; the far bank B2 stops
# short of it and stays at the level that came nearest.
# Measured at sign-off (--only slack, slow corner) on four layouts: planned
# at 1.6 ns the leads came out at 1.61 to 1.98 ns after routing on wide-lead16
# (reads +0.48 ns or more, SRAM inputs +0.34 ns or more, pass) and at 1.40 to
# 1.82 ns on wide-3, where the enable A_MEN of P1's 512x32, shared with its
# 512x16 over a 450 um net, missed by 0.00003 ns at the lead of 1.81 ns;
# planned at 1.4 ns they came out at 1.48 to 1.77 ns on wide-2 (reads +0.49,
# inputs +0.42 ns or more) and at 1.41 to 1.62 ns on wide-4 (reads +0.26,
# inputs +0.54 ns or more), and both passed. The lead stays at 1.4 ns while the
# SRAM inputs are driven as in the released design.
set sram_clock_early 1.4
