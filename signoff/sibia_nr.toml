# Sibia-NR sign-off configuration, 1.1 GHz
include = ["signoff/sibia_nr.limits.toml", "signoff/sibia_nr_shared.toml"]
design = "design.json"

[vars]
core_period = "909"
