# Sibia-NR sign-off configuration, 1.25 GHz grade
include = ["signoff/sibia_nr_1g25.limits.toml", "signoff/sibia_nr_shared.toml"]
design = "design_1g25.json"

[vars]
core_period = "800"
