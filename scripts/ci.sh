#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Checks run on every landing
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
log=build/ci
mkdir -p $log

# ----------------------------------------------------------------------------
# Lock and design at every level
# ----------------------------------------------------------------------------
signoff lock
for level in ece_top ece_xor ece_slice; do
  signoff run signoff/$level.toml --only lock,design --out build/signoff/ci.$level.design
done

# ----------------------------------------------------------------------------
# Testbench, coverage, mutants and partition placement side by side
# ----------------------------------------------------------------------------
# The partitions are tested where they stand, by the top's testbench, and
# the top's coverage and mutant draw cover the RTL of every level.
signoff run signoff/ece_top.toml --only bench --out build/signoff/ci.bench > $log/bench.log 2>&1 &
bench=$!
signoff run signoff/ece_top.toml --only coverage --out build/signoff/ci.coverage > $log/coverage.log 2>&1 &
coverage=$!
signoff run signoff/ece_top.toml --only mutants -j 4 --out build/signoff/ci.mutants > $log/mutants.log 2>&1 &
mutants=$!
make -j2 ece_slice-place-views ece_xor-place-views NUM_CORES=4 > $log/place.log 2>&1 || { tail -60 $log/place.log; exit 1; }
make ece_top-synth NUM_CORES=4 ECE_SLICE_VIEWS=build/ece_slice/place_views ECE_XOR_VIEWS=build/ece_xor/place_views \
  > $log/top_synth.log 2>&1 || { tail -60 $log/top_synth.log; exit 1; }

wait $bench || { cat $log/bench.log; exit 1; }
cat $log/bench.log
wait $coverage || { cat $log/coverage.log; exit 1; }
cat $log/coverage.log
wait $mutants || { cat $log/mutants.log; exit 1; }
cat $log/mutants.log

# ----------------------------------------------------------------------------
# Early sign-off of every level
# ----------------------------------------------------------------------------
signoff run signoff/ece_slice.toml --early build/ece_slice/place/3_place.odb --out build/signoff/ci.early.ece_slice
signoff run signoff/ece_xor.toml   --early build/ece_xor/place/3_place.odb   --out build/signoff/ci.early.ece_xor
signoff run signoff/ece_top.toml   --early build/ece_top/synth/synth.v       --out build/signoff/ci.early.ece_top \
  -D xor_views=build/ece_xor/place_views -D slice_views=build/ece_slice/place_views

# ----------------------------------------------------------------------------
# Floorplan and project checks
# ----------------------------------------------------------------------------
# The flat timing script must fail on each of its bad inputs. CI has no
# routed level, so they run on the placed partitions and the synthesized
# top with estimated parasitics.
scripts/flat_timing.sh --placed --cases --jobs 1 --threads 4 --work build/flat_timing_ci \
  > $log/flat_cases.log 2>&1 || { cat $log/flat_cases.log; exit 1; }
tail -3 $log/flat_cases.log

for block in ece_slice ece_xor; do
  openroad -python -exit scripts/check_floorplan.py build/$block/place/3_place.odb --setup flow/$block/config.mk
done
make check-floorplan-cases
scripts/xprop_sim.py --work build/xprop/rtl
scripts/scan_shift_sim.py tests/cases/scan/two_chains.v --top two_chains --work build/scan/two_chains

# The scan and SLVT checks must fail on their bad inputs. Their own failing
# lines go to a log, so that the last count printed is this script's.
! scripts/scan_shift_sim.py tests/cases/scan/two_chains_broken.v --top two_chains --work build/scan/two_chains_broken \
  > $log/scan_broken.log 2>&1
! scripts/slvt_share.py tests/cases/slvt/slvt_heavy.v > $log/slvt_heavy.log 2>&1
echo "scan and SLVT checks failed on their bad inputs, as they must"

# The metal spacing check must find a gap at a short edge on each layer
# and pass the same shapes drawn apart.
tests/cases/metal_space/make_cases.py build/metal_space
! scripts/check_metal_space.py build/metal_space/short_gap.gds > $log/metal_space_gap.log 2>&1
grep -q "metal_space_gaps 3 " $log/metal_space_gap.log
scripts/check_metal_space.py build/metal_space/clear.gds

# Every step above stops the script on failure, so reaching here means all
# 22 steps passed: lock, three design checks, bench, coverage, mutants,
# placement, top synthesis, three early runs, the flat timing cases, two
# floorplan checks, the floorplan cases, the four-state run, the scan case,
# the two bad inputs and the metal spacing cases.
echo "ci: 22 passed, 0 failed"
