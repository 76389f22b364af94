#!/usr/bin/env bash
# Link margining unit tests
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/margin"
build=${BUILD_DIR:-$root/build/unit/margin}
case "${1:-}" in
  "") ;;
  *) build=$1 ;;
esac
mkdir -p "$build"
cd "$root"

# unit name, testbench top and RTL files
declare -A top=(
  [delay_control]=tb_delay_control
  [lane_checker]=tb_lane_checker
  [level_exchange]=tb_level_exchange
  [clock_monitor]=tb_clock_monitor
)
declare -A rtl=(
  [delay_control]="rtl/common/delay_control.sv"
  [lane_checker]="rtl/rx/lane_checker.sv"
  [level_exchange]="rtl/common/sync_bits.sv rtl/common/level_exchange.sv"
  [clock_monitor]="rtl/common/sync_bits.sv rtl/host/clock_monitor.sv"
)
units="delay_control lane_checker level_exchange clock_monitor"

# build one testbench: output folder, unit, extra Verilator options, RTL files
verilate() {
  local dir=$1 unit=$2 options=$3
  shift 3
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps $options \
    --top-module "${top[$unit]}" -Mdir "$dir" -o sim "$@" "$here/${top[$unit]}.sv" > "$dir.build.log" 2>&1
}

# the error kinds of a log, line by line, with times, numbers and data words left out
kinds() {
  grep '^ERROR' "$1" | sed -E 's/^ERROR [^[]*//; s/\b[0-9a-fA-F]{5,}\b/H/g; s/-?[0-9]+(\.[0-9]+)?/N/g'
}

failed=0

# run every testbench on the units as they stand
# Each line holds a unit, its binary, Verilator options, run arguments and the log name. The
# first run of each unit is the reference for its planted faults.
runs=(
  "delay_control|delay_control|||delay_control"
  "delay_control|delay_control_step3|-GSTEP_CYCLES=3||delay_control_step3"
  "lane_checker|lane_checker|||lane_checker"
  "level_exchange|level_exchange|||level_exchange"
  "clock_monitor|clock_monitor||+osc_percent=0|clock_monitor"
  "clock_monitor|clock_monitor||+osc_percent=-15|clock_monitor_slow"
  "clock_monitor|clock_monitor||+osc_percent=15|clock_monitor_fast"
)
declare -A built=()
for line in "${runs[@]}"; do
  IFS='|' read -r unit binary options arguments name <<< "$line"
  if [ -z "${built[$binary]:-}" ]; then
    echo "margin unit: building $binary"
    rm -rf "${build:?}/$binary"
    # shellcheck disable=SC2086
    if ! verilate "$build/$binary" "$unit" "$options" ${rtl[$unit]}; then
      echo "FAIL: $binary does not build"
      tail -n 20 "$build/$binary.build.log"
      failed=1
      continue
    fi
    built[$binary]=1
  fi
  log="$build/$name.log"
  echo "margin unit: running $name $arguments"
  # shellcheck disable=SC2086
  "$build/$binary/sim" $arguments > "$log" 2>&1
  grep -vE '^ERROR|^- |^PASS|^FAIL|checks, ' "$log" | sed 's/^/  /'
  if grep -q '^PASS' "$log"; then
    grep '^PASS' "$log"
  else
    grep -E '^FAIL|checks,' "$log"
    echo "  first errors:"
    grep -m 5 '^ERROR' "$log" | sed 's/^/  /'
    failed=1
  fi
done

