include = ["signoff/bluff_tst_150.limits.toml", "signoff/implementation.toml"]

# The 150 MHz speed grade of the same layout
[vars]
core_period_ns = "6.666"
