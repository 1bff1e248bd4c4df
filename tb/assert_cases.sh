#!/usr/bin/env bash
# ============================================================================
# assert_cases.sh
# Bound assertions on the RTL and on broken copies
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
root=$(pwd -P)

usage() {
  cat <<'EOF'
usage: tb/assert_cases.sh [options]
  --from DIR    signoff bench folder whose Verilator command is repeated
                (the newest build/signoff/*/bench)
  --case NAME   rtl, or one broken copy: flush_values_held,
                flush_start_idle, write_register_fresh, read_bus_valid,
                reset_delta_unused, response_held
                (all)
  --work DIR    build folder (build/assert_cases)
  --jobs N      runs side by side, at most 4 (4)
The rtl case runs every bench run on the RTL with tb/ece_tb_asserts.sv bound
in, and passes when each ends in BENCH PASS with no assertion failed. Each
broken case copies rtl/, breaks the invariant that its assertion states, and
passes only when that assertion fails in the named run.
EOF
}

from=""
only=""
work=build/assert_cases
jobs=4

while [ $# -gt 0 ]; do
  case $1 in
    --from) from=$2; shift 2 ;;
    --case) only=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
[ "$jobs" -ge 1 ] && [ "$jobs" -le 4 ] || { echo "error: --jobs must be 1 to 4"; exit 2; }

# ----------------------------------------------------------------------------
# Bench build command
# ----------------------------------------------------------------------------

# The signoff bench build is repeated word for word, so that the cases use
# its simulator, options, cell models and probe. Only the RTL folder, the
# object folder and the bound assertions change.
if [ -z "$from" ]; then
  from=$(ls -td build/signoff/*/bench 2>/dev/null | while read -r folder; do
           [ -f "$folder/build.log.cmd" ] && [ -f "$folder/compile.log.cmd" ] && { echo "$folder"; break; }
         done)
fi
if [ -z "$from" ] || [ ! -f "$from/build.log.cmd" ]; then
  echo "error: no signoff bench build found; run"
  echo "  signoff run signoff/ece_top.toml --only bench --out build/signoff/NAME"
  exit 1
fi
from=$(cd "$from" && pwd -P)
build_cmd=$(cat "$from/build.log.cmd")
cmd_root=$(sed -n 's/^cd \([^ ]*\) && verilator .*/\1/p' <<<"$build_cmd")
if [ -z "$cmd_root" ] || ! grep -q -- "--Mdir $from/obj " <<<"$build_cmd"; then
  echo "error: $from/build.log.cmd is not a signoff bench build"
  exit 1
fi
if [ "$cmd_root" != "$root" ]; then
  echo "error: $from was built from $cmd_root, not from $root"
  exit 1
fi

mapfile -t runs < <(python3 -c '
import json
for entry in json.load(open("design.json"))["bench"]["plusargs"]:
    print(entry)
')
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
[ ${#runs[@]} -gt 0 ] || { echo "error: design.json lists no bench runs"; exit 1; }

mkdir -p "$work"
work=$(cd "$work" && pwd -P)

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

# Each break is one file and sed expressions, the run that shows it, and the
# assertion that must fail there.
case_file() {
  case $1 in
    flush_values_held|flush_start_idle) echo ece_sequencer.sv ;;
    write_register_fresh|reset_delta_unused) echo ece_slice.sv ;;
    read_bus_valid) echo ece_flush_arbiter.sv ;;
    response_held) echo ece_csr_regs.sv ;;
  esac
}

case_run() {
  case $1 in
    flush_values_held|flush_start_idle|write_register_fresh|read_bus_valid) echo "+test=evict" ;;
    reset_delta_unused|response_held) echo "+test=core_reset" ;;
  esac
}

# The sequencer raises the flush version at every flush read
# The sequencer starts the next flush once the last read is issued
# Slice rd_valid rises in the cycle that loads the write register
# The flush arbiter takes every read bus, valid or not
# The slice takes the core reset one edge after the XOR partition
# The register file sets response_error in every core reset cycle
case_break() {
  local file=$1
  case $2 in
    flush_values_held)
      sed -i \
        -e "s/^    if (flush_fetch) begin\$/    if (flush_fetch || read_issue) begin/" \
        -e "s/^      flush_version <= version\[flush_slot\];\$/      flush_version <= version[flush_slot] + {15'b0, read_issue};/" \
        "$file"
      grep -q "if (flush_fetch || read_issue) begin" "$file" && grep -q "{15'b0, read_issue}" "$file"
      ;;
    flush_start_idle)
      sed -i \
        -e "s/end else if (flush_done) begin/end else if (flush_done || read_index[9]) begin/" \
        "$file"
      grep -q "flush_done || read_index\[9\]" "$file"
      ;;
    write_register_fresh)
      sed -i \
        -e "s/^      rd_valid <= modify_is_read;\$/      rd_valid <= read_valid \&\& read_is_read;/" \
        "$file"
      grep -q "rd_valid <= read_valid && read_is_read;" "$file"
      ;;
    read_bus_valid)
      sed -i \
        -e "s/^      bus_select = bus_select | (read_data\[256\*p +: 256\] \& {256{read_valid\[p\]}});\$/      bus_select = bus_select | read_data[256*p +: 256];/" \
        "$file"
      grep -q "bus_select = bus_select | read_data\[256\*p +: 256\];" "$file"
      ;;
    reset_delta_unused)
      sed -i \
        -e "s/^  logic reset_n;\$/  logic reset_n;\n  logic reset_early;/" \
        -e "s/^    reset_n <= rst_n;\$/    reset_early <= rst_n;\n    reset_n     <= reset_early;/" \
        "$file"
      grep -q "reset_n     <= reset_early;" "$file" && grep -q "logic reset_early;" "$file"
      ;;
    response_held)
      sed -i \
        -e "s/^      if (pending) begin\$/      if (1'b1) begin/" \
        "$file"
      grep -q "^      if (1'b1) begin\$" "$file"
      ;;
    *)
      return 1
      ;;
  esac
}

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

