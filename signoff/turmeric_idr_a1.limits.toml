# The metal-only respin is held to the same limits as A0
include = "signoff/turmeric_idr.limits.toml"
