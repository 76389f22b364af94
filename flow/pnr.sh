#!/usr/bin/env bash
# Place, route and pack one seed
#
# usage: flow/pnr.sh OUTDIR SEED [dev|release]
# Development runs pass --timing-allow-fail so that a missed clock still leaves
# its reports; timing is then judged by flow/timing_summary.py. Release runs
# leave it out, so nextpnr itself fails on any missed clock. BUILD names the
# build folder that holds synth/, PNR_TIME_LIMIT the seconds nextpnr may take.
# The exit status of nextpnr goes to OUTDIR/status, 124 when the limit stopped it.
set -euo pipefail

out=$1; seed=$2; mode=${3:-dev}
build=${BUILD:-build}
limit=${PNR_TIME_LIMIT:-4500}
json=$build/synth/fallow_rm.json
mkdir -p "$out"
rm -f "$out/status" "$out/report.json" "$out/routed.json" "$out/fallow_rm.config" "$out/fallow_rm.bit"

allow=--timing-allow-fail
[ "$mode" = release ] && allow=

# Stop a seed that runs past the limit, so that a router that does not converge
# ends as a reported miss instead of holding the release.
echo "pnr: seed $seed, mode $mode, limit $limit s, reading $json, writing $out"
status=0
timeout --kill-after=60 "$limit" \
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
    --json "$json" --lpf constraints/fallow_rm.lpf \
    --placer static --seed "$seed" $allow \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --textcfg "$out/fallow_rm.config" \
    --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?
echo "$status" > "$out/status"

case $status in
  0)   echo "pnr: seed $seed finished" ;;
  124) echo "pnr: seed $seed stopped after the limit of $limit s" ;;
  *)   echo "pnr: seed $seed failed, nextpnr exit status $status"
       grep -m 3 -E '^ERROR' "$out/nextpnr.log" || true ;;
esac

if [ "$status" = 0 ]; then
  echo "pnr: packing bitstream"
  ecppack --compress "$out/fallow_rm.config" "$out/fallow_rm.bit"
fi

# judge the seed, a miss fails it even when nextpnr passed
if ! python3 flow/timing_summary.py "$out/report.json" && [ "$status" = 0 ]; then
  status=1
fi
exit "$status"
