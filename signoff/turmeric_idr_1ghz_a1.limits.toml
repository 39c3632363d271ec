# The metal-only respin at 1 GHz is held to the same limits as A0 at 1 GHz
include = "signoff/turmeric_idr_1ghz.limits.toml"
