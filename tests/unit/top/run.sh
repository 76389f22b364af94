#!/usr/bin/env bash
# Top-level unit tests: host interface and link clock control
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-top}
mkdir -p "$build"
cd "$root"

echo "building host interface test"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module host_tb \
  -Mdir "$build/host" \
  rtl/pkg/fallow_pkg.sv rtl/common/sync_bits.sv \
  rtl/host/qspi_slave.sv rtl/host/pattern_tables.sv rtl/host/host_regs.sv -Itests/unit/top tests/unit/top/host_tb.sv > "$build/host.log" 2>&1
for corner in min max; do
  echo "running host interface test, $corner delay corner"
  "$build/host/Vhost_tb" +corner=$corner
done

# check that the read sampler catches a delay beyond the budget
echo "running host interface test with 8 ns beyond the budget, must fail"
if "$build/host/Vhost_tb" +corner=max +extra=8 > "$build/host_beyond.log" 2>&1; then
  echo "FAIL: the read sampler passed a delay beyond the budget"
  exit 1
fi
grep -m1 "FAIL read" "$build/host_beyond.log"

# check that the guard trials catch a bank switch with no guard
echo "running host interface test with carrier 2's switch guard removed, must fail"
if "$build/host/Vhost_tb" +corner=max +plant_no_guard > "$build/host_no_guard.log" 2>&1; then
  echo "FAIL: a bank copy under a context bound in the switch cycle went unnoticed"
  exit 1
fi
grep -m1 "under a live context" "$build/host_no_guard.log"

echo "building the test of host writes at a core reset"
host_sources="rtl/pkg/fallow_pkg.sv rtl/common/sync_bits.sv rtl/host/qspi_slave.sv rtl/host/pattern_tables.sv rtl/host/host_regs.sv -Itests/unit/top"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module host_reset_tb \
  -Mdir "$build/host_reset" $host_sources tests/unit/top/host_reset_tb.sv > "$build/host_reset.log" 2>&1
echo "running the test of host writes at a core reset"
"$build/host_reset/Vhost_reset_tb"

# check that the test catches a register file that resets with the core
echo "running it with the register file reset by the core reset, must fail"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module host_reset_tb +define+HOST_RESET_TB_PLANT \
  -Mdir "$build/host_reset_plant" $host_sources tests/unit/top/host_reset_tb.sv > "$build/host_reset_plant.log" 2>&1
if "$build/host_reset_plant/Vhost_reset_tb" > "$build/host_reset_plant.out" 2>&1; then
  echo "FAIL: a register file reset by the core reset went unnoticed"
  exit 1
fi
grep -m1 "changed from" "$build/host_reset_plant.out"

echo "building link clock control test"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module clock_tb \
  -Mdir "$build/clock" \
  rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/top/link_clock_control.sv tests/unit/top/clock_tb.sv > "$build/clock.log" 2>&1
echo "running link clock control test"
"$build/clock/Vclock_tb"

echo "all top-level unit tests passed"
