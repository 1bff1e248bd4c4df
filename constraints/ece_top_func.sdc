# ============================================================================
# ece_top_func.sdc
# Top-level constraints, functional mode (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set clk_period  909
set pclk_period 10000

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only. At this level the macros sit inside the
# partitions, so the list is empty unless the partitions are read flat.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late  1.10 $sram_cells
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan muxes select functional data and the resets come
# through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BIST mode (ece_top_bist.sdc) times the top as during a run. The top holds
# no collar itself, so its BIST-active register gates only the ports and the
# start to the partitions. The register keeps its name through synthesis;
# its output is inverted where the flop has only QN.
if {[info exists ::ece_top_mode] && $::ece_top_mode eq "bist"} {
  set bist_register [get_cells -quiet {*bist_active$*}]
  if {[llength $bist_register] != 1} {
    error "BIST mode: expected one BIST-active register, found [llength $bist_register]"
  }
  set bist_q  [get_pins -quiet -of_objects $bist_register -filter "lib_pin_name == Q"]
  set bist_qn [get_pins -quiet -of_objects $bist_register -filter "lib_pin_name == QN"]
  if {[llength $bist_q]} {
    set_case_analysis 1 $bist_q  ;# BIST run in progress
  } else {
    set_case_analysis 0 $bist_qn ;# BIST run in progress, inverted output
  }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers once the tree
# is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

proc port_delay {edge budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0       $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0       $outputs
  }
}

# Ingress and completion
port_delay $core_edge 410 \
  [get_ports -filter "direction == input"  {ing_* cpl_*}] \
  [get_ports -filter "direction == output" {ing_* cpl_*}]

# Load and flush to the DDR5 controller, on its half-rate clock
port_delay $core_edge 365 \
  [get_ports -filter "direction == input"  {ld_* fl_*}] \
  [get_ports -filter "direction == output" {ld_* fl_*}]

# APB
port_delay $apb_edge 4500 \
  [get_ports -filter "direction == input"  apb_*] \
  [get_ports -filter "direction == output" apb_*]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------
# The tester drives the scan pins only in shift (ece_top_scan_shift.sdc).
# Here they keep a quarter period each side, which leaves the rest for the
# wires to the partitions' scan pins. A top chain that starts or ends on an
# APB register is timed on pclk instead, since its pin then reaches that
# register alone. The chains exist once scan is inserted, after floorplan.
set apb_registers [all_registers -clock pclk]
set apb_scan_in   {}
set apb_scan_out  {}
set apb_scan_pins [get_pins -quiet -of_objects $apb_registers -filter "lib_pin_name == SI"]
if {[llength $apb_scan_pins]} {
  foreach object [get_fanin -to $apb_scan_pins -startpoints_only -flat] {
    if {[string match scan_in* [get_full_name $object]]} {
      lappend apb_scan_in [get_full_name $object]
    }
  }
  set apb_outputs [get_pins -quiet -of_objects $apb_registers -filter "direction == output"]
  foreach object [get_fanout -from $apb_outputs -endpoints_only -flat] {
    if {[string match scan_out* [get_full_name $object]]} {
      lappend apb_scan_out [get_full_name $object]
    }
  }
}
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports scan_in*] {
  if {[lsearch -exact $apb_scan_in [get_full_name $port]] < 0} {
    lappend core_scan_in [get_full_name $port]
  }
}
foreach port [get_ports scan_out*] {
  if {[lsearch -exact $apb_scan_out [get_full_name $port]] < 0} {
    lappend core_scan_out [get_full_name $port]
  }
}
port_delay $core_edge [expr {$clk_period / 4}] [get_ports -quiet $core_scan_in] [get_ports -quiet $core_scan_out]
port_delay $apb_edge  [expr {$clk_period / 4}] [get_ports -quiet $apb_scan_in]  [get_ports -quiet $apb_scan_out]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n and presetn are asynchronous at the pins and reach only their
# two-flop synchronizers, so the wire is bounded by one period of the
# receiving clock and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# APB requests and responses cross through two-flop synchronizers, and the
# address, data and status they carry are held until the other side has
# synchronized the handshake. Every crossing is bounded by one core period
# so the held data settles before it is sampled. Hold between the
# asynchronous clocks has no meaning.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]
