#!/usr/bin/env bash
# Read-to-estimate latency check

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL latency: $*"
  exit 1
}

# Take the specification's bound from a read address to its estimate
limit=9
work=${LATENCY_DIR:-build/latency}

# Check the tools and the SRAM models
command -v verilator > /dev/null || fail "verilator is not on PATH"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Collect the design, the bench and its runs from design.json
design_value() {
  python3 -c 'import json, sys
value = json.load(open("design.json"))
for key in sys.argv[1:]:
    value = value[int(key)] if key.isdigit() else value[key]
print("\n".join(map(str, value)) if isinstance(value, list) else value)' "$@"
}
mapfile -t rtl_files < <(design_value files)
mapfile -t macros < <(design_value macros)
mapfile -t bench_files < <(design_value bench files)
mapfile -t runs < <(design_value bench plusargs)
period_ns=$(design_value clocks 0 period_ns) || fail "design.json gives no clk_dsp period"

model_files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/cells/sg13g2_slgcp_1.v)
for macro in "${macros[@]}"; do
  model_files+=("$sram_models/$macro.v")
done
for file in "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" tb/latency_monitor.sv; do
  [[ -f $file ]] || fail "missing $file"
done
(( ${#rtl_files[@]} > 0 )) || fail "design.json lists no RTL files"
(( ${#runs[@]} > 0 )) || fail "design.json lists no bench runs"

# Build the bench with the monitor bound into the estimate path
# FUNCTIONAL selects the SRAM models without timing checks.
mkdir -p "$work"
echo "latency: building the bench with Verilator in $work"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j "$(nproc)" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module t2_estimator_tb --Mdir "$work/obj" -o bench -Itb -Imodel -Irtl \
    "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" tb/latency_monitor.sv \
    > "$work/build.log" 2>&1; then
  grep -E "%Error" "$work/build.log" | head -20
  fail "Verilator could not build the bench, see $work/build.log"
fi

# Run every bench run, keeping its latency summary even when it fails
problems=()
: > "$work/figures.txt"
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$work/run.$name.log
  echo "latency: running $run"
  status=0
  # shellcheck disable=SC2086
  timeout 120 "$work/obj/bench" $run +period_ns="$period_ns" > "$log" 2>&1 || status=$?
  if (( status != 0 )); then
    problems+=("$run stopped with status $status, see $log")
  elif grep -qE "BENCH FAIL|%Error|Assertion failed" "$log" || ! grep -q "^BENCH PASS" "$log"; then
    problems+=("$run did not pass, see $log")
  fi
  if grep -q "^LATENCY " "$log"; then
    grep "^latency_monitor: " "$log" | sed "s/^latency_monitor: /  /"
    grep "^LATENCY " "$log" >> "$work/figures.txt"
  else
    problems+=("$run printed no latency summary")
  fi
done
[[ -s $work/figures.txt ]] || fail "no run printed a latency summary"

# Combine the runs, adding the counts and taking the worst of the worst cases
read -r planned planned_worst cubic linear head head_worst head_over leading leading_worst leading_off delayed delayed_worst p2 p2_worst errors < <(awk '
  {
    for (i = 2; i < NF; i += 2) {
      if ($i !~ /worst/)
        total[$i] += $(i + 1)
      else if (!($i in total) || $(i + 1) > total[$i])
        total[$i] = $(i + 1)
    }
  }
  END {
    print total["planned"] + 0, total["planned_worst"] + 0, total["cubic"] + 0, total["linear"] + 0,
          total["head"] + 0, total["head_worst"] + 0, total["head_over"] + 0, total["leading"] + 0,
          total["leading_worst"] + 0, total["leading_off"] + 0, total["delayed"] + 0,
          total["delayed_worst"] + 0, total["p2"] + 0, total["p2_worst"] + 0, total["errors"] + 0
  }
' "$work/figures.txt")

# Report each class of read, from its read address or copy read to the first estimate that uses its column
echo "latency: $planned bank reads with a plan (cubic $cubic, linear $linear), worst $planned_worst cycles"
echo "latency: $head head columns read from their copies, worst $head_worst cycles, $head_over over $limit"
echo "latency: $leading head columns read from the banks after a change of W without a P2, worst $leading_worst cycles"
echo "latency: $delayed reads delayed by a bank write, worst $delayed_worst cycles"
echo "latency: $p2 P2 delay-line reads, worst $p2_worst cycles"
(( errors == 0 )) || problems+=("the monitor lost track of a read or an estimate $errors times")
(( planned > 0 )) || problems+=("no bank read with a plan was measured")
(( head > 0 )) || problems+=("no head column was measured")
(( cubic > 0 && linear > 0 && p2 > 0 )) || problems+=("the runs measured no cubic, no linear or no P2 read")
(( planned_worst <= limit )) || problems+=("$planned_worst cycles from a read address to its estimate, the limit is $limit")
(( head_worst <= limit && head_over == 0 )) || problems+=("$head_over head columns over $limit cycles, worst $head_worst")
(( leading_off == 0 )) || problems+=("$leading_off head columns read from the banks took other than 9 + R - c cycles")

# Give the figures, then the verdict
echo "FIGURE latency_cycles $planned_worst"
echo "FIGURE latency_head_cycles $head_worst"
echo "FIGURE latency_head_columns $head"
echo "FIGURE latency_head_bank_reads $leading"
echo "FIGURE latency_head_bank_reads_cycles $leading_worst"
for problem in "${problems[@]}"; do
  echo "FAIL latency: $problem"
done
(( ${#problems[@]} == 0 )) || exit 1
echo "PASS latency: $planned_worst cycles for every bank read with a plan and $head_worst for every head column, the limit is $limit"
