#!/usr/bin/env bash
# Out-of-context timing of one unit
#
# usage: flow/ooc.sh OUTDIR TOP FREQ_MHZ "SEEDS" FILE...
# Synthesizes TOP alone and places and routes it on each seed side by side, then prints the
# post-route Fmax of every seed. A seed that fails or finds no clock fails the script.
set -euo pipefail

out=$1; top=$2; freq=$3; seeds=$4
shift 4
mkdir -p "$out"

echo "ooc: synthesizing $top"
yosys -q -l "$out/yosys.log" -p "read_slang -D SYNTHESIS --top $top $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json; tee -o $out/utilization.txt stat"
grep -E '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_DPR16X4)$' "$out/utilization.txt" || true

# place and route every seed
for seed in $seeds; do
  echo "ooc: seed $seed at $freq MHz"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq "$freq" --seed "$seed" \
    --log "$out/seed$seed.log" > /dev/null 2>&1 &
done
failed=0
for job in $(jobs -p); do wait "$job" || failed=1; done

for seed in $seeds; do
  fmax=$(grep -E 'Max frequency for clock' "$out/seed$seed.log" 2>/dev/null | tail -1 | sed -E 's/.*: ([0-9.]+) MHz.*/\1/')
  if [ -z "$fmax" ]; then
    echo "ooc: seed $seed FAILED, no Fmax in $out/seed$seed.log"
    failed=1
  else
    echo "ooc: seed $seed $fmax MHz (target $freq)"
  fi
done
[ $failed -eq 0 ]
