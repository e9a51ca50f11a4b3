#!/bin/bash
# tools/hooks/lockstep.sh DESIGN_DIR TB_DIR RUNS_DIR PLUSARGS..
# Runs one bench test on the lockstep wrapper, in a folder named after the test.
set -uo pipefail
design=$1
tb=$2
name=$(echo "${*:4}" | sed 's/+test=//; s/ +/_/g; s/[+=]//g')
out=$3/$name
shift 3
mkdir -p "$out"

seed=1
for arg in "$@"; do
  case $arg in
    +seed=*) seed=${arg#+seed=} ;;
  esac
done
sources=()
while read -r file; do
  sources+=("$design/$file")
done < "$design/sources.txt"

# One simulation thread, since the make target runs two tests side by side.
poppy sim --timescale 1ns/1ps --seed "$seed" --top dmu_tb --threads 1 --build-threads 1 \
  "$tb/models/fakeram_256x128.sv" "$tb/models/ICGx1_ASAP7_75t_L.sv" "${sources[@]}" \
  "$tb/dmu_model.sv" "$tb/dmu_tb.sv" "$@" \
  > "$out/sim.log" 2>&1
status=$?
lockstep=$(grep -o "LOCKSTEP \(PASS\|FAIL\).*" "$out/sim.log")
bench=$(grep -m 1 "^BENCH" "$out/sim.log")
echo "$name: ${lockstep:-LOCKSTEP FAIL: no verdict} (${bench:-no bench verdict})"
if [ $status -ne 0 ] || [[ $lockstep != "LOCKSTEP PASS"* ]] || [[ $bench != "BENCH PASS" ]]; then
  grep -o "LOCKSTEP MISMATCH.*" "$out/sim.log" | head -3 | sed "s/^/$name: /"
  [ -n "$lockstep" ] || tail -3 "$out/sim.log"
  exit 1
fi
