#!/usr/bin/env bash
# Release checks from a clean checkout
#
# usage: flow/release.sh
# RELEASE_STEPS picks a subset of the steps (names as in the summary), SEED the committed seed,
# BUILD the build folder, and RELEASE_INSTALL=0 leaves out the installs of missing tools. Every
# step runs even when an earlier one fails, and the summary lists each result. The seeds run in the
# background from the end of synthesis until the crossings.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD:-build}
out=$build/release
seed=${SEED:-1}
steps=${RELEASE_STEPS:-"synth seeds seeds-margin router-margin test full-frame full-frame-qam1024 full-frame-dss full-size input-limit coverage fourstate gate-sim crossings bitstream"}

# Every full-size case but the full frames. front_loaded_full_at_strobe runs on its own, because it
# shows a limit of the input budget and is expected to fail.
full_size_cases="tests/cases/front_loaded.yaml tests/cases/front_loaded_full.yaml
  tests/cases/front_loaded_at_strobe.yaml tests/cases/front_loaded_strobe_late.yaml
  tests/cases/worst_first_symbol.yaml tests/cases/run_ahead_reset.yaml tests/cases/pll_a_unlock.yaml
  tests/cases/short_slot.yaml tests/cases/strobe_phase.yaml tests/cases/qam1024_matrix.yaml
  tests/cases/eye_scan.yaml tests/cases/tx_test_mode_r0.yaml tests/cases/fill_core_reset.yaml"
summary=$out/summary.md
mkdir -p "$out"

# Refuse a tree with local changes, because the release must build from what is committed.
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ] && [ "${RELEASE_ALLOW_DIRTY:-0}" != 1 ]; then
  echo "release: FAIL, the checkout has local changes (RELEASE_ALLOW_DIRTY=1 runs anyway)"
  exit 1
fi

# Check the tools before the first step and install what is missing as .ci/run does, because a
# missing test tool would otherwise show only after synthesis.
if [ "${RELEASE_INSTALL:-1}" = 0 ]; then
  flow/prerequisites.sh --check-only
else
  flow/prerequisites.sh
fi || { echo "release: FAIL, prerequisites missing, no step started"; exit 1; }

{
  echo "# Release checks"
  echo
  echo "Commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%Y-%m-%d %H:%M UTC')."
  echo
  echo "| Step | Result | Time | Figures |"
  echo "|---|---|---|---|"
} > "$summary"

failed=0

# add one step's row to the summary
record() {
  local name=$1 result=$2 seconds=$3 figures_command=$4 figures
  figures=$(eval "$figures_command" 2>/dev/null | tr '\n' ' ' | sed 's/|/\//g; s/ *$//')
  echo "release: $name $result in $seconds s ${figures:+($figures)}"
  echo "| $name | $result | $seconds s | $figures |" >> "$summary"
}

selected() {
  case " $steps " in *" $1 "*) return 0 ;; *) return 1 ;; esac
}

# run one step and log it
step() {
  local name=$1 figures_command=$2 start=$SECONDS result
  shift 2
  selected "$name" || return 0
  echo "release: $name, log in $out/$name.log"
  if "$@" > "$out/$name.log" 2>&1; then result=passed; else result=FAILED; failed=$((failed + 1)); fi
  record "$name" "$result" $((SECONDS - start)) "$figures_command"
}

# start one step in the background, step_wait collects it
declare -A background_pid background_start
step_background() {
  local name=$1
  shift
  selected "$name" || return 0
  echo "release: $name started in the background, log in $out/$name.log"
  background_start[$name]=$SECONDS
  "$@" > "$out/$name.log" 2>&1 &
  background_pid[$name]=$!
}

step_wait() {
  local name=$1 figures_command=$2 result
  [ -n "${background_pid[$name]:-}" ] || return 0
  echo "release: waiting for $name"
  if wait "${background_pid[$name]}"; then result=passed; else result=FAILED; failed=$((failed + 1)); fi
  record "$name" "$result" $((SECONDS - background_start[$name])) "$figures_command"
}

# report each seed of a list as met or not, and count the misses
seed_results() {
  local missed=0
  for s in "$@"; do
    if [ "$(cat "$build/pnr/seed$s/status" 2>/dev/null)" = 0 ] &&
       flow/timing_summary.py "$build/pnr/seed$s/report.json" > /dev/null; then
      echo "seed $s: met"
    else
      echo "seed $s: missed or failed (status $(cat "$build/pnr/seed$s/status" 2>/dev/null || echo none))"
      missed=$((missed + 1))
    fi
    grep -E 'Max frequency for clock|Hold/min time violations' "$build/pnr/seed$s/nextpnr.log" | tail -7
  done
  return $missed
}

# Accept the seeds only when all four meet every clock, hold included, without
# --timing-allow-fail, which is more than the general release rule of the committed seed and one
# other.
seeds_rule() {
  make seeds BUILD="$build" PNR_MODE=release || true
  seed_results 1 2 3 4
}

