#!/bin/sh
# Carrier core unit test: the fixed case and its variants, random cases, then a run against
# a corrupted expectation and one with the pattern banks swapped, which must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/mapper}
mkdir -p "$out"

echo "== generate case"
python3 "$here/make_case.py" "$out"

echo "== build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module tb_carrier_core -Mdir "$out/obj" \
  "$root/rtl/pkg/fallow_pkg.sv" \
  "$root/rtl/core/re_mask.sv" "$root/rtl/core/scatter.sv" "$root/rtl/core/frame_writer.sv" \
  "$root/rtl/core/re_mapper.sv" "$root/rtl/core/slot_ctrl.sv" "$root/rtl/core/bit_selector.sv" \
  "$root/rtl/core/carrier_core.sv" "$here/tb_carrier_core.sv" > "$out/build.log"

cd "$out"
for variant in "" +stall_reader +missing_cb +abort +tx_reset +too_few +link_reset +bad_second; do
  echo "== run $variant"
  ./obj/Vtb_carrier_core $variant | grep -v '^- ' | tee run.log
  grep -q '^PASS' run.log
done

for coding in "10,4 6,2" "4,3 10,3" "10,3 10,4"; do
  set -- $coding
  echo "== run fixed case, Qm and layers $1 then $2"
  mkdir -p "qm$1-$2"
  (cd "qm$1-$2" && python3 "$here/make_case.py" . --first "$1" --second "$2" &&
    ../obj/Vtb_carrier_core | grep -v '^- ' > run.log)
  tail -n 2 "qm$1-$2/run.log"
  grep -q '^PASS' "qm$1-$2/run.log"
done

for seed in 1 2 3 4 5 6 7 8; do
  echo "== run random case $seed"
  mkdir -p "seed$seed"
  (cd "seed$seed" && python3 "$here/make_case.py" . $seed && ../obj/Vtb_carrier_core | grep -v '^- ' > run.log)
  tail -n 2 "seed$seed/run.log"
  grep -q '^PASS' "seed$seed/run.log"
done

echo "== run with a corrupted expectation"
./obj/Vtb_carrier_core +corrupt > corrupt.log || true
if grep -q '^PASS' corrupt.log; then
  echo "FAIL: corrupted expectation was not caught"
  exit 1
fi
grep -m 1 ERROR corrupt.log
echo "corrupted expectation caught"

echo "== run random case 4 with the pattern banks swapped"
(cd seed4 && ../obj/Vtb_carrier_core +swap_banks | grep -v '^- ' > swapped.log) || true
if grep -q '^PASS' seed4/swapped.log; then
  echo "FAIL: swapped pattern banks were not caught"
  exit 1
fi
grep -m 1 ERROR seed4/swapped.log
echo "swapped pattern banks caught"
