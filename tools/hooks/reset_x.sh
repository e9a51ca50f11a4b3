#!/bin/bash
# tools/hooks/reset_x.sh OUT_DIR RTL_FILES..
set -uo pipefail
out=$1
shift
mkdir -p "$out"

poppy sim --timescale 1ns/1ps --seed 1 --top dmu_reset_x_tb \
  tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv "$@" tb/dmu_reset_x_tb.sv \
  > "$out/sim.log" 2>&1
status=$?
grep -E "^(RESET X|[0-9]+ core)|X on " "$out/sim.log" | head -14
if [ $status -ne 0 ] || ! grep -q "^RESET X PASS" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  exit 1
fi
