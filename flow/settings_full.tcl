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
# The layout stages time the cells with the kit's Liberty, revision 0.1.4.
set cell_liberty kit

# GLOBAL PLACEMENT
# A target density a little above the cells' share of the free rows keeps related
# logic close: at 0.60 the cells spread evenly, but worst setup slack fell by 0.2 ns.
set placement_density 0.66

# REPAIR ON EXTRACTED WIRES
# Setup keeps 0.15 ns in hand: on int-2 the flow's timer read the worst lane
# path (column copy to partial product) at +0.086 ns where sign-off read
# +0.310 ns, at the release's floor of 0.31 ns, and on route-6 +0.256 ns
# against +0.479 ns.
set routed_setup_margin 0.15

# HOLD MARGIN
# Hold repair after the tree, on the global routes and on extracted wires
# keeps 0.05 ns in hand. Sign-off's hold slack less the flow's at the fast
# corner, endpoint by endpoint, was +0.012 ns on average on route-6 and
# +0.007 ns on ports-1, and at worst -0.021 and -0.040 ns where sign-off read
# under 0.3 ns. The tree stage's estimate read the routed slack of such ends
# of route-6 within 0.013 ns for 99% of them and 0.042 ns for all, and the
# routed repair mends what is left. The registers behind data inputs and the
# SRAM inputs need no wider margin: sign-off read them at worst 0.007 and
# 0.034 ns below the flow. The 0.1 ns that they had on top reached 7,799
# registers through the reset synchronisers and cost about 6,000 hold buffers.
set hold_margin 0.05
