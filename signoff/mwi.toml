include = ["signoff/mwi.limits.toml", "signoff/power_sources.toml", "signoff/mwi_design.toml"]

# The kit's extra DRC rules run on one core for over an hour at this size;
# they are left out as at a release over 10,000 cells, and every run says so.
[decks]
extra_rules = false
