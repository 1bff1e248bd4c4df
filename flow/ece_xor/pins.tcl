# ============================================================================
# pins.tcl
# XOR partition pins on the west and south edges
# ============================================================================
# Inputs come from the top's west strip. The delta buses and the other
# outputs leave on the south edge toward the slices.

set input_names {}
foreach port [all_inputs] {
  lappend input_names [get_full_name $port]
}
set output_names {}
foreach port [all_outputs] {
  lappend output_names [get_full_name $port]
}

set_io_pin_constraint -region left:*   -pin_names $input_names
set_io_pin_constraint -region bottom:* -pin_names $output_names
