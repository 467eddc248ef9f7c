include = ["signoff/mwi.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]
design = "design.json"

# The synthesized netlist and the finished layout; -D layout=FOLDER judges a copy of it.
[vars]
synthesis = "build/synth"
layout = "build/flow"

# The kit's extra DRC rules run on one core for over an hour at this size;
# they are left out as at a release over 10,000 cells, and every run says so.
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
# Release 1.1: the workload's power at the typical corner at most 5% below
# release 1.0's 122.8 mW (sign-off run signoff-7).
[[goal]]
figure = "power_mw"
max = 116.7
