include = ["signoff/mwi.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]
name = "mwi-decks"

# The kit's extra DRC rules and its density rules, run on their own with
# --only drc, since the extra rules take over an hour on one core. The block
# has no fill, so density shows what the chip's fill must bring into range;
# its rows in signoff/pending are narrowed to this configuration's name.
[decks]
extra_rules = true
density = true
