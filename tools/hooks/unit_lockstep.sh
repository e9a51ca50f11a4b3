#!/bin/bash
# tools/hooks/unit_lockstep.sh TOP LOG FILES..
# Runs one unit comparison of release 2.0.2 and release 3.0 and prints its verdict line.
set -uo pipefail
top=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
poppy sim --timescale 1ns/1ps --seed 1 --top "$top" --threads 1 --build-threads 1 "$@" > "$log" 2>&1
status=$?
verdict=$(grep -m 1 "TEST \(PASS\|FAIL\)" "$log")
echo "${verdict:-$top: no verdict}"
if [ $status -ne 0 ] || [[ $verdict != *"TEST PASS"* ]]; then
  grep -m 3 "MISMATCH" "$log"
  exit 1
fi
