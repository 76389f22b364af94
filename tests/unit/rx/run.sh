#!/bin/sh
# rx_link unit test
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/rx/unit}
mkdir -p "$out/case" "$out/tight" "$out/full" "$out/broken"

echo "rx unit: generating cases in $out"
python3 "$root/tests/unit/rx/make_case.py" --out "$out/case"
python3 "$root/tests/unit/rx/make_case.py" --out "$out/tight" --tight --code 2,8,16,128
python3 "$root/tests/unit/rx/make_case.py" --out "$out/full" --overflow
python3 "$root/tests/unit/rx/make_case.py" --out "$out/broken" --break-expect

echo "rx unit: building with verilator"
verilator --binary -j 4 -Wno-fatal --top-module rx_link_tb -Mdir "$out/obj" -o rx_link_tb \
  "$root/rtl/pkg/fallow_pkg.sv" "$root/rtl/common/delay_control.sv" "$root"/rtl/rx/*.sv \
  "$root/tests/unit/rx/rx_link_tb.sv" > "$out/build.log" 2>&1

echo "rx unit: running the case"
"$out/obj/rx_link_tb" +case="$out/case" | tee "$out/case.log" | grep -E "PASS|FAIL|errors and"
grep -q "^PASS" "$out/case.log"

echo "rx unit: running the case with event FIFO back-pressure"
"$out/obj/rx_link_tb" +case="$out/case" +stall | tee "$out/stall.log" | grep -E "PASS|FAIL"
grep -q "^PASS" "$out/stall.log"

echo "rx unit: running small codeblocks with the shortest gaps"
"$out/obj/rx_link_tb" +case="$out/tight" +stall | tee "$out/tight.log" | grep -E "PASS|FAIL"
grep -q "^PASS" "$out/tight.log"

echo "rx unit: filling the ring past its size"
"$out/obj/rx_link_tb" +case="$out/full" | tee "$out/full.log" | grep -E "PASS|FAIL|released"
grep -q "^PASS" "$out/full.log"

echo "rx unit: running the broken expectation, which must fail"
"$out/obj/rx_link_tb" +case="$out/broken" > "$out/broken.log" || true
if grep -q "^PASS" "$out/broken.log"; then
  echo "FAIL rx unit: the testbench accepted a wrong store word"
  exit 1
fi
grep -E "^FAIL" "$out/broken.log" | head -2
echo "PASS rx unit"
