#!/usr/bin/env bash
# ============================================================================
# bist_gate_cycles.sh
# Gate-level BIST run of the whole engine
# ============================================================================
set -uo pipefail

judge=$(realpath -- "$(dirname "$0")/bist_gate_cycles.py")

# A step that cannot run is a failed check
give_up() {
  echo "error: $1"
  python3 "$judge" --failure "$1"
  exit 1
}

usage() {
  cat <<'EOF'
usage: scripts/bist_gate_cycles.sh [options]
  --top FILE      top netlist, .v or .odb        (build/ece_top/final/final.v)
  --xor FILE      ece_xor netlist, .v or .odb    (build/ece_xor/final/final.v)
  --slice FILE    ece_slice netlist, .v or .odb  (build/ece_slice/final/final.v)
  --test NAME     bist, or bist_fault for the bad-input run, whose stuck
                  macro bits must make the check fail (bist)
  --seed N        testbench seed and flop start values (1)
  --timeout S     limit for the build and for the simulation (1800)
  --work DIR      build folder (build/bist_gate)
Default paths are relative to the repository, given paths to the caller.
EOF
}

declare -A input=()
test=bist
seed=1
limit=1800
work=

while (($#)); do
  case $1 in
    --top|--xor|--slice|--test|--seed|--timeout|--work)
      (($# >= 2)) || give_up "$1 takes a value"
      case $1 in
        --top)     input[ece_top]=$(realpath -m -- "$2") ;;
        --xor)     input[ece_xor]=$(realpath -m -- "$2") ;;
        --slice)   input[ece_slice]=$(realpath -m -- "$2") ;;
        --test)    test=$2 ;;
        --seed)    seed=$2 ;;
        --timeout) limit=$2 ;;
        --work)    work=$(realpath -m -- "$2") ;;
      esac
      shift 2
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage
      give_up "unknown argument $1"
      ;;
  esac
done

cd "$(dirname "$judge")/.."
root=$PWD
: "${input[ece_top]:=$root/build/ece_top/final/final.v}"
: "${input[ece_xor]:=$root/build/ece_xor/final/final.v}"
: "${input[ece_slice]:=$root/build/ece_slice/final/final.v}"
: "${work:=$root/build/bist_gate}"

case $test in
  bist|bist_fault) ;;
  *) give_up "--test is bist or bist_fault, not $test" ;;
esac
[[ $seed =~ ^[1-9][0-9]*$ && $limit =~ ^[1-9][0-9]*$ ]] || give_up "--seed and --timeout take positive whole numbers"
[[ -d ${FLOW_HOME:-}/platforms/asap7/verilog/stdcell ]] || give_up "no ASAP7 cell models under \$FLOW_HOME"
mkdir -p "$work" || give_up "cannot create $work"

echo "bist_gate_cycles: test $test, seed $seed"
for block in ece_top ece_xor ece_slice; do
  printf '  %-10s %s\n' "$block" "${input[$block]}"
done

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The kit ships models of its RVT cells only, so SLVT and LVT cells are read
# as their RVT twins, which have the same function. Instances without a
# single connection are the tap, filler and decap cells of a database; they
# carry no signal and are left out.
started=$SECONDS
for block in ece_top ece_xor ece_slice; do
  netlist=${input[$block]}
  [[ -f $netlist ]] || give_up "no $block netlist at $netlist"

  if [[ $netlist == *.odb ]]; then
    written=$work/$block.db.v
    rm -f "$written"
    openroad -exit -no_splash /dev/stdin > "$work/$block.write.log" 2>&1 <<EOF
read_db {$netlist}
write_verilog {$written}
EOF
    [[ -s $written ]] || give_up "openroad could not write $netlist as Verilog ($work/$block.write.log)"
    netlist=$written
  fi

  sed -E -e 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' \
         -e '/^\s*module\s/b' \
         -e '/^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;\s*$/d' \
         "$netlist" > "$work/$block.v" || give_up "cannot copy $netlist"
  grep -Eq "^\s*module\s+$block\b" "$work/$block.v" || give_up "$netlist defines no module $block"
  left_out=$(( $(grep -c '' "$netlist") - $(grep -c '' "$work/$block.v") ))
  instances=$(grep -E '^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(' "$work/$block.v" | grep -Evc '^\s*module\s')
  printf '  %-10s %d instances, %d physical-only left out\n' "$block" "$instances" "$left_out"
done

grep -Eq '^\s*ece_xor\s+u_xor\s*\(' "$work/ece_top.v" || give_up "the top netlist has no u_xor"
slices=$(grep -Ec '^\s*ece_slice\s+u_slice[0-3]\s*\(' "$work/ece_top.v")
((slices == 4)) || give_up "the top netlist has $slices of the instances u_slice0 to u_slice3"

