#!/bin/sh
# Build and run the transmit path unit testbenches in Verilator. The frame testbench must fail on
# a line bit error, on a wrong expected word and on a buffer read side that a core reset clears
# ahead of the framer's cut flag. The test mode testbench must fail on copies of the link that
# enter test mode at any frame boundary, watch one channel only, use a wrong PRBS-7 tap or drop
# channel 1's discard pulses. The clock margin testbench must fail on copies of the margin
# control that step the clock lane under frames, leave test mode before the trim is applied or
# release the link while a step is still on its way.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/tx/unit}
case "$1" in
  ""|+*) ;;
  *) build=$1; shift ;;
esac
mkdir -p "$build"

# Build one testbench (top, folder, folder of the framer, link and margin sources). Keep the long
# initial block in one function, because Verilator 5.046 loses a fork's join variable when it
# splits the function.
build_bench() {
  mkdir -p "$2"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 \
    --timescale 1ps/1ps --top-module "$1" -Mdir "$2" -o "$1" -I"$root/tests/unit/tx" \
    "$root/rtl/pkg/fallow_pkg.sv" \
    "$root/rtl/common/gray_sync.sv" "$root/rtl/common/async_fifo.sv" "$root/rtl/common/dc_ram.sv" \
    "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bits.sv" "$root/rtl/common/delay_control.sv" \
    "$root/rtl/tx/tx_reset_bridge.sv" "$root/rtl/tx/encoder_8b10b.sv" \
    "$3/tx_channel.sv" "$3/tx_link.sv" "$3/tx_margin.sv" \
    "$root/rtl/tx/frame_buffer.sv" "$root/tests/unit/tx/$1.sv" > "$2/build.log" 2>&1 \
    || { cat "$2/build.log"; exit 1; }
}

echo "tx unit: building frame testbench in $build"
build_bench tb_tx_link "$build" "$root/rtl/tx"

echo "tx unit: running frame testbench"
"$build/tb_tx_link" "$@" | tee "$build/run.log"
grep -q '^PASS' "$build/run.log"

# A bit error in a data column, a corrupted expected word and a read side that a core reset
# clears before the cut flag must each be reported by the check meant for it
for fault in "+flip_cycle=12001:invalid code" "+bad_expect:word 9 is" "+late_cut:read flag of free frame slot"; do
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

for bench in tb_tx_test_mode tb_tx_margin; do
  echo "tx unit: building $bench"
  build_bench $bench "$build/$bench" "$root/rtl/tx"
  echo "tx unit: running $bench"
  "$build/$bench/$bench" | tee "$build/$bench/run.log"
  grep -q '^PASS' "$build/$bench/run.log"
done

# Plant each fault in a copy of the transmit sources (testbench, plant name, file, line, new
# line, expected failure) and require the check meant for it to fail. A plant whose line is gone
# stops the script.
plant() {
  folder=$build/plant_$2
  mkdir -p "$folder"
  cp "$root/rtl/tx/tx_channel.sv" "$root/rtl/tx/tx_link.sv" "$root/rtl/tx/tx_margin.sv" "$folder/"
  sed -i "s/$4/$5/" "$folder/$3"
  if cmp -s "$folder/$3" "$root/rtl/tx/$3"; then
    echo "tx unit: plant $2 no longer applies to $3"
    exit 1
  fi
  echo "tx unit: building plant $2, which must fail with \"$6\""
  build_bench "$1" "$folder" "$folder"
  "$folder/$1" > "$folder/run.log"
  if grep -q '^PASS' "$folder/run.log" || ! grep -q "^FAIL.*$6" "$folder/run.log"; then
    echo "tx unit: plant $2 was not detected"
    exit 1
  fi
  grep -m 2 '^FAIL ' "$folder/run.log"
}

plant tb_tx_test_mode any_frame tx_channel.sv "state == IDLE \&\& !queued \&\& slot_closed;" "state == IDLE \&\& !queued;" \
  "first frame after the pattern is symbol [1-9]"
plant tb_tx_test_mode one_channel tx_link.sv "phase\[3\] \&\& \&between_slots" "phase[3] \&\& between_slots[0]" \
  "channel 1 pattern started after symbol"
plant tb_tx_test_mode wrong_tap tx_link.sv "bits\[n\] = s\[5\] ^ s\[6\];" "bits[n] = s[4] ^ s[6];" \
  "pattern bit"
plant tb_tx_test_mode no_second_pulse tx_link.sv "frame_done\[0\] || second_done\[2\];" "frame_done[0];" \
  "discard pulses for"
plant tb_tx_margin always_enabled tx_margin.sv "\.enable(!ready || test_active\[l\])" ".enable(1'b1)" \
  "stepped to [0-9]* while the link sends frames"
plant tb_tx_margin no_hold tx_margin.sv "(margin_ctl\[l\] || (test_active\[l\] \&\& !quiet\[l\]))" "margin_ctl[l]" \
  "link 0 left test mode at"
plant tb_tx_margin no_window tx_margin.sv "assign quiet\[l\] = settled\[l\] \&\& .*;" "assign quiet[l] = settled[l];" \
  "trim changed [0-9]* cycles after the first load"
echo "tx unit: all checks passed"
