#!/usr/bin/env bash
# Build the top-level testbench once and run one case directory.
# Usage: tests/run_case.sh CASE_DIR [verilator|icarus]
# FALLOW_TB_BUILD sets the build directory (default build/tb), FALLOW_TB_RTL replaces the RTL file list,
# FALLOW_TB_COVERAGE=1 builds Verilator with line coverage and writes <case>.cov.dat,
# FALLOW_TB_DEFINES names macros to define, such as FALLOW_TB_NETLIST for a netlist run.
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
tb_files="$tb/fallow_tb_pkg.sv $tb/ecp5_cells.sv $tb/link_sender.sv $tb/link_receiver.sv $tb/frame_checker.sv $tb/store_monitor.sv $tb/fallow_rm_tb.sv"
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
set +e
"$binary" +case="$case_dir" +verilator+coverage+file+"$build/$name.cov.dat" 2>&1 | tee "$log" |
  grep --line-buffered -E 'FAIL|ERROR|passed,|slot [0-9]+: |qspi read' | awk 'NR <= 300'
status=${PIPESTATUS[0]}
set -e
echo "$name: $(( $(date +%s) - start )) s wall"

# The summary line must be there and report no failure, whatever the exit status says.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
if [ $status -ne 0 ] || [ -z "$summary" ] || [ "${summary##*, }" != "0 failed" ]; then
  echo "$name: FAILED"
  exit 1
fi
echo "$name: $summary"
