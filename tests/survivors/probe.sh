#!/usr/bin/env bash
# Survivor probe: traces every output port of the design, cycle by cycle, in every
# sign-off bench run, once with no mutant and once with each mutant named, from three
# starts (+verilator+rand+reset 0, 1 and 2), and reports for each mutant the ports and
# cycles that differ, split by whether the port's valid was high or low.
#
# It is not a sign-off check. It reads the mutated design that a sign-off mutants run
# leaves in its folder (PROBE_MUTANTS, for example build/signoff/mutants/mutants),
# builds the bench with that run's own compile line and tests/survivors/port_probe.sv
# bound into the design, and compares the traces with tests/survivors/compare.py.
# It exits 1 when some mutant changes some port in some cycle.
set -uo pipefail
cd "$(dirname "$0")/../.."

mutants=${PROBE_MUTANTS:-build/signoff/mutants/mutants}
out=${PROBE_OUT:-build/scripts/survivor-probe}
jobs=${PROBE_JOBS:-6}
mutants=$(realpath "$mutants")
[[ -f $mutants/mutants.csv && -f $mutants/bench0/build.log.cmd && -f $mutants/bench0/compile.log.cmd ]] || {
  echo "survivor probe: FAIL, no mutants run in $mutants"; exit 1; }

# the mutants to trace: PROBE_NUMBERS, else every survivor of the run
numbers=${PROBE_NUMBERS:-$(awk -F, 'NR > 1 && $3 == "survived" { print $1 }' "$mutants/mutants.csv" | tr '\n' ' ')}
[[ -n ${numbers// /} ]] || { echo "survivor probe: no survivor in $mutants/mutants.csv"; exit 0; }
# the selector's value with no mutant on, as the run's own bench runs give it
none=$(grep -ho 'signoff_mutant=[0-9]*' "$mutants"/bench0/*.log.cmd | head -1 | cut -d= -f2)
[[ -n $none ]] || { echo "survivor probe: FAIL, no bench run without a mutant in $mutants/bench0"; exit 1; }

rm -rf "$out"
mkdir -p "$out/logs"
# the run's compile line, from this checkout, with the port trace added
build=$(sed -e 's/^cd [^ ]* && //' -e "s#--Mdir [^ ]*#--Mdir $PWD/$out/obj#" "$mutants/bench0/build.log.cmd")
root=$(sed -n 's/^cd \([^ ]*\) && .*/\1/p' "$mutants/bench0/build.log.cmd")
build=${build//$root\//$PWD/}
if ! eval "$build tests/survivors/port_probe.sv" > "$out/build.log" 2>&1 ||
   ! make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/make.log" 2>&1; then
  echo "survivor probe: FAIL, the traced bench did not build (see $out/build.log, $out/make.log)"; exit 1
fi

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$out/runs.txt"
for number in $none $numbers; do
  for start in 0 1 2; do
    while read -r plusargs; do
      name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
      echo "$number $start $name $plusargs"
    done < "$out/runs.txt"
  done
done | xargs -P "$jobs" -L 1 bash -c 'bin=$0; period=$1; out=$2; number=$3; start=$4; name=$5; shift 5;
  timeout 600 "$bin" +verilator+seed+1 +verilator+rand+reset+$start "$@" +period_ns=$period \
    +signoff_mutant=$number > "$out/logs/$number.$start.$name.log" 2>&1' "$out/obj/bench" "$period" "$out"

python3 tests/survivors/compare.py "$out/logs" "$none" $numbers | tee "$out/report.txt"
exit "${PIPESTATUS[0]}"
