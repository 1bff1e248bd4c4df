# ============================================================================
# synth.tcl
# Yosys synthesis of one block to the slow-corner library
# ============================================================================

yosys -import

set top      $::env(DESIGN_NAME)
set out_dir  $::env(RESULTS_DIR)
set rpt_dir  $::env(REPORTS_DIR)
file mkdir $out_dir $rpt_dir

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}
set map_lib_args {}
foreach lib $::env(ABC_LIB_FILES) {
  lappend map_lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Read cells and RTL
# ----------------------------------------------------------------------------
# Standard cells, the clock gate and the macros stay black boxes.
foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -top $top -flatten -run :fine {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $top -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
# Flops map to DFFHQN, whose scan twin SDFH is swapped in after floorplan.
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$dont_use_args
opt
setundef -zero

set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_IN_FF)"
close $constr

# Mapping leaves SLVT out: placement repair spends it only on critical paths,
# which keeps its share under the specification's limit.
abc -script $::env(ABC_SCRIPT) {*}$map_lib_args {*}$dont_use_args \
  -constr $constr_file -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $rpt_dir/synth_check.txt check
tee -o $rpt_dir/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_2_yosys.v
