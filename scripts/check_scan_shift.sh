#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${SCAN_NETLIST:-build/flow/results/5_2_stitch.v}
chains=${SCAN_CHAINS_FILE:-build/flow/results/5_2_stitch_chains.txt}
out=${SCAN_OUT:-build/scan/shift}
mkdir -p "$out"
start=$SECONDS

for file in "$netlist" "$chains"; do
  if [[ ! -s $file ]]; then
    echo "check-scan-shift: FAIL, $file is missing"
    exit 1
  fi
done

# chain lengths
# Every scan flop of the netlist must be on a chain, so the lengths add up to their count.
declare -a lengths
for chain in 0 1 2 3 4 5 6 7; do
  lengths[chain]=$(awk -v chain="$chain" '$1 == chain' "$chains" | wc -l)
done
total=$(( ${lengths[0]} + ${lengths[1]} + ${lengths[2]} + ${lengths[3]} + ${lengths[4]} + ${lengths[5]} + ${lengths[6]} + ${lengths[7]} ))
flops=$(grep -cE '^ *sg13g2_sdf[a-z]+_[0-9]+ ' "$netlist")
echo "scan: $flops scan flops in $netlist, $total on chains: ${lengths[*]}"
if ((total != flops)); then
  echo "check-scan-shift: FAIL, $((flops - total)) scan flops are on no chain"
  exit 1
fi

# cell models
# Verilator takes the cells from the kit's Liberty. That leaves out the clock gate, whose
# model is in the bench folder, and the SRAMs, which stay black boxes because shifting
# never reads them.
library=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
macros=()
for macro in 512x64 256x64 256x48 64x64; do
  macros+=("$library/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib")
done
if ! yosys -q -l "$out/models.log" -p "
    read_liberty -ignore_miss_func $library/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $out/cells.v
    design -reset
    read_liberty -lib ${macros[*]}
    write_verilog -noattr -blackboxes $out/macros.v" > /dev/null 2>&1; then
  echo "check-scan-shift: FAIL, the cell models were not written (see $out/models.log)"
  exit 1
fi

# compile
# The dataflow optimizer and C++ optimization take most of the build time of a flat netlist
# and gain nothing over a run of a few thousand cycles, so both are off.
if ! verilator --binary --timing -j 2 -fno-dfg -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_shift_tb --Mdir "$out/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.v "$out/cells.v" "$out/macros.v" \
    "$netlist" > "$out/compile.log" 2>&1; then
  grep -E '%Error' "$out/compile.log" | head -20
  echo "check-scan-shift: FAIL, the bench did not compile (see $out/compile.log)"
  exit 1
fi

# simulate
arguments=()
for chain in 0 1 2 3 4 5 6 7; do
  arguments+=("+length$chain=${lengths[chain]}")
done
timeout 300 "$out/obj/Vscan_shift_tb" "${arguments[@]}" > "$out/sim.log" 2>&1
status=$?
grep '^scan:' "$out/sim.log"

if ((status != 0)); then
  echo "check-scan-shift: FAIL, the simulation ended with status $status (see $out/sim.log)"
  exit 1
fi
if grep -q '^scan: FAIL' "$out/sim.log" || ! grep -q '^scan: PASS' "$out/sim.log"; then
  echo "check-scan-shift: FAIL"
  exit 1
fi
echo "check-scan-shift: PASS in $((SECONDS - start)) s"