build_case() {
  local name=$1
  local folder=$work/$name
  local command

  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  if [ "$name" != rtl ]; then
    local file
    file=$folder/rtl/$(case_file "$name")
    if ! case_break "$file" "$name" || cmp -s "$file" "rtl/$(case_file "$name")"; then
      echo "$name: FAIL, the break did not apply to $(case_file "$name")"
      return 1
    fi
    diff -u "rtl/$(case_file "$name")" "$file" > "$folder/break.diff"
  fi

  command=${build_cmd//"$root/rtl/"/"$folder/rtl/"}
  command=${command//"$root/rtl "/"$folder/rtl "}
  command=${command//"--Mdir $from/obj"/"--Mdir $folder/obj"}
  command="$command $root/tb/ece_tb_asserts.sv"
  if ! grep -q -- "$folder/rtl/ece_top.sv" <<<"$command"; then
    echo "$name: FAIL, the build command does not take the copied RTL"
    return 1
  fi
  echo "$command" > "$folder/build.log.cmd"
  if ! (eval "$command") > "$folder/build.log" 2>&1; then
    echo "$name: FAIL, Verilator stopped; see $folder/build.log"
    return 1
  fi
  if ! make -s -C "$folder/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
       > "$folder/compile.log" 2>&1; then
    echo "$name: FAIL, the C++ build stopped; see $folder/compile.log"
    return 1
  fi
}

# Prints the log's name, then runs one bench run from the repository root
run_one() {
  local folder=$1
  local limit=$2
  shift 2
  local tag
  tag=$(sed 's/^+//; s/ +/,/g; s/ //g' <<<"$*")
  echo "$folder/run.$tag.log"
  # shellcheck disable=SC2086
  prlimit --fsize=50000000 --core=0 --stack=1000000000 timeout 600 "$folder/obj/bench" \
    +verilator+seed+1 $limit "$@" "+period_ns=$period" > "$folder/run.$tag.log" 2>&1
}

verdict_of() {
  grep -v -e '^$' -e '^SIGNOFF ' -e '^FIGURE ' -e '^- ' "$1" | tail -n 1
}

check_rtl() {
  local folder=$work/rtl
  local failed=0
  local log
  export -f run_one
  export period
  for entry in "${runs[@]}"; do
    echo "$entry"
  done | xargs -P "$jobs" -I{} bash -c 'run_one "$0" "" {} > /dev/null' "$folder"
  for entry in "${runs[@]}"; do
    log=$folder/run.$(sed 's/^+//; s/ +/,/g; s/ //g' <<<"$entry").log
    if grep -q "Assertion failed" "$log"; then
      echo "rtl: FAIL, $entry: $(grep -m 1 "Assertion failed" "$log")"
      failed=1
    elif [ "$(verdict_of "$log")" != "BENCH PASS" ]; then
      echo "rtl: FAIL, $entry ends with '$(verdict_of "$log")'; see $log"
      failed=1
    else
      echo "rtl: $entry BENCH PASS, no assertion failed"
    fi
  done
  return $failed
}

# Several assertions may fail in one cycle, so the error limit is raised to
# let each print before the run stops.
check_broken() {
  local name=$1
  local folder=$work/$name
  local log
  local line
  # shellcheck disable=SC2046
  log=$(run_one "$folder" "+verilator+error+limit+20" $(case_run "$name"))
  line=$(grep -m 1 "Assertion failed in .*\.$name:" "$log")
  if [ -n "$line" ]; then
    echo "$name: PASS, $(case_run "$name") on the broken copy: $line"
    return 0
  fi
  echo "$name: FAIL, $name did not fire in $(case_run "$name"); the run ends with '$(verdict_of "$log")'; see $log"
  return 1
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

cases=(rtl flush_values_held flush_start_idle write_register_fresh read_bus_valid reset_delta_unused response_held)
if [ -n "$only" ]; then
  if [[ " ${cases[*]} " != *" $only "* ]]; then
    echo "error: no case $only"
    exit 2
  fi
  cases=("$only")
fi

echo "bench command from $from"
failures=0
for name in "${cases[@]}"; do
  if ! build_case "$name"; then
    failures=$((failures + 1))
    continue
  fi
  if [ "$name" = rtl ]; then
    check_rtl || failures=$((failures + 1))
  else
    check_broken "$name" || failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "ASSERT CASES FAIL: $failures of ${#cases[@]} cases"
  exit 1
fi
echo "ASSERT CASES PASS: ${#cases[@]} cases"
