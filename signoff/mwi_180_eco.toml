include = ["signoff/mwi_180.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]
name = "mwi_180_eco"

# THE REHEARSED ECO ON THE 180 MHz GRADE
# The design is the grade's description in the patched copy of the sources
# that make eco_sources writes (RTL, bench cases and model with the frame
# width rule, the compute clock at the grade's period), the synthesized
# netlist is that copy's at the grade's constraints, and the layout is what
# the ECO stage wrote from the grade's finished layout.
design = "build/eco/src/design_180.json"

[vars]
synthesis = "build/eco/synth_180"
layout = "build/eco/flow_180"
start = "build/flow_180"

[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mwi_180_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwi_180_shift.sdc"]

# POWER
# The grade's goal (signoff/mwi_180.toml).
[[goal]]
figure = "power_mw"
max = 138.2

# METAL ONLY
# Against the grade's finished layout: the same cells in the same places,
# fill included, the same pins, pin order and outline, and TopMetal1 with its
# vias, the supply grid's top, untouched. Only Metal1 to Metal5 and Via1 to
# Via4 may change.
[frozen]
start = "$start/5_finish.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on the 180 MHz grade's routed layout: spare cells are connected, no cell is added, removed, moved or resized"
