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
# Port budgets
# ----------------------------------------------------------------------------

# Every partition port is registered inside; the top's wire gets the other
# 70% of the period, so the partition keeps 30% on each side.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the scan_out gates are inserted after floorplan"
