# bearing-prach sign-off configuration
include = "signoff/bearing_prach.limits.toml"
design = "design.json"
