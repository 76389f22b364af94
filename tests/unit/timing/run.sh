#!/bin/sh
# Build the slot timer and slot control testbench in Verilator and run it at the default R0 and
# at the largest R0, where three symbols of each slot fall after the next slot start.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/timing}
SOURCES="$ROOT/rtl/pkg/fallow_pkg.sv $ROOT/rtl/common/sync_bits.sv $ROOT/rtl/core/slot_timer.sv
  $ROOT/rtl/core/slot_ctrl.sv $ROOT/tests/unit/timing/tb_slot_timing.sv"
mkdir -p "$BUILD"

echo "building Verilator model"
verilator --binary --timing -Wno-fatal --top-module tb_slot_timing \
  --Mdir "$BUILD/obj" -o sim $SOURCES > "$BUILD/build.log" 2>&1 \
  || { cat "$BUILD/build.log"; exit 1; }

for r0 in 7650 20000; do
  echo "running slot timing testbench, R0 $r0"
  "$BUILD/obj/sim" +r0=$r0 "$@" | tee "$BUILD/run_r0_$r0.log"
  grep -q '^PASS' "$BUILD/run_r0_$r0.log" || { echo "slot timing unit test failed at R0 $r0"; exit 1; }

  echo "running the sender limit sections, R0 $r0"
  "$BUILD/obj/sim" +r0=$r0 +sender_limits "$@" | tee "$BUILD/limits_r0_$r0.log"
  grep -q '^PASS' "$BUILD/limits_r0_$r0.log" || { echo "sender limit sections failed at R0 $r0"; exit 1; }
done
echo "slot timing unit test passed"
