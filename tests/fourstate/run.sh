#!/usr/bin/env bash
# Four-state run of the top-level testbench in Icarus
#
# usage: tests/fourstate/run.sh [BUILD_DIR]
# FOURSTATE_SELF_TEST=0 skips the run on a copy of the RTL with the interrupt registers left unreset.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/fourstate}" && cd "${1:-$root/build/fourstate}" && pwd)
case_file=$root/tests/cases/short_slot.yaml
case_dir=$build/cases/short_slot
cd "$root"

tb=tests/tb
tb_files="$tb/fallow_tb_pkg.sv $tb/delay_line.sv $tb/ecp5_cells.sv $tb/link_sender.sv $tb/link_receiver.sv $tb/frame_checker.sv $tb/store_monitor.sv
          $tb/fallow_rm_tb.sv tests/fourstate/control_monitor.sv"
rtl_files="$(find rtl/pkg -name '*.sv' | sort) $(find rtl -name '*.sv' -not -path 'rtl/pkg/*' | sort)"

# compile and run one RTL set, pass only on a clean summary
simulate() {
  local name=$1 files=$2 log=$build/$1.log
  echo "fourstate: compiling $name"
  iverilog -g2012 -s fallow_rm_tb -s control_monitor -o "$build/$name.vvp" $tb_files $files \
    > "$build/$name.build.log" 2>&1 || { grep -v 'sorry: constant selects' "$build/$name.build.log" | tail -20; return 1; }
  echo "fourstate: running $name, log in $log"
  local start=$SECONDS status
  set +e
  stdbuf -oL vvp -n "$build/$name.vvp" +case="$case_dir" 2>&1 | tee "$log" |
    grep --line-buffered -E 'FAIL|ERROR|passed,|slot [0-9]+: |control monitor'
  status=${PIPESTATUS[0]}
  set -e
  echo "fourstate: $name took $((SECONDS - start)) s"
  [ "$status" -eq 0 ] && grep -qE '^[0-9]+ passed, 0 failed$' "$log" && ! grep -q FAIL "$log"
}

# generate the case
echo "fourstate: generating the case from $case_file"
PYTHONPATH=model python3 -m fallow_model.gen "$case_file" "$case_dir" > "$build/gen.log"

# Check that the monitor catches an unknown output first. Dropping the reset of the interrupt status
# and mask leaves irq unknown after the core reset.
if [ "${FOURSTATE_SELF_TEST:-1}" = 1 ]; then
  bad=$build/bad_rtl
  rm -rf "$bad"
  mkdir -p "$bad"
  sed -e "/^ *irq_mask *<= *'0;/d" -e "/^ *irq_status *<= *'0;/d" rtl/host/host_regs.sv > "$bad/host_regs.sv"
  if [ "$(diff rtl/host/host_regs.sv "$bad/host_regs.sv" | grep -c '^<')" -ne 2 ]; then
    echo "fourstate: FAIL, the self-test edit no longer applies to rtl/host/host_regs.sv"
    exit 1
  fi
  bad_files=$(echo "$rtl_files" | tr ' ' '\n' | sed "s|^rtl/host/host_regs.sv$|$bad/host_regs.sv|" | tr '\n' ' ')
  if simulate bad_irq "$bad_files" > "$build/bad_irq.out"; then
    echo "fourstate: FAIL, the unreset interrupt registers went unnoticed"
    exit 1
  fi
  grep -m1 'FAIL unknown control output' "$build/bad_irq.log" ||
    { echo "fourstate: FAIL, the self-test failed for another reason"; tail -5 "$build/bad_irq.log"; exit 1; }
  echo "fourstate: self-test caught the unreset interrupt registers"
fi

# run the real RTL
if simulate rtl "$rtl_files"; then
  echo "fourstate: passed, $(grep -E '^[0-9]+ passed' "$build/rtl.log")"
else
  echo "fourstate: FAILED"
  exit 1
fi
