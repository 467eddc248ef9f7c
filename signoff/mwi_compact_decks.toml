include = ["signoff/mwi.limits.toml", "signoff/power_sources_compact.toml", "signoff/mwi_design.toml"]
name = "mwi_compact-decks"
design = "design.json"

# The synthesized netlist and the finished layout; -D layout=FOLDER judges a copy of it.
[vars]
synthesis = "build/synth"
layout = "build/flow_compact"

# The kit's extra DRC rules and its density rules, run on their own with
# --only drc, since the extra rules take over an hour on one core. The block
# has no fill, so density shows what the chip's fill must bring into range;
# its rows in signoff/pending are narrowed to this configuration's name.
[decks]
extra_rules = true
density = true

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mwi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwi_shift.sdc"]
