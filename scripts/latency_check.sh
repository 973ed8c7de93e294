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
read -r measured worst p2 cubic linear waited waited_worst delayed_reads delayed_estimates delayed_worst errors < <(awk '
  BEGIN {
    split("worst waited_worst delayed_worst", worst_keys)
    for (k in worst_keys)
      total[worst_keys[k]] = -1
  }
  {
    for (i = 2; i < NF; i += 2) {
      if ($i !~ /worst/)
        total[$i] += $(i + 1)
      else if ($(i + 1) > total[$i])
        total[$i] = $(i + 1)
    }
  }
  END {
    print total["measured"] + 0, total["worst"], total["p2"] + 0, total["cubic"] + 0, total["linear"] + 0,
          total["waited"] + 0, total["waited_worst"], total["delayed_reads"] + 0, total["delayed_estimates"] + 0,
          total["delayed_worst"], total["errors"] + 0
  }
' "$work/figures.txt")

echo "latency: $measured estimates measured (P2 $p2, cubic $cubic, linear $linear), worst $worst cycles"
echo "latency: $waited estimates waited for their column, worst $waited_worst cycles"
echo "latency: $delayed_reads reads delayed by a bank write, $delayed_estimates estimates took one," \
     "worst $delayed_worst cycles from the first try"
(( errors == 0 )) || problems+=("the monitor lost track of a column or a carrier $errors times")
(( measured > 0 )) || problems+=("no estimate was measured")
(( p2 > 0 && cubic > 0 )) || problems+=("the runs measured no P2 or no cubic column")
(( worst <= limit )) || problems+=("$worst cycles from a read address to its estimate, the limit is $limit")

# Give the figure, then the verdict
(( measured == 0 )) || echo "FIGURE latency_cycles $worst"
for problem in "${problems[@]}"; do
  echo "FAIL latency: $problem"
done
(( ${#problems[@]} == 0 )) || exit 1
echo "PASS latency: $worst cycles, the limit is $limit"
