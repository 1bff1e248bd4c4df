# ============================================================================
# post_cts.tcl
# SRAM clock, port budgets and timing repair on the built tree
# ============================================================================

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The budgets count from the mean clock arrival at the registers, which the
# constraints find once the tree is built. They are read again once the
# macros hang on the tree.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
read_sdc $::env(BLOCK_SDC)

# ----------------------------------------------------------------------------
# SRAM clock
# ----------------------------------------------------------------------------
source flow/scripts/sram_clock.tcl
sram_clock_attach

read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
sram_clock_report

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The scan enable reaches every flop, and repair leaves a net under case
# analysis alone, so its buffer tree is built with the enable free.
source flow/scripts/scan_insert.tcl
scan_buffer_enable
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
utl::info FLW 911 "Slew violations with scan_en free: [sta::max_slew_violation_count]."
repair_design_helper
utl::info FLW 912 "Slew violations after repair: [sta::max_slew_violation_count]."
set_case_analysis 0 [get_ports scan_en]

repair_timing_helper

# Shift paths are held at scan_en 0 in functional mode. With scan_en free,
# they and the registers behind the clock gates get their own hold repair.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
sram_clock_report
global_connect
