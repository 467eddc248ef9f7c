include = ["signoff/mwi_180.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]
name = "mwi_180-decks"
design = "design_180.json"

# The synthesized netlist and the finished layout of the 180 MHz grade.
[vars]
synthesis = "build/synth_180"
layout = "build/flow_180"

# The kit's extra DRC rules and its density rules on the 180 MHz grade's GDS,
# run on their own with --only drc as for the 160 MHz grade (mwi-decks); its
# density rows in signoff/pending are narrowed to this configuration's name.
[decks]
extra_rules = true
density = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mwi_180_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwi_180_shift.sdc"]
