#!/bin/bash
# tools/hooks/enable_activity.sh OUT_DIR PROBE TB_DIR RTL_FILES..
# Runs the bench's workload test with the enable probe bound into it.
set -uo pipefail
out=$1
probe=$2
tb=$3
shift 3
mkdir -p "$out"

poppy sim --timescale 1ns/1ps --seed 1 --top dmu_tb --threads 4 --build-threads 4 \
  "$tb/models/fakeram_256x128.sv" "$tb/models/ICGx1_ASAP7_75t_L.sv" "$@" \
  "$tb/dmu_model.sv" "$tb/dmu_tb.sv" "$probe" +test=workload +period_ns=0.714 \
  > "$out/sim.log" 2>&1
status=$?
grep -E "^(workload:|BENCH|FIGURE)" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  exit 1
fi
