#!/usr/bin/env bash
# Four-state reset simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

# Take another design file as the argument, and another work folder from FOUR_STATE_DIR
design=${1:-design.json}
work=${FOUR_STATE_DIR:-build/four_state}

# Collect the RTL and the SRAM models that design.json names
echo "four_state: reading $design"
mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t macros < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["macros"]))' "$design")

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
model_files=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
  model_files+=("$sram_models/$macro.v")
done

(( ${#rtl_files[@]} > 0 )) || fail "$design lists no files"
for file in "${rtl_files[@]}" "${model_files[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done
echo "four_state: ${#rtl_files[@]} RTL files, ${#macros[@]} SRAM models"

# Compile
# FUNCTIONAL selects the SRAM models without timing checks.
mkdir -p "$work"
echo "four_state: compiling"
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
    "${rtl_files[@]}" "${model_files[@]}" tb/cells/sg13g2_slgcp_1.v tb/four_state_tb.sv \
    > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -40
  fail "Icarus could not compile the design, see $work/compile.log"
fi

# Simulate
echo "four_state: simulating"
status=0
vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/sim.log" || status=$?

if grep -q "^FAIL" "$work/sim.log"; then
  exit 1
fi
(( status == 0 )) || fail "vvp stopped with status $status"
grep -q "^PASS four_state" "$work/sim.log" || fail "the simulation ended without a verdict"
