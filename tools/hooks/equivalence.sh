#!/bin/bash
# tools/hooks/equivalence.sh NETLIST OUT_DIR RTL_FILES..
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real output folder with every input copied one folder below.
set -euo pipefail
netlist=$1
out=$2
shift 2
platform=$FLOW_HOME/platforms/asap7
stages=$(dirname "$netlist")/synth_stages

rm -rf "$out"
mkdir -p "$out/in/lib"
work=$(realpath "$out")

# LIBRARIES
libs=()
for vt in LVT RVT SLVT; do
  for file in SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
              AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz; do
    name=${file%.gz}
    zcat -f "$platform/lib/NLDM/asap7sc7p5t_$file" > "$work/in/lib/$name"
    libs+=("in/lib/$name")
  done
done
cp "$platform/lib/NLDM/fakeram_256x128.lib" "$work/in/lib/"
libs+=("in/lib/fakeram_256x128.lib")

# REFERENCE AND NETLIST
# Scan outputs exist only in the layout: they leave both designs.
gatesyn ref --top dmu $(printf -- '--lib %s ' "${libs[@]/#/$work/}") --remove-port scan_out \
  -o "$work/in/ref.v" "$@" > "$work/ref.log" 2>&1
perl -0pe 's/,\s*scan_out\b(?=[\s,)])//; s/\(\s*scan_out\s*,/(/; s/\boutput(\s*\[\d+:\d+\]\s*scan_out;)/wire$1/' \
  "$netlist" > "$work/in/net.v"
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
fi

# JOB
cp tools/equivalence.yaml "$work/job.yaml"
if [ ! -d "$work/in/stages" ]; then
  sed -i '/^hints:/d' "$work/job.yaml"
fi
if [ -n "${EQUIV_BUDGET_S:-}" ]; then
  sed -i "s/^budget_wall_s:.*/budget_wall_s: $EQUIV_BUDGET_S/" "$work/job.yaml"
fi
echo "threads: ${THREADS:-8}" >> "$work/job.yaml"
echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]" >> "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
