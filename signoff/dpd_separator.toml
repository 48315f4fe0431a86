# Sign-off configuration of the block; the limits file is the specification's
include = ["signoff/dpd_separator.limits.toml", "signoff/layout.toml"]
design = "design.json"
patience = 4
