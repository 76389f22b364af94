#!/usr/bin/env bash
# Build the top-level testbench once and run one case directory.
# Usage: tests/run_case.sh CASE_DIR [verilator|icarus]
# FALLOW_TB_BUILD sets the build directory (default build/tb), FALLOW_TB_RTL replaces the RTL file list,
# FALLOW_TB_COVERAGE=1 builds Verilator with line coverage and writes <case>.cov.dat,
# FALLOW_TB_DEFINES names macros to define, such as FALLOW_TB_NETLIST for a netlist run.
# A case with "host_script 1" in its params.txt runs the model's host runner beside the simulator,
# over two named pipes. FALLOW_TB_HOST_RUNNER replaces the runner's command (it gets the command
# pipe, the answer pipe and the case directory as arguments), and FALLOW_TB_HOST_TIMEOUT sets the
# seconds in which the simulator neither writes a log line nor runs, after which such a run is
# stopped (default 600).
# FALLOW_TB_PLUSARGS adds plusargs to the run, such as +fine_skew.
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 CASE_DIR [verilator|icarus]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$(cd "$1" && pwd)
sim=${2:-verilator}
coverage=${FALLOW_TB_COVERAGE:-0}
build=${FALLOW_TB_BUILD:-$root/build/tb}/$sim
cover_flags=""
if [ "$coverage" = 1 ] && [ "$sim" = verilator ]; then
  build=$build-coverage
  cover_flags="--coverage-line"
fi
mkdir -p "$build"

# collect sources, packages first
tb="$root/tests/tb"
tb_files="$tb/fallow_tb_pkg.sv $tb/delay_line.sv $tb/ecp5_cells.sv $tb/link_sender.sv $tb/link_receiver.sv $tb/frame_checker.sv $tb/store_monitor.sv $tb/fallow_rm_tb.sv"
if [ -n "${FALLOW_TB_RTL:-}" ]; then
  rtl_files=$FALLOW_TB_RTL