# Seeds 5 to 8 of the same netlist measure how close router1 is to a stall. The router-margin step
# counts the seeds of the eight that missed and fails above one.
seeds_margin_rule() {
  make seeds BUILD="$build" PNR_MODE=release SEEDS="5 6 7 8" || true
  seed_results 5 6 7 8
}

router_margin_rule() {
  local missed=0
  seed_results 1 2 3 4 5 6 7 8 > /dev/null || missed=$?
  echo "seeds missed of eight: $missed"
  [ $missed -le 1 ]
}

# Check the crossings of every seed's routed design. A seed that left none has already failed the
# seeds step and is named here, and the committed seed must have one.
crossings_rule() {
  local status=0 result figure
  for s in 1 2 3 4; do
    if [ ! -f "$build/pnr/seed$s/report.json" ] || [ ! -f "$build/pnr/seed$s/routed.json" ]; then
      echo "seed $s: no routed design, not checked"
      [ "$s" = "$seed" ] && status=1
      continue
    fi
    if make crossings BUILD="$build" SEED="$s" > "$out/crossings-seed$s.log" 2>&1; then
      result=passed
    else
      result=FAILED
      status=1
    fi
    figure=$(grep -oE 'catch the core reset within [0-9.]+ ns' "$out/crossings-seed$s.log" | tail -1)
    echo "seed $s: $result, ${figure:-no reset figure}, log in $out/crossings-seed$s.log"
  done
  return $status
}

# The seeds take longest, so they place and route while the simulations run. After a failed
# synthesis they run in turn instead, because both sides would start it again at once.
step synth "grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$' $build/synth/utilization.txt | awk '{print \$2, \$1}'" \
  make synth BUILD="$build"
seeds_figures="grep -E '^seed [0-9]:' $out/seeds.log"
if [ $failed -eq 0 ]; then
  step_background seeds seeds_rule
else
  step seeds "$seeds_figures" seeds_rule
fi
step_background seeds-margin seeds_margin_rule
step test "grep -E 'make test' $out/test.log | tail -1" \
  make test BUILD="$build"
step full-frame "grep -E 'cases, [0-9]+ failed' $out/full-frame.log | tail -1" \
  env FALLOW_TB_BUILD="$(realpath -m "$build")/tb" tests/run_cases.sh verilator tests/cases/full_frame.yaml
step full-frame-qam1024 "grep -hE '^[0-9]+ passed, [0-9]+ failed|^strobe to end of symbol 0' $build/tb/verilator/full_frame_qam1024.log" \
  env FALLOW_TB_BUILD="$(realpath -m "$build")/tb" tests/run_cases.sh verilator tests/cases/full_frame_qam1024.yaml
step full-frame-dss "grep -hE '^[0-9]+ passed, [0-9]+ failed|^strobe to end of symbol 0' $build/tb/verilator/full_frame_dss.log" \
  env FALLOW_TB_BUILD="$(realpath -m "$build")/tb" tests/run_cases.sh verilator tests/cases/full_frame_dss.yaml
step full-size "grep -E 'cases, [0-9]+ failed' $out/full-size.log | tail -1" \
  env FALLOW_TB_BUILD="$(realpath -m "$build")/tb" tests/run_cases.sh verilator $full_size_cases
step input-limit "grep -E '^[0-9]+ passed, [0-9]+ failed' $build/tb/verilator/front_loaded_full_at_strobe.log | tail -1" \
  env FALLOW_TB_BUILD="$(realpath -m "$build")/tb" tests/run_cases.sh verilator tests/cases/front_loaded_full_at_strobe.yaml
step coverage "grep -iE 'line coverage|covered' $out/coverage.log | tail -1" \
  env FALLOW_TB_BUILD="$(realpath -m "$build")/tb" tests/coverage.sh
step fourstate "grep -E '^fourstate: (passed|FAIL)' $out/fourstate.log | tail -1" \
  make fourstate BUILD="$build"
step gate-sim "grep -E '^gate: (passed|FAIL)' $out/gate-sim.log | tail -1" \
  make gate-sim BUILD="$build"
step_wait seeds "$seeds_figures"
step_wait seeds-margin "grep -E '^seed [0-9]:' $out/seeds-margin.log"
step router-margin "grep -E 'missed of eight' $out/router-margin.log" router_margin_rule
step crossings "grep -E '^seed [0-9]:' $out/crossings.log | sed 's/, log in.*/;/'" crossings_rule
step bitstream "ls -l $out/fallow_rm.bit | awk '{print \$5 \" bytes\"}'" \
  ecppack --compress "$build/pnr/seed$seed/fallow_rm.config" "$out/fallow_rm.bit"

{
  echo
  if [ $failed -eq 0 ]; then
    echo "Every step passed."
  else
    echo "$failed step(s) failed. The logs are in $out."
  fi
} >> "$summary"
cat "$summary"
[ $failed -eq 0 ]
