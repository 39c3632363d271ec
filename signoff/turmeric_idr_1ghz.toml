include = ["signoff/turmeric_idr_1ghz.limits.toml", "signoff/block.toml", "signoff/grade_1ghz.toml", "signoff/revision_a0.toml"]
# Revision A0 at 1 GHz, with the design description at 1.0 ns that make writes
# (scripts/grade_design.py)
design = "build/$build/grade_1ghz/design.json"

# Build folder under build/, as the Makefile's BUILD names it
[vars]
build = "turmeric_idr"
