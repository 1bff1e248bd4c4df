#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh
# Whole sign-off of every level and the project's checks
# ============================================================================
# Run by 'make signoff' once every level is built. Every step runs, and the
# script fails at the end if any step failed or could not run.
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()

step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# ----------------------------------------------------------------------------
# Sign-off command, partitions first
# ----------------------------------------------------------------------------
for level in ece_slice ece_xor ece_top; do
  step "signoff $level" signoff run signoff/$level.toml --out build/signoff/$level
done

# ----------------------------------------------------------------------------
# Project checks on the final databases
# ----------------------------------------------------------------------------
# Utilization is a target at RTL freeze, so it is judged on the placed
# partitions, before the tree and repair buffers.
for block in ece_slice ece_xor; do
  step "scan shift $block" scripts/scan_shift_sim.py build/$block/final/final.odb --top $block --work build/scan/$block
  step "slvt $block"       scripts/slvt_share.py build/$block/final/final.odb
  step "floorplan $block"  openroad -python -exit scripts/check_floorplan.py build/$block/final/final.odb \
                             --setup flow/$block/config.mk
  step "utilization $block" openroad -python -exit scripts/check_floorplan.py build/$block/place/3_place.odb \
                             --setup flow/$block/config.mk --freeze
done
step "slvt ece_top"      scripts/slvt_share.py build/ece_top/final/final.odb

# The sign-off deck drops M1 to M3 spacing markers at edges of 36 nm or
# less and samples a large die's windows, so the 18 nm minimum is measured
# here on every level's whole GDS.
for level in ece_slice ece_xor ece_top; do
  step "metal space $level" scripts/check_metal_space.py build/$level/final/final.gds --threads 4 \
                              --places build/metal_space/$level.txt
done
step "floorplan ece_top" openroad -python -exit scripts/check_floorplan.py build/ece_top/final/final.odb \
                           --setup flow/ece_top/config.mk
step "partition wires ece_top" scripts/check_partition_wires.py build/ece_top/final/6_final.def \
                                 build/ece_slice/views/ece_slice.lef build/ece_xor/views/ece_xor.lef
step "scan shift ece_top" scripts/scan_shift_sim.py build/ece_top/final/final.v \
                            build/ece_xor/final/final.v build/ece_slice/final/final.v \
                            --top ece_top --block-size 4 --work build/scan/ece_top
step "four-state gates" scripts/xprop_sim.py --work build/xprop/gates --netlist build/ece_top/final/final.v \
                          --netlist build/ece_xor/final/final.v --netlist build/ece_slice/final/final.v

# The bound assertions reach inside the design, which the sign-off bench
# may not, so they run on the sign-off bench's own build command.
step "bench assertions"  tb/assert_cases.sh --from build/signoff/ece_top/bench --work build/assert_cases

step "flat timing"      scripts/flat_timing.sh
step "bist gate cycles" scripts/bist_gate_cycles.sh --work build/bist_gate

# The BIST count must fail when the bench damages a macro, and on that
# macro's fail bit, not on a run that could not start.
damaged_macro_caught() {
  mkdir -p build/bist_gate
  ! scripts/bist_gate_cycles.sh --test bist_fault --work build/bist_gate > build/bist_gate/fault.log 2>&1 &&
    grep -q 'u_slice2 fail bits .*(u_mem_b1_d0_h1) *FAIL' build/bist_gate/fault.log
}
step "bist gate cycles, damaged macro" damaged_macro_caught

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if ((${#failed[@]})); then
  printf 'signoff_all: failed: %s\n' "${failed[*]}"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "signoff_all: every level and check passed"
echo "1 passed, 0 failed"
