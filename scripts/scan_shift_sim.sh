#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

netlist=${1:+$(realpath -m "$1")}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
work=${SCAN_SHIFT_DIR:-build/scan_shift}
placed=build/t2_estimator/place/3_place.odb
mkdir -p "$work"

# Write the netlist from the placed database unless one is given
if [[ -n $netlist ]]; then
  [[ -f $netlist ]] || fail "missing $netlist"
  echo "scan_shift: tracing the chains of $netlist"
  export SCAN_NETLIST=$netlist
else
  netlist=$work/3_place.v
  [[ -f $placed ]] || fail "missing $placed, run make place first"
  echo "scan_shift: writing $netlist and tracing its chains"
  export SCAN_NETLIST=$netlist SCAN_DATABASE=$placed
fi

# Trace each chain from scan_in to scan_out
export SCAN_LENGTHS=$work/chain_lengths.txt
rm -f "$SCAN_LENGTHS"
if ! openroad -no_init -threads 4 -exit scripts/scan_chains.tcl > "$work/trace.log" 2>&1; then
  grep -E "^(Chain|Error)" "$work/trace.log" || tail -n 20 "$work/trace.log"
  fail "the chains could not be traced, see $work/trace.log"
fi
grep "^Chain" "$work/trace.log"
mapfile -t length_args < <(awk '{ print "+length" $1 "=" $2 }' "$SCAN_LENGTHS")
(( ${#length_args[@]} == 8 )) || fail "$SCAN_LENGTHS holds ${#length_args[@]} chains, not 8"

# Give every flop a clock-to-Q delay in a copy of the kit's cell models.
# Icarus evaluates the zero-delay models in delta cycles, so a flop whose clock
# passes a buffer or clock gate would otherwise capture the bit that its
# predecessor launched on the same edge.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sed -E 's/^(\s*ihp_dff_\w+) \(int_fwire_IQ,/\1 #0.1 (int_fwire_IQ,/' \
  "$cells/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
grep -q "ihp_dff_r #0.1" "$work/sg13g2_stdcell.v" || fail "no flop delay could be set in the cell models"

# Take the SRAM models that the netlist instantiates
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
model_files=("$cells/sg13g2_udp.v" "$work/sg13g2_stdcell.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(awk '$1 ~ /^RM_IHPSG13_/ { print $1 }' "$netlist" | sort -u); do
  model_files+=("$sram_models/$macro.v")
done
for file in "${model_files[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# Compile
# FUNCTIONAL selects the SRAM models without timing checks.
echo "scan_shift: compiling with Icarus"
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
    "$netlist" "${model_files[@]}" tb/scan_shift_tb.sv > "$work/compile.log" 2>&1; then
  grep -E "error" "$work/compile.log" | head -20
  fail "Icarus could not compile the netlist, see $work/compile.log"
fi

# Simulate
echo "scan_shift: simulating"
status=0
vvp -n "$work/scan_shift.vvp" "${length_args[@]}" 2>&1 | tee "$work/sim.log" || status=$?

if grep -q "^FAIL" "$work/sim.log"; then
  exit 1
fi
(( status == 0 )) || fail "vvp stopped with status $status"
grep -q "^PASS scan_shift" "$work/sim.log" || fail "the simulation ended without a verdict"
