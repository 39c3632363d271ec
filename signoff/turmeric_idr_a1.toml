include = ["signoff/turmeric_idr_a1.limits.toml", "signoff/block.toml", "signoff/grade_900mhz.toml", "signoff/revision_a1.toml"]
# Revision A1 at 900 MHz, with the patched sources that make copies (eco/a1.mk)
design = "build/$build/a1/design.json"

# Build folder under build/, as the Makefile's BUILD names it
[vars]
build = "turmeric_idr"
