# ============================================================================
# top_post_cts.tcl
# Top clock tree hook: strip and partition feeds, port budgets and repair
# ============================================================================

# ----------------------------------------------------------------------------
# Strip roots
# ----------------------------------------------------------------------------
# Each strip's root gets its line from the clock pin, and the early strips
# are padded to the latest strip's mean register arrival at SS.
set ::clock_tree_built 1
set_wire_rc -clock -layer M5
source $::env(TOP_FLOW_DIR)/clock.tcl
top_strip_feed
set root_clones [top_strip_clones]
detailed_placement
read_sdc $::env(BLOCK_SDC)
top_clone_balance $root_clones
read_sdc $::env(BLOCK_SDC)
top_leaf_balance 4
detailed_placement
read_sdc $::env(BLOCK_SDC)
top_strip_balance
read_sdc $::env(BLOCK_SDC)

# ----------------------------------------------------------------------------
# Partition clock
# ----------------------------------------------------------------------------
# Each partition pin gets its line from the clock pin, legalized with the
# tree, and is then padded against the mean register arrival.
top_partition_feed
detailed_placement
read_sdc $::env(BLOCK_SDC)
top_partition_balance
detailed_placement
read_sdc $::env(BLOCK_SDC)

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
top_port_skew 5
detailed_placement
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
source flow/scripts/scan_insert.tcl
source $::env(TOP_FLOW_DIR)/scan_enable.tcl
scan_buffer_enable
top_enable_tree scan_enable 32 BUFx4f_ASAP7_75t_R 12 BUFx12f_ASAP7_75t_R
detailed_placement
estimate_parasitics -placement

# Nets that are constant in the functional mode get no slew in it, so the
# repair sees them only with test_mode free too. The reset branches' bypass
# inputs, which run to every branch across the L, reached 4.1 ns of slew in
# sign-off run 3 (runs/ece_top/fifth_build.rst).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design_helper
utl::info FLW 912 "Slew violations after repair: [sta::max_slew_violation_count]."
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# From here on the clock pin drives only the repeater lines to the strip
# roots and the partition pins, so that no register is clocked ahead of
# its strip's tree.
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  set name [[$iterm getInst] getName]
  if {![regexp {^clk(line|feed)_} $name]} {
    utl::error FLW 973 "The clock pin drives $name, which is not a strip or partition line."
  }
}

# The tree as built, before any repair, is kept for analysis.
write_db $::env(RESULTS_DIR)/4_1_tree.odb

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
# Input ports need 30 to 60 ps at FF, because the tree's 5% derate counts
# on both the mean and the capturing register. With BUFx2 alone that took
# 17,092 buffers, 9,037 of them in the west strip, whose legalization then
# stretched the input paths by up to 74 um. The delay cells, which the
# platform bars with every *xp* cell, give 34 ps a cell at FF against
# 13 ps, so they are freed for this repair.
# A shift path from one register to its neighbour on the same leaf has 13
# to 15 ps of hold slack at FF, its clock-to-output time less the hold time
# and the 10 ps of uncertainty. At the project's margin of 15 ps each one
# took a buffer: 3,409 of the twelfth build's endpoints before repair lay
# between 10 and 15 ps at FF, 2,682 of them shift paths. The top's repair
# here therefore keeps a margin of 10 ps.
set ::env(HOLD_SLACK_MARGIN) 10
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
unset_case_analysis [get_ports scan_en]
repair_timing_helper -hold -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]
set_dont_use $hold_cells

# The west strip is 15 um wide and fills with the ingress registers, their
# gate copies and hold buffers, so cells may move further along it than
# the default allows.
detailed_placement -max_displacement {500 400}
check_placement -verbose
estimate_parasitics -placement
global_connect