else
  rtl_files="$(find "$root/rtl/pkg" -name '*.sv' | sort) $(find "$root/rtl" -name '*.sv' -not -path "$root/rtl/pkg/*" | sort)"
fi
sources="$tb_files $rtl_files"

# macros of the build
verilator_defines=""
icarus_defines=""
for macro in ${FALLOW_TB_DEFINES:-}; do
  verilator_defines="$verilator_defines +define+$macro"
  icarus_defines="$icarus_defines -D$macro"
done

# Rebuild only when the content of a source, of this script, the macros or the file list changed.
# File dates play no part, so a fresh checkout beside a cached build folder still rebuilds what
# changed.
binary=$build/fallow_rm_tb
stamp=$build/sources.sha256
key=$( { echo "$sim $coverage $verilator_defines $icarus_defines $sources"; sha256sum $sources "$root/tests/run_case.sh"; } | sha256sum | cut -d' ' -f1 )
(
  flock 9
  rebuild=no
  if [ ! -x "$binary" ] || [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$key" ]; then
    rebuild=yes
  fi

  if [ $rebuild = yes ]; then
    echo "building the $sim testbench in $build"
    rm -f "$binary"
    case $sim in
      verilator)
        verilator --binary --timing --top-module fallow_rm_tb --timescale 1ns/1ps \
          -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
          --Mdir "$build/obj" -o "$binary" -j "$(nproc)" -O3 --x-assign fast --x-initial fast \
          -MAKEFLAGS OPT_FAST=-O2 -MAKEFLAGS OPT_SLOW=-O1 $cover_flags $verilator_defines $sources > "$build/build.log" 2>&1 \
          || { tail -40 "$build/build.log"; exit 1; }
        ;;
      icarus)
        iverilog -g2012 -s fallow_rm_tb -o "$binary.vvp" $icarus_defines $sources > "$build/build.log" 2>&1 \
          || { tail -40 "$build/build.log"; exit 1; }
        printf '#!/bin/sh\nexec vvp -n "%s" "$@"\n' "$binary.vvp" > "$binary"
        chmod +x "$binary"
        ;;
      *)
        echo "unknown simulator $sim" >&2
        exit 2
        ;;
    esac
    echo "$key" > "$stamp"
  fi
) 9> "$build/.lock"

# run the case, the log goes next to the binary
name=$(basename "$case_dir")
log=$build/$name.log
echo "running $name with $sim, log in $log"
start=$(date +%s)

# Start the host runner beside the simulator when the case asks for it. The testbench opens both
# pipes for reading and writing, so neither side blocks on the order of the opens. When the runner
# ends, its status goes into the command pipe, which the testbench reads in place of a command.
host_args=()
runner_pid=""
pipes=""
if grep -qE '^host_script[[:space:]]+1[[:space:]]*$' "$case_dir/params.txt" 2>/dev/null; then
  pipes=$(mktemp -d "${TMPDIR:-/tmp}/fallow_host.XXXXXX")
  mkfifo "$pipes/command" "$pipes/answer"
  host_args=(+host_command="$pipes/command" +host_answer="$pipes/answer")
  echo "$name: host runner on $pipes"
  (
    set +e
    if [ -n "${FALLOW_TB_HOST_RUNNER:-}" ]; then
      $FALLOW_TB_HOST_RUNNER "$pipes/command" "$pipes/answer" "$case_dir" &
    else
      PYTHONPATH="$root/model${PYTHONPATH:+:$PYTHONPATH}" \
        python3 -m fallow_model.host_runner "$pipes/command" "$pipes/answer" "$case_dir" &
    fi
    echo $! > "$pipes/runner.pid"
    wait $!
    status=$?
    echo "$status" > "$pipes/runner.status"
    exec 8<>"$pipes/command"
    echo "runner_exit $status" >&8
  ) > "$build/$name.host.log" 2>&1 &
  runner_pid=$!
fi

set +e
# stdout is line-buffered, so the log shows each line when it is written, also on a busy machine
stdbuf -oL "$binary" +case="$case_dir" +verilator+coverage+file+"$build/$name.cov.dat" "${host_args[@]}" ${FALLOW_TB_PLUSARGS:-} > "$log" 2>&1 &
sim_pid=$!

# A host script that never answers blocks the simulator in a read, so a run with the host pipes
# is stopped when for the time-out the simulator has neither written to its log nor used the
# processor. A simulator that is only slow, on a busy machine, keeps using the processor.
watchdog_pid=""
if [ -n "$runner_pid" ]; then
  (
    limit=${FALLOW_TB_HOST_TIMEOUT:-600}
    size=-1
    ticks=-1
    quiet=0
    while kill -0 "$sim_pid" 2>/dev/null; do
      sleep 5
      now=$(stat -c %s "$log" 2>/dev/null || echo 0)
      # user and system time of the simulator in clock ticks, fields 14 and 15 of its stat line
      # (the fields are counted after the command name, which may hold spaces)
      cpu=$(sed 's/^.*) //' "/proc/$sim_pid/stat" 2>/dev/null | awk '{ print $12 + $13 }')
      [ -n "$cpu" ] || break
      if [ "$now" = "$size" ] && [ "$cpu" = "$ticks" ]; then
        quiet=$((quiet + 5))
      else
        quiet=0
      fi
      size=$now
      ticks=$cpu
      if [ "$quiet" -ge "$limit" ]; then
        echo "FAIL for $limit s the simulator wrote no output and did not run, the host script or the simulator hangs" >> "$log"
        kill "$sim_pid" 2>/dev/null
        break
      fi
    done
  ) &
  watchdog_pid=$!
fi

tail --pid="$sim_pid" -n +1 -f "$log" 2>/dev/null |
  grep --line-buffered -E 'FAIL|ERROR|passed,|slot [0-9]+: |qspi read|host script' | awk 'NR <= 300'
wait "$sim_pid"
status=$?
[ -n "$watchdog_pid" ] && { kill "$watchdog_pid" 2>/dev/null; wait "$watchdog_pid" 2>/dev/null; }

# reap the host runner, which ends after the testbench writes "end"
runner_failed=no
if [ -n "$runner_pid" ]; then
  for _ in $(seq 1 240); do
    kill -0 "$runner_pid" 2>/dev/null || break
    sleep 0.5
  done
  if kill -0 "$runner_pid" 2>/dev/null; then
    echo "$name: FAIL the host runner did not end with the simulation"
    kill "$(cat "$pipes/runner.pid")" 2>/dev/null
    runner_failed=yes
  fi
  wait "$runner_pid" 2>/dev/null
  runner_status=$(cat "$pipes/runner.status" 2>/dev/null || echo none)
  if [ "$runner_status" != 0 ]; then
    echo "$name: FAIL the host runner ended with status $runner_status, log in $build/$name.host.log"
    tail -5 "$build/$name.host.log"
    runner_failed=yes
  fi
  rm -rf "$pipes"
fi
set -e
echo "$name: $(( $(date +%s) - start )) s wall"

# The summary line must be there and report no failure, whatever the exit status says.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "${summary##*, }" != "0 failed" ] || [ $runner_failed = yes ]; then
  echo "$name: FAILED"
  exit 1
fi
echo "$name: $summary"
