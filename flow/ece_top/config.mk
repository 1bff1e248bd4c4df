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
export MACRO_MASTERS = fakeram_256x128 fakeram7_64x256
ECE_SLICE_VIEWS     ?= build/ece_slice/views
ECE_XOR_VIEWS       ?= build/ece_xor/views

include flow/common/settings.mk

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Each partition has a timing model a corner. Synthesis reads the slow one;
# the macros' views come along for a flat read of the partitions.
MACRO_LIBS           = $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
PARTITION_SLOW_LIBS  = $(ECE_SLICE_VIEWS)/ece_slice_slow.lib $(ECE_XOR_VIEWS)/ece_xor_slow.lib
PARTITION_FAST_LIBS  = $(ECE_SLICE_VIEWS)/ece_slice_fast.lib $(ECE_XOR_VIEWS)/ece_xor_fast.lib

export ADDITIONAL_LEFS = $(ECE_SLICE_VIEWS)/ece_slice_route.lef $(ECE_XOR_VIEWS)/ece_xor_route.lef
export ADDITIONAL_LIBS = $(PARTITION_SLOW_LIBS)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PARTITION_SLOW_LIBS) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PARTITION_FAST_LIBS) $(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Strip and channel widths of the L outline (um). The partition sizes come
# from their abstracts, so the outline follows them. The west strip carries
# the ingress, the sequencer and the merge data climbing to u_xor; at 15 um
# its global route overflowed (runs/ece_top/route.rst).
export TOP_WEST_STRIP_UM   = 19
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
export FASTROUTE_TCL       = $(TOP_FLOW_DIR)/fastroute.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Flops are swapped after floorplan, and the chains stitched again in
# placement order after global placement.
export POST_FLOORPLAN_TCL            = $(TOP_FLOW_DIR)/post_floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export POST_GLOBAL_PLACE_TCL         = $(TOP_FLOW_DIR)/post_global_place.tcl
export SCAN_LOCKUP_LATCH             = DLLx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The port registers are held beside their pins through global placement.
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export PLACE_DENSITY        = 0.55

# Rows stand only in the strips, so cells that repair sets over a partition
# or in a channel are brought to the nearest row before each legalization.
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW_DIR)/rows.tcl

# Over the partitions the top has only M7, so the placer's congestion
# estimate reads every bus that crosses them as overflow. Routability mode
# then inflated the cells by 290% and global placement diverged (GPL-0305).
# The top's cells fill 6% of its core, and routing is judged at global
# route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven placement keeps no repeater of its own, so that nets across
# a partition can be kept free of them before repair (partition_nets.tcl).
export GPL_KEEP_OVERFLOW = 0

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl
