# ============================================================================
# config.mk
# Parity slice flow setup
# ============================================================================

export DESIGN_NAME      = ece_slice
export VERILOG_FILES    = rtl/ece_slice.sv \
                          rtl/ece_sram_256x128.sv \
                          rtl/ece_mbist.sv \
                          rtl/ece_clock_gate.sv
export SDC_FILE         = constraints/ece_slice_func.sdc
export MACRO_MASTERS    = fakeram_256x128

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Two macros stacked (2 x 84 um) under the north edge over a 15.6 um strip
# for the port logic.
export CORE_UTIL_TARGET    = 52
export CORE_HEIGHT         = 183.6
export MACRO_PLACEMENT_TCL = flow/ece_slice/macro_place.tcl
export IO_CONSTRAINTS      = flow/ece_slice/pins.tcl
export PDN_TCL             = flow/common/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The logic fills about a sixth of the channels. A low target density
# spreads it into both banks' channels rather than one block in the first.
export PLACE_DENSITY    = 0.40

include flow/common/settings.mk
