#!/usr/bin/env bash
# Top-level unit tests: host interface and link clock control
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit-top}
mkdir -p "$build"
cd "$root"

verilate() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal "$@"
}

host_rtl="rtl/pkg/fallow_pkg.sv rtl/common/sync_bits.sv rtl/host/qspi_slave.sv"
planted="pattern_tables.sv host_regs.sv clock_monitor.sv"

# Planted faults in a copy of the register file. Each line holds a name, the file, the sed
# expression and the text of the failure that the host test must report, separated by @.
plants=(
  "early_switch@pattern_tables.sv@s/FILL_LAST = 5'd30;/FILL_LAST = 5'd29;/@current bank"
  "crs_at_every_commit@host_regs.sv@s/if (commit_take\[c\]) crs_fill\[c\]/if (commit_take[c] || commit) crs_fill[c]/@at the first switch"
  "no_guard@pattern_tables.sv@s/SWITCH_GUARD = 4;/SWITCH_GUARD = 0;/@under a live context"
  "write_into_fill@pattern_tables.sv@s/assign stored_apply = stored_write \&\& !filling;/assign stored_apply = stored_write;/@fill_data"
  "fill_on_core_reset@host_regs.sv@/pattern_tables tables (/,/);/s/\.rst(board_rst)/.rst(board_rst || core_rst)/@FAIL core reset in T+"
  "applied_unsettled@host_regs.sv@s/ \&\& rx_margin_status\[l\]\[17\];/;/@FAIL LINK_TEST_STATUS with rx1 and tx0 not settled"
  "snapshot_clear_sticks@host_regs.sv@s/snap_clear\[access_data\[0\]\]  <= access_data\[1\];/snap_clear[access_data[0]] <= snap_clear[access_data[0]] | access_data[1];/@FAIL snapshot clear bits after link 1 without clear"
  "clear_beats_event@clock_monitor.sv@s/events <= (events \& ~mon_req_wdata\[3:0\]) | event_set;/events <= events \& ~mon_req_wdata[3:0];/@FAIL CLOCK_EVENTS after a lock loss in the cycle of its clear"
)

# apply every planted fault to its own copy and check that it changed the file
for line in "${plants[@]}"; do
  IFS='@' read -r name file expression expect <<< "$line"
  dir="$build/plant_$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  for source in $planted; do cp "rtl/host/$source" "$dir/"; done
  sed -i "$expression" "$dir/$file"
  if cmp -s "rtl/host/$file" "$dir/$file"; then
    echo "FAIL: planted fault $name does not apply to rtl/host/$file"
    exit 1
  fi
  echo "planted fault $name in $file:"
  diff "rtl/host/$file" "$dir/$file" | grep '^>' || true
done

# build every model side by side
echo "building the host interface test, the core reset test, the link clock test and ${#plants[@]} planted faults"
pids=()
names=()
start() {
  names+=("$1")
  shift
  "$@" &
  pids+=($!)
}

start host verilate --top-module host_tb -Mdir "$build/host" $host_rtl rtl/host/pattern_tables.sv \
  rtl/host/host_regs.sv rtl/host/clock_monitor.sv -Itests/unit/top tests/unit/top/host_tb.sv > "$build/host.log" 2>&1
start host_reset verilate --top-module host_reset_tb -Mdir "$build/host_reset" $host_rtl rtl/host/pattern_tables.sv \
  rtl/host/host_regs.sv -Itests/unit/top tests/unit/top/host_reset_tb.sv > "$build/host_reset.log" 2>&1
start host_reset_plant verilate --top-module host_reset_tb +define+HOST_RESET_TB_PLANT -Mdir "$build/host_reset_plant" \
  $host_rtl rtl/host/pattern_tables.sv rtl/host/host_regs.sv -Itests/unit/top tests/unit/top/host_reset_tb.sv \
  > "$build/host_reset_plant.log" 2>&1
start clock verilate --top-module clock_tb -Mdir "$build/clock" rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
  rtl/top/link_clock_control.sv tests/unit/top/clock_tb.sv > "$build/clock.log" 2>&1
for line in "${plants[@]}"; do
  IFS='@' read -r name file expression expect <<< "$line"
  dir="$build/plant_$name"
  start "plant_$name" verilate --top-module host_tb -Mdir "$dir/obj" $host_rtl "$dir/pattern_tables.sv" \
    "$dir/host_regs.sv" "$dir/clock_monitor.sv" -Itests/unit/top tests/unit/top/host_tb.sv > "$dir/build.log" 2>&1
done

failed=0
for i in "${!pids[@]}"; do
  if ! wait "${pids[$i]}"; then
    echo "FAIL: build of ${names[$i]} failed"
    failed=1
  fi
done
[ $failed -eq 0 ]

# The slow end of the oscillator's tolerance goes with the slow delay corner.
for run in "min 15" "max -15"; do
  read -r corner percent <<< "$run"
  echo "running host interface test, $corner delay corner, oscillator $percent % off nominal"
  "$build/host/Vhost_tb" +corner=$corner +osc_percent=$percent
done

# check that the read sampler catches a delay beyond the budget
echo "running host interface test with 8 ns beyond the budget, must fail"
if "$build/host/Vhost_tb" +corner=max +extra=8 > "$build/host_beyond.log" 2>&1; then
  echo "FAIL: the read sampler passed a delay beyond the budget"
  exit 1
fi
grep -m1 "FAIL read" "$build/host_beyond.log"

# check that the monitor reads catch an oscillator too slow for the dummy cycles
echo "running host interface test with the oscillator 80 % slow, must fail"
if "$build/host/Vhost_tb" +corner=max +osc_percent=-80 > "$build/host_slow_monitor.log" 2>&1; then
  echo "FAIL: the monitor reads passed an oscillator too slow for the read protocol"
  exit 1
fi
grep -m1 "FAIL CLOCK_" "$build/host_slow_monitor.log"

# check that the host test catches every planted fault with the failure it is meant for
# The register file's own assertions are let through, so the run reaches the test's checks.
for line in "${plants[@]}"; do
  IFS='@' read -r name file expression expect <<< "$line"
  dir="$build/plant_$name"
  echo "running host interface test with planted fault $name, must fail"
  if "$dir/obj/Vhost_tb" +corner=max +verilator+error+limit+1000 > "$dir/run.log" 2>&1; then
    echo "FAIL: planted fault $name passed"
    exit 1
  fi
  if ! grep -m1 "$expect" "$dir/run.log"; then
    echo "FAIL: planted fault $name failed without reporting \"$expect\""
    tail -5 "$dir/run.log"
    exit 1
  fi
  grep -m1 "^-- model:" "$dir/run.log" || true
done

echo "running the test of host writes at a core reset"
"$build/host_reset/Vhost_reset_tb"

# check that the test catches a register file that resets with the core
echo "running it with the register file reset by the core reset, must fail"
if "$build/host_reset_plant/Vhost_reset_tb" > "$build/host_reset_plant.out" 2>&1; then
  echo "FAIL: a register file reset by the core reset went unnoticed"
  exit 1
fi
grep -m1 "changed from" "$build/host_reset_plant.out"

echo "running link clock control test"
"$build/clock/Vclock_tb"

echo "all top-level unit tests passed"
