#!/usr/bin/env bash
# Place, route and pack one seed
#
# usage: flow/pnr.sh OUTDIR SEED [release]
# Development runs pass --timing-allow-fail so that a missed clock still leaves
# its reports; timing is then judged by flow/timing_summary.py. Release runs
# leave it out, so nextpnr itself fails on any missed clock.
set -euo pipefail

out=$1; seed=$2; mode=${3:-dev}
mkdir -p "$out"
json=build/synth/fallow_rm.json

allow=--timing-allow-fail
[ "$mode" = release ] && allow=

echo "pnr: seed $seed, mode $mode, writing $out"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$json" --lpf constraints/fallow_rm.lpf \
  --placer static --seed "$seed" $allow \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/fallow_rm.config" \
  --log "$out/nextpnr.log" > /dev/null

echo "pnr: packing bitstream"
ecppack --compress "$out/fallow_rm.config" "$out/fallow_rm.bit"

python3 flow/timing_summary.py "$out/report.json"
