# ============================================================================
# ece_xor.toml
# Sign-off configuration of ece_xor
# ============================================================================

include = "signoff/ece_xor.limits.toml"
design  = "designs/ece_xor.json"

[files]
synth = "build/ece_xor/synth/synth.v"
odb   = "build/ece_xor/final/final.odb"
gds   = "build/ece_xor/final/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ece_xor_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/ece_xor_bist.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["constraints/ece_xor_scan_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
