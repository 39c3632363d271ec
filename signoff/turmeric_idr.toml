include = "signoff/turmeric_idr.limits.toml"
design = "design.json"

[files]
synth = "build/turmeric_idr/synth/turmeric_idr.v"
def = "build/turmeric_idr/final/turmeric_idr.def"
gds = "build/turmeric_idr/final/turmeric_idr.gds"
