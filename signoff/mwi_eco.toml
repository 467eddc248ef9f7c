include = ["signoff/mwi.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]
name = "mwi_eco"

# THE REHEARSED ECO
# The design is the patched copy of the sources that make eco_sources writes
# (RTL, bench cases and model with the frame width rule), the synthesized
# netlist is that copy's, and the layout is what the ECO stage wrote from the
# 160 MHz grade's finished layout.
design = "build/eco/src/design.json"

[vars]
synthesis = "build/eco/synth"
layout = "build/eco/flow"
start = "build/flow"

[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mwi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwi_shift.sdc"]

# POWER
# The 160 MHz grade's goal.
[[goal]]
figure = "power_mw"
max = 116.7

# METAL ONLY
# Against the 160 MHz grade's finished layout: the same cells in the same
# places, fill included, the same pins, pin order and outline, and TopMetal1
# with its vias, the supply grid's top, untouched. Only Metal1 to Metal5 and
# Via1 to Via4 may change.
[frozen]
start = "$start/5_finish.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on the 160 MHz grade's routed layout: spare cells are connected, no cell is added, removed, moved or resized"
