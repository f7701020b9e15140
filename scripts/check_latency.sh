#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

out=${LATENCY_OUT:-build/scripts/latency}
mkdir -p "$out"

# a netlist, or a copy of the RTL with a planted fault, replaces the RTL list
if [[ -z ${DESIGN_FILES:-} ]]; then
  DESIGN_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

defines=()
if [[ -n ${BOUNDARIES_PER_WORD:-} ]]; then
  defines+=("-DBOUNDARIES_PER_WORD=$BOUNDARIES_PER_WORD")
fi

library=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$library"/sg13g2_sram/verilog/RM_IHPSG13_1P_{512x64,256x64,256x48,64x64}_c2_bm_bist.v
  "$library"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$library"/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  "$library"/sg13g2_stdcell/verilog/sg13g2_udp.v
)

# compile
# shellcheck disable=SC2086
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s latency_tb -o "$out/latency.vvp" \
    tests/latency/latency_tb.sv $DESIGN_FILES "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v 'sorry:' "$out/compile.log" | head -20
  echo "check-latency: FAIL, the bench did not compile (see $out/compile.log)"
  exit 1
fi

# simulate
timeout 120 vvp -n "$out/latency.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^latency:' "$out/sim.log"

if ((status != 0)); then
  echo "check-latency: FAIL, vvp ended with status $status (see $out/sim.log)"
  exit 1
fi
if grep -q '^latency: FAIL' "$out/sim.log" || ! grep -q '^latency: PASS' "$out/sim.log"; then
  echo "check-latency: FAIL"
  exit 1
fi
echo "check-latency: PASS"
