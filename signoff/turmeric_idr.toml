include = ["signoff/turmeric_idr.limits.toml", "signoff/block.toml", "signoff/grade_900mhz.toml", "signoff/revision_a0.toml"]
# Revision A0 at 900 MHz
design = "design.json"

# Build folder under build/, as the Makefile's BUILD names it
[vars]
build = "turmeric_idr"
