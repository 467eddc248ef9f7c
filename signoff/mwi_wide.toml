include = ["signoff/mwi_wide.limits.toml", "signoff/power_sources_wide.toml"]
name = "mwi_wide"
design = "design_wide.json"

# The 2048-wide derivative: its synthesized netlist and finished layout
# (make ... VARIANT=wide); -D layout=FOLDER judges a copy of it.
[vars]
synthesis = "build/synth_wide"
layout = "build/flow_wide"

# The kit's extra DRC rules run on one core for over an hour at this size;
# they are left out as at a release over 10,000 cells, and every run says so.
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
# The die of the derivative's outline, set at its RTL freeze and never grown:
# 2850.24 x 1425.06 um, 4,061,763 um2 (flow/settings_wide.tcl). The workload's
# power at the typical corner at most the 160 MHz grade's goal of 116.7 mW
# with 5% for the larger memories and die.
[[goal]]
figure = "die_area_um2"
max = 4061770

[[goal]]
figure = "power_mw"
max = 122.5

# DESIGN
# As signoff/mwi_design.toml for the released design, with the derivative's
# SRAMs; an included file cannot be overridden, so the part is repeated here.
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
