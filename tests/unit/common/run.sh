#!/usr/bin/env bash
# Dual-clock FIFO unit test
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/common}
mkdir -p "$build"

# build and run at three depths
for aw in 2 4 9; do
  echo "common unit: building async FIFO test, depth $((1 << aw))"
  verilator --binary --timing -Wno-fatal -Wno-lint --Mdir "$build/aw$aw" -o sim -GAW=$aw \
    "$root/rtl/common/async_fifo.sv" "$root/tests/unit/common/tb_async_fifo.sv" \
    --top-module tb_async_fifo > "$build/build_aw$aw.log" 2>&1 || { tail -20 "$build/build_aw$aw.log"; exit 1; }
  "$build/aw$aw/sim" | tee "$build/run_aw$aw.log" | grep -E 'fifo|passed'
  grep -q '^1 passed, 0 failed' "$build/run_aw$aw.log"
done
