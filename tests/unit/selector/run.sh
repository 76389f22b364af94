#!/bin/sh
# Build and run the bit selector testbench: Verilator at ROWS 8 and 10, Icarus at ROWS 10 for
# a four-state pass.
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-$ROOT/build/unit/selector}
SEED=${SEED:-1}
SOURCES="$ROOT/rtl/common/dc_ram.sv $ROOT/rtl/core/cb_store.sv $ROOT/rtl/core/bit_selector.sv
  $ROOT/tests/unit/selector/tb_bit_selector.sv"
mkdir -p "$BUILD"

check() {
  grep -q '^PASS' "$1" || { echo "$2 failed"; exit 1; }
}

for rows in 8 10; do
  echo "building Verilator model, ROWS=$rows"
  verilator --binary --timing -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    -GROWS=$rows --top-module tb_bit_selector \
    --Mdir "$BUILD/rows$rows" -o sim $SOURCES > "$BUILD/build_rows$rows.log" 2>&1 \
    || { cat "$BUILD/build_rows$rows.log"; exit 1; }
  echo "running Verilator model, ROWS=$rows"
  "$BUILD/rows$rows/sim" +seed=$SEED "$@" | tee "$BUILD/run_rows$rows.log"
  check "$BUILD/run_rows$rows.log" "Verilator ROWS=$rows"
done

echo "building Icarus model, ROWS=10"
iverilog -g2012 -s tb_bit_selector -P tb_bit_selector.ROWS=10 -o "$BUILD/icarus.vvp" $SOURCES
echo "running Icarus model, ROWS=10"
vvp -n "$BUILD/icarus.vvp" +seed=$SEED "$@" | tee "$BUILD/run_icarus.log"
check "$BUILD/run_icarus.log" "Icarus"

echo "bit selector unit test passed"