# ----------------------------------------------------------------------------
# Flip-flop and latch models
# ----------------------------------------------------------------------------
# The kit models its flip-flops, latches and clock gates with UDP tables,
# which Verilator does not read. They are replaced by zero-delay models with
# the kit's pins, and the clock gates by the project's own ICGx2 model and
# copies of it for the other drives.
models=$work/sequential_cells.v
{
  for drive in 1 2 3 4; do
    printf 'module SDFHx%d_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);\n' "$drive"
    printf '  always @(posedge CLK) QN <= !(SE ? SI : D);\nendmodule\n'
    printf 'module SDFLx%d_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);\n' "$drive"
    printf '  always @(negedge CLK) QN <= !(SE ? SI : D);\nendmodule\n'
  done
  for drive in 1 2 3; do
    printf 'module DFFHQNx%d_ASAP7_75t_R (output reg QN, input D, CLK);\n' "$drive"
    printf '  always @(posedge CLK) QN <= !D;\nendmodule\n'
    printf 'module DFFLQNx%d_ASAP7_75t_R (output reg QN, input D, CLK);\n' "$drive"
    printf '  always @(negedge CLK) QN <= !D;\nendmodule\n'
    printf 'module DHLx%d_ASAP7_75t_R (output reg Q, input D, CLK);\n' "$drive"
    printf '  always @(CLK or D) if (CLK) Q <= D;\nendmodule\n'
    printf 'module DLLx%d_ASAP7_75t_R (output reg Q, input D, CLK);\n' "$drive"
    printf '  always @(CLK or D) if (!CLK) Q <= D;\nendmodule\n'
  done
  # The top's gate copies are ICGx4; every other drive of the kit's gate
  # takes the ICGx2 model's behaviour.
  for drive in 1 3 4 5; do
    printf 'module ICGx%d_ASAP7_75t_R (input CLK, ENA, SE, output GCLK);\n' "$drive"
    printf '  reg enable_latched;\n  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;\n'
    printf '  assign GCLK = CLK & enable_latched;\nendmodule\n'
  done
  printf 'module DFFHQx4_ASAP7_75t_R (output reg Q, input D, CLK);\n'
  printf '  always @(posedge CLK) Q <= D;\nendmodule\n'
  printf 'module DFFLQx4_ASAP7_75t_R (output reg Q, input D, CLK);\n'
  printf '  always @(negedge CLK) Q <= D;\nendmodule\n'
} > "$models"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The testbench's files come from design.json, with the netlists and cell
# models in place of the RTL. A build is reused while its sources and
# command line are unchanged, since both tests run from one image.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mapfile -t bench < <(jq -r '.bench.files[]' design.json)
bench_top=$(jq -r '.bench.top' design.json)
timescale=$(jq -r '.bench.timescale' design.json)
((${#bench[@]})) || give_up "design.json lists no testbench files"

sources=("${bench[@]}"
         "$cells"/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE}_RVT_TT_201020.v
         "$models" sim/cells/ICGx2_ASAP7_75t_R.v
         "$work/ece_top.v" "$work/ece_xor.v" "$work/ece_slice.v")
for source in "${sources[@]}"; do
  [[ -f $source ]] || give_up "missing source $source"
done

build=(verilator --binary --timing -j 4 --timescale "$timescale"
       -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-INITIALDLY -Wno-ZERODLY
       --x-initial unique --x-assign unique
       --top-module "$bench_top" -Mdir "$work/obj" -o bench
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"
       "${sources[@]}")
key=$( { verilator --version; echo "${build[*]}"; sha256sum "${sources[@]}"; } | sha256sum)

if [[ -x $work/obj/bench && -f $work/build.key && $(cat "$work/build.key") == "$key" ]]; then
  echo "  build      reused from $work/obj"
else
  rm -f "$work/build.key" "$work/obj/bench"
  timeout "$limit" "${build[@]}" > "$work/build.log" 2>&1
  status=$?
  if ((status == 124)); then
    give_up "the build ran past $limit s ($work/build.log)"
  fi
  if ((status != 0)) || [[ ! -x $work/obj/bench ]]; then
    grep -m 10 '%Error' "$work/build.log"
    give_up "verilator failed ($work/build.log)"
  fi
  echo "$key" > "$work/build.key"
  echo "  build      $((SECONDS - started)) s"
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# Flops start from random values, since a netlist has no initial state.
# Output is line-buffered so that a run cut by the limit keeps its log.
log=$work/$test.log
failures=()
started=$SECONDS
timeout "$limit" stdbuf -oL "$work/obj/bench" "+test=$test" "+seed=$seed" \
  +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
status=$?
if ((status == 124)); then
  failures+=(--failure "the simulation ran past $limit s")
elif ((status != 0)); then
  failures+=(--failure "the simulation exited with status $status")
fi
echo "  simulation $((SECONDS - started)) s, log $log"
echo

python3 "$judge" --log "$log" "${failures[@]}"
