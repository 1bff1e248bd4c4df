# ============================================================================
# top_post_cts.tcl
# Top clock tree hook: partition feeds, port budgets and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Partition clock
# ----------------------------------------------------------------------------
# Each partition pin gets its line from the clock pin, legalized with the
# tree, and is then padded against the mean register arrival.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(TOP_FLOW_DIR)/clock.tcl
top_partition_feed
detailed_placement
read_sdc $::env(BLOCK_SDC)
top_partition_balance
detailed_placement
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
source flow/scripts/scan_insert.tcl
scan_buffer_enable
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design_helper
utl::info FLW 912 "Slew violations after repair: [sta::max_slew_violation_count]."
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
# With the gates beside their registers, the gating checks lose only the
# gate's own delay and are repaired like any other path. The repair stops
# after 300 moves: the worst endpoints left are port paths whose registers
# sit on early leaves, where a run of 790 moves in 30 minutes gained
# nothing (runs/ece_top/cts.rst).
repair_timing_helper -setup -max_iterations 300

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Shift paths and the registers behind clock gates are repaired with
# scan_en free, as in the partitions.
# The resizer stops at a buffer count of 20% of the cells. The top has
# few cells of its own beside its shift paths, so it may use 40%.
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

# The west strip is 15 um wide and fills with the ingress registers, their
# gate copies and hold buffers, so cells may move further along it than
# the default allows.
detailed_placement -max_displacement {500 400}
check_placement -verbose
estimate_parasitics -placement
global_connect