# Plant one fault at a time in a copy of a unit. A fault counts as caught when its testbench reports
# an error kind that the unit as it stands does not give, so a known failure cannot hide a miss.
# Each line holds a name, the unit, the file and the sed expression, separated by @.
plants=(
  "direction_inverted@delay_control@rtl/common/delay_control.sv@s/direction\[i\] <= down\[i\];/direction[i] <= !down[i];/"
  "short_hold@delay_control@rtl/common/delay_control.sv@s/assign tick = timer == TW'(STEP_CYCLES - 1);/assign tick = timer == TW'(STEP_CYCLES - 2);/"
  "limit_kept@delay_control@rtl/common/delay_control.sv@s/if (limit\[i\] \&\& (!wants\[i\] || down\[i\] != direction\[i\]))/if (limit[i] \&\& !wants[i])/"
  "error_counted_twice@lane_checker@rtl/rx/lane_checker.sv@s/? wrong_count : 3'd0;/? wrong_count << 1 : 3'd0;/"
  "window_one_short@lane_checker@rtl/rx/lane_checker.sv@s/(judged \&\& words == 3'd7))/(judged \&\& words == 3'd6))/"
  "zero_seed_taken@lane_checker@rtl/rx/lane_checker.sv@s/seed_taken = check == SEED \&\& seed_full \&\& seeded != 7'd0;/seed_taken = check == SEED \&\& seed_full;/"
  "clear_edge_lost@lane_checker@rtl/rx/lane_checker.sv@s/errors <= {13'd0, increment};/errors <= '0;/"
  "status_one_early@level_exchange@rtl/common/level_exchange.sv@s/if (answer_delay\[STATUS_DELAY-1\]) begin/if (answer_delay[STATUS_DELAY-2]) begin/"
  "levels_unheld@level_exchange@rtl/common/level_exchange.sv@s/dst_data  <= held;/dst_data  <= src_data;/"
  "one_toggle_edge@level_exchange@rtl/common/level_exchange.sv@s/assign load_now = request_seen != request_last;/assign load_now = request_seen \&\& !request_last;/"
  "clear_wins@clock_monitor@rtl/host/clock_monitor.sv@s/events <= (events \& ~mon_req_wdata\[3:0\]) | event_set;/events <= events \& ~mon_req_wdata[3:0];/"
  "core_event_before_run@clock_monitor@rtl/host/clock_monitor.sv@s/ \&\& !core_change \&\& core_has_run;/ \&\& !core_change;/"
  "irq_unmasked@clock_monitor@rtl/host/clock_monitor.sv@s/irq <= |(events \& mask);/irq <= |events;/"
)
caught=0
for line in "${plants[@]}"; do
  IFS='@' read -r name unit file expression <<< "$line"
  dir="$build/plant_$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  planted="$dir/$(basename "$file")"
  sed "$expression" "$file" > "$planted"
  if cmp -s "$file" "$planted"; then
    echo "FAIL: planted fault $name does not apply to $file"
    failed=1
    continue
  fi
  echo "margin unit: planted fault $name in $file:"
  diff "$file" "$planted" | grep '^>' | sed 's/^>  */    /'
  sources=""
  for source in ${rtl[$unit]}; do
    if [ "$source" = "$file" ]; then sources="$sources $planted"; else sources="$sources $source"; fi
  done
  # shellcheck disable=SC2086
  if ! verilate "$dir/obj" "$unit" "" $sources; then
    echo "FAIL: planted fault $name does not build"
    tail -n 5 "$dir/obj.build.log"
    failed=1
    continue
  fi
  "$dir/obj/sim" > "$dir/run.log" 2>&1
  kinds "$build/$unit.log" | sort -u > "$dir/clean_kinds.txt"
  kinds "$dir/run.log" | sort -u > "$dir/kinds.txt"
  new=$(grep -cvxF -f "$dir/clean_kinds.txt" "$dir/kinds.txt")
  if ! grep -q '^PASS' "$dir/run.log" && [ ! -s "$dir/kinds.txt" ]; then
    echo "  caught, the testbench stopped: $(grep -v '^- ' "$dir/run.log" | tail -n 1)"
    caught=$((caught + 1))
  elif grep -q '^PASS' "$dir/run.log" || [ "$new" -eq 0 ]; then
    echo "FAIL: planted fault $name was not caught"
    failed=1
  else
    # show the first error of a new kind
    grep '^ERROR' "$dir/run.log" > "$dir/errors.txt"
    kinds "$dir/errors.txt" | paste -d '\t' - "$dir/errors.txt" |
      awk -F '\t' 'FILENAME == ARGV[1] { known[$0]; next } !($1 in known) { print "  caught: " $2; exit }' "$dir/clean_kinds.txt" -
    echo "  $new new kinds of error"
    caught=$((caught + 1))
  fi
done
echo "margin unit: $caught of ${#plants[@]} planted faults caught"

if [ "$failed" -ne 0 ]; then
  echo "FAIL: margin unit tests"
  exit 1
fi
echo "PASS: margin unit tests"
