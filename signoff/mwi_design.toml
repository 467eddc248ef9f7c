# The layout is made with the kit's own technology and cell LEFs, whose via
# rules the flow's DEF names; the flow's platform LEF names them otherwise.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[files]
synth = "$synthesis/mwi.v"
def = "$layout/5_finish.def"
gds = "$layout/5_finish.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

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

# FAULTS
# The RTL ties scan_out low until the chains are stitched (interface document,
# section Ports). The bench also runs on the finished netlist, whose scan_out
# the chains drive, so the tie is held by a bench of the RTL alone, which must
# fail when the RTL ties scan_out high.
[[fault]]
name = "scan_out_tied_high"
patch = "tests/faults/scan_out_tied_high.patch"
command = "bash tests/unit/run_scan_ports.sh"
says = "FAIL scan_ports"
