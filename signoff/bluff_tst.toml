include = ["signoff/bluff_tst.limits.toml", "signoff/implementation.toml"]

# The requirements' grade, 135 MHz
[vars]
core_period_ns = "7.407"

# The 150 MHz configuration's whole run judges the same GDS with the kit's extra DRC rules.
[decks]
extra_rules = false
