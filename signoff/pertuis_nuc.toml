# -----------------------------------------------------------------------------
# pertuis_nuc.toml : sign-off configuration of the block
# -----------------------------------------------------------------------------
include = ["signoff/pertuis_nuc.limits.toml", "signoff/pertuis_nuc.common.toml"]
design  = "design.json"

# The layout stage judged; "final" for sign-off, "place" while working
[vars]
stage = "final"

[files]
synth = "build/synth/pertuis_nuc.v"
odb   = "build/$stage/pertuis_nuc.odb"
gds   = "build/final/pertuis_nuc.gds"

# =============================================================================
# Hand-off views
# =============================================================================
# Committed abstract and timing models, equal to those of make handoff
[[rebuilt]]
committed = "views/pertuis_nuc.lef"
built     = "build/handoff/pertuis_nuc.lef"

[[rebuilt]]
committed = "views/pertuis_nuc_*.lib"
built     = "build/handoff/pertuis_nuc_*.lib"
