#!/bin/sh
# Build and run the transmit path unit testbench in Verilator, then check that it fails on a
# line bit error, on a wrong expected word and on a buffer read side that a core reset clears
# ahead of the framer's cut flag.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tx/unit}
case "$1" in
  ""|+*) ;;
  *) build=$1; shift ;;
esac
mkdir -p "$build"

echo "tx unit: building testbench in $build"
# Keep the long initial block in one function, because Verilator 5.046 loses a fork's join
# variable when it splits the function.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
  --timescale 1ps/1ps --top-module tb_tx_link -Mdir "$build" -o tb_tx_link \
  "$root/rtl/pkg/fallow_pkg.sv" \
  "$root/rtl/common/gray_sync.sv" "$root/rtl/common/async_fifo.sv" "$root/rtl/common/dc_ram.sv" \
  "$root/rtl/common/reset_sync.sv" "$root/rtl/tx/tx_reset_bridge.sv" \
  "$root/rtl/tx/encoder_8b10b.sv" "$root/rtl/tx/tx_channel.sv" "$root/rtl/tx/tx_link.sv" \
  "$root/rtl/tx/frame_buffer.sv" "$root/tests/unit/tx/tb_tx_link.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

echo "tx unit: running testbench"
"$build/tb_tx_link" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"

# A bit error in a data column, a corrupted expected word and a read side that a core reset
# clears before the cut flag must each be reported by the check meant for it
for fault in "+flip_cycle=12001:invalid code" "+bad_expect:word 9 is" "+late_cut:pulsed late"; do
  plant=${fault%%:*}
  message=${fault#*:}
  echo "tx unit: running with $plant, which must fail with \"$message\""
  "$build/tb_tx_link" "$plant" > "$build/run_fault.log"
  if grep -q '^PASS' "$build/run_fault.log" || ! grep -q "^FAIL.*$message" "$build/run_fault.log"; then
    echo "tx unit: $plant was not detected"
    exit 1
  fi
  grep -m 2 '^FAIL' "$build/run_fault.log"
done
echo "tx unit: all checks passed"
