# -----------------------------------------------------------------------------
# pertuis_nuc.toml : sign-off configuration of the block
# -----------------------------------------------------------------------------
include = "signoff/pertuis_nuc.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/pertuis_nuc.v"
odb   = "build/final/pertuis_nuc.odb"
gds   = "build/final/pertuis_nuc.gds"

[[macro]]
name  = "fakeram_256x64"

[[macro]]
name  = "fakeram_256x128"

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc  = ["constraints/pertuis_nuc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pertuis_nuc_shift.sdc"]
