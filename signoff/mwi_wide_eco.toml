include = ["signoff/mwi_wide.limits.toml", "signoff/power_sources_wide.toml"]
name = "mwi_wide_eco"

# THE REHEARSED ECO ON THE 2048-WIDE DERIVATIVE
# The design is the derivative's description in the patched copy of the
# sources that make eco_sources VARIANT=wide writes (its RTL, the bench cases
# of the derivative and the width rule's case, and the model with the frame
# width rule), the synthesized netlist is that copy's, and the layout is what
# the ECO stage wrote from the derivative's finished layout.
design = "build/eco_wide/src/design_wide.json"

[vars]
synthesis = "build/eco_wide/synth"
layout = "build/eco_wide/flow"
start = "build/flow_wide"

# As for the derivative's own layout: the kit's extra DRC rules run on one
# core for over an hour at this size, and are left out.
[decks]
extra_rules = false

# MODES
# The 160 MHz grade's constraints.
[[mode]]
name = "func"
sdc = ["constraints/mwi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwi_shift.sdc"]

# AREA AND POWER
# The derivative's goals (signoff/mwi_wide.toml): the same die, and the
# workload's power at the typical corner at most 122.5 mW.
[[goal]]
figure = "die_area_um2"
max = 4061770

[[goal]]
figure = "power_mw"
max = 122.5

# METAL ONLY
# Against the derivative's finished layout: the same cells in the same
# places, fill included, the same pins, pin order and outline, and TopMetal1
# with its vias, the supply grid's top, untouched. Only Metal1 to Metal5 and
# Via1 to Via4 may change.
[frozen]
start = "$start/5_finish.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on the 2048-wide derivative's routed layout: spare cells are connected, no cell is added, removed, moved or resized"

# DESIGN
# As signoff/mwi_wide.toml for the derivative; an included file cannot be
# overridden, so the part is repeated here.
# The layout is made with the kit's own technology and cell LEFs, whose via
# rules the flow's DEF names; the flow's platform LEF names them otherwise.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "$synthesis/mwi.v"
def = "$layout/5_finish.def"
gds = "$layout/5_finish.gds"

# MACROS
# The derivative's SRAMs: the five banks and the 512x32 of each ping-pong half,
# and the 512x16 beside it.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.write_gray", "u_rx.read_gray"]
reason = "Gray-coded FIFO pointers, each into a 2-flop synchroniser of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx.rx_flush"]
reason = "flush level of the compute side into a 2-flop synchroniser on fab_clk, which holds the fabric side"

[[crossing]]
scheme = "reset"
from = ["u_rx.fab_open"]
reason = "fabric side out of reset, a register that follows the fabric reset synchroniser, into a 2-flop synchroniser on clk that ends the flush of the compute side"

[[crossing]]
scheme = "qualified"
from = ["u_rx.g_word*.word"]
reason = "FIFO words, read on clk only after the synchronised write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
to = ["u_rx.write_gray", "u_rx.read_gray", "u_rx.read_select", "u_rx.u_write_pointer_sync.*", "u_rx.u_read_pointer_sync.*"]
modes = ["func"]
reason = "the FIFO pointers, the read select and the pointer synchronisers are cleared only while both resets are low; both domains are then held in reset by their own synchronisers, so every such register loads its own value when the clear ends"

[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through the reset synchroniser of each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronisers, and the tester holds both resets released while it shifts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"
