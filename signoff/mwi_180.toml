include = ["signoff/mwi_180.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]
name = "mwi_180"
# The bench runs the compute clock at the grade's period, so that the
# workload's activity, and with it the power, is the grade's.
design = "design_180.json"

# The synthesized netlist and the finished layout; -D layout=FOLDER judges a copy of it.
[vars]
synthesis = "build/synth_180"
layout = "build/flow_180"

# The kit's extra DRC rules run on one core for over an hour at this size;
# they are left out as at a release over 10,000 cells, and every run says so.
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
# The 180 MHz grade: the workload's power at the typical corner at most release
# 1.0's energy per coordinate pair, 122.84 mW (sign-off run signoff-7) times 180/160.
[[goal]]
figure = "power_mw"
max = 138.2
