# ============================================================================
# ece_slice.toml
# Sign-off configuration of ece_slice
# ============================================================================

include = "signoff/ece_slice.limits.toml"
design  = "designs/ece_slice.json"

[files]
synth = "build/ece_slice/synth/synth.v"
odb   = "build/ece_slice/final/final.odb"
gds   = "build/ece_slice/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ece_slice_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ece_slice_bist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ece_slice_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
