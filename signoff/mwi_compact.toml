include = ["signoff/mwi.limits.toml", "signoff/power_sources_compact.toml", "signoff/mwi_design.toml"]
name = "mwi_compact"
design = "design.json"

# The 160 MHz grade's netlist in the compact derivative's outline; -D
# layout=FOLDER judges a copy of it.
[vars]
synthesis = "build/synth"
layout = "build/flow_compact"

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

# AREA AND POWER
# The compact derivative: the die at most 90% of release 1.1's 3,581,451 um2,
# with the workload's power at the typical corner held to release 1.1's goal.
[[goal]]
figure = "die_area_um2"
max = 3223300

[[goal]]
figure = "power_mw"
max = 116.7
