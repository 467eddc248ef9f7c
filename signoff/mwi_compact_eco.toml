include = ["signoff/mwi.limits.toml", "signoff/power_sources_compact.toml", "signoff/mwi_design.toml"]
name = "mwi_compact_eco"

# THE REHEARSED ECO ON THE COMPACT DERIVATIVE
# The design is the patched copy of the sources that make eco_sources writes,
# the synthesized netlist is that copy's (the 160 MHz grade's synthesis, which
# the compact derivative shares), and the layout is what the ECO stage wrote
# from the compact derivative's finished layout.
design = "build/eco/src/design.json"

[vars]
synthesis = "build/eco/synth"
layout = "build/eco/flow_compact"
start = "build/flow_compact"

[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mwi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwi_shift.sdc"]

# AREA AND POWER
# The compact derivative's goals (signoff/mwi_compact.toml).
[[goal]]
figure = "die_area_um2"
max = 3223300

[[goal]]
figure = "power_mw"
max = 116.7

# METAL ONLY
# Against the compact derivative's finished layout: the same cells in the
# same places, fill included, the same pins, pin order and outline, and
# TopMetal1 with its vias, the supply grid's top, untouched. Only Metal1 to
# Metal5 and Via1 to Via4 may change.
[frozen]
start = "$start/5_finish.def"
keep = ["base_layers", "pins", "pin_order", "outline", "placement"]
layers = ["TopMetal1", "TopVia1"]
reason = "a metal-only change on the compact derivative's routed layout: spare cells are connected, no cell is added, removed, moved or resized"
