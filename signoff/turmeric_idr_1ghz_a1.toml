include = ["signoff/turmeric_idr_1ghz_a1.limits.toml", "signoff/block.toml", "signoff/grade_1ghz.toml", "signoff/revision_a1.toml"]
# Revision A1 at 1 GHz, with the patched sources that make copies (eco/a1.mk)
# and their design description at 1.0 ns (scripts/grade_design.py)
design = "build/$build/a1/grade_1ghz/design.json"

# Build folder under build/, as the Makefile's BUILD names it
[vars]
build = "turmeric_idr"
