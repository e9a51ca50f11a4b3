#!/bin/bash
set -uo pipefail
out=$1
probe=$2
tb=$3
shift 3
mkdir -p "$out"

# Test arguments begin with a plus sign, and the rest are RTL files.
plusargs=()
rtl=()
seed=1
for arg in "$@"; do
  case $arg in
    +seed=*) seed=${arg#+seed=}; plusargs+=("$arg") ;;
    +*) plusargs+=("$arg") ;;
    *) rtl+=("$arg") ;;
  esac
done

poppy sim --timescale 1ns/1ps --seed "$seed" --top dmu_tb --threads 4 --build-threads 4 \
  "$tb/models/fakeram_256x128.sv" "$tb/models/ICGx1_ASAP7_75t_L.sv" "${rtl[@]}" \
  "$tb/dmu_model.sv" "$tb/dmu_tb.sv" "$probe" "${plusargs[@]}" +period_ns=0.714 \
  > "$out/sim.log" 2>&1
status=$?
grep -E "^(BENCH|FIGURE)" "$out/sim.log"
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/sim.log"; then
  tail -5 "$out/sim.log"
  exit 1
fi
