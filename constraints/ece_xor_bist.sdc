# ============================================================================
# ece_xor_bist.sdc
# XOR partition constraints, BIST mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 909

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The schedule macro has only a typical Liberty view, so it takes twice the
# derate of the characterized cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# BIST mode is the functional mode with a March run in progress: scan shift
# is off.
set_case_analysis 0 [get_ports scan_en]

# The March engine's active register drives the select of every collar. Its
# flop has only an inverted output, so QN at 0 holds the selects at 1.
set bist_active [get_cells {u_mbist.active$*}]
set_case_analysis 0 [get_pins -of_objects $bist_active -filter "direction == output"]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The partition owns 30% of the period at each port, the top the other 70%.
source /opt/signoff/sdc.tcl

set outside     [at_mean_arrival clk]
set budget      [expr {0.7 * $period}]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
