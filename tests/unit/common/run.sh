#!/usr/bin/env bash
# Dual-clock FIFO unit test
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/common}
mkdir -p "$build"

echo "common unit: building async FIFO test"
verilator --binary --timing -Wno-fatal -Wno-lint --Mdir "$build/obj" -o sim \
  "$root/rtl/common/async_fifo.sv" "$root/tests/unit/common/tb_async_fifo.sv" \
  --top-module tb_async_fifo > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

echo "common unit: running"
"$build/obj/sim" | tee "$build/run.log" | grep -E 'fifo:|passed'
grep -q '^1 passed, 0 failed' "$build/run.log"
