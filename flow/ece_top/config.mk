# ============================================================================
# config.mk
# Top-level flow setup
# ============================================================================

export DESIGN_NAME   = ece_top
export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# The partitions are hardened: their Liberty makes them black boxes in
# synthesis, and their LEF is the abstract that the top places.
export VERILOG_FILES = $(filter-out rtl/ece_slice.sv rtl/ece_xor.sv rtl/ece_sram_%.sv rtl/ece_mbist.sv, \
                         $(sort $(wildcard rtl/*.sv)))
export SDC_FILE      = constraints/ece_top_func.sdc
ECE_SLICE_VIEWS     ?= build/ece_slice/views
ECE_XOR_VIEWS       ?= build/ece_xor/views

include flow/common/settings.mk

export ADDITIONAL_LEFS = $(ECE_SLICE_VIEWS)/ece_slice.lef $(ECE_XOR_VIEWS)/ece_xor.lef
export ADDITIONAL_LIBS = $(ECE_SLICE_VIEWS)/ece_slice.lib $(ECE_XOR_VIEWS)/ece_xor.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Strip and channel widths of the L outline (um). The partition sizes come
# from their abstracts, so the outline follows them.
export TOP_WEST_STRIP_UM   = 15
export TOP_SOUTH_STRIP_UM  = 40
export TOP_NOTCH_STRIP_UM  = 12
export TOP_CHANNEL_UM      = 12
export TOP_EAST_MARGIN_UM  = 5
export TOP_CORE_MARGIN_UM  = 1.08

export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Rows stop this far from a partition, leaving room for its pin access.
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Over a partition only M7 is free; M8 and M9 carry the supply.
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY       = 0.55
