#!/usr/bin/env bash
# Release checks from a clean checkout
#
# usage: flow/release.sh
# RELEASE_STEPS picks a subset of the steps (names as in the summary), SEED the committed seed.
# Every step runs even when an earlier one fails, and the summary lists each result.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/release
seed=${SEED:-4}
steps=${RELEASE_STEPS:-"test full-frame coverage fourstate synth gate-sim seeds crossings bitstream"}
summary=$out/summary.md
mkdir -p "$out"

# Refuse a tree with local changes, because the release must build from what is committed.
if [ -n "$(git status --porcelain --untracked-files=no 2>/dev/null)" ] && [ "${RELEASE_ALLOW_DIRTY:-0}" != 1 ]; then
  echo "release: FAIL, the checkout has local changes (RELEASE_ALLOW_DIRTY=1 runs anyway)"
  exit 1
fi

{
  echo "# Release checks"
  echo
  echo "Commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown), started $(date -u '+%Y-%m-%d %H:%M UTC')."
  echo
  echo "| Step | Result | Time | Figures |"
  echo "|---|---|---|---|"
} > "$summary"

failed=0

# run one step, log it and add its row to the summary
step() {
  local name=$1 figures_command=$2
  shift 2
  case " $steps " in *" $name "*) ;; *) return 0 ;; esac
  local log=$out/$name.log start=$SECONDS result figures
  echo "release: $name, log in $log"
  if "$@" > "$log" 2>&1; then result=passed; else result=FAILED; failed=$((failed + 1)); fi
  figures=$(eval "$figures_command" 2>/dev/null | tr '\n' ' ' | sed 's/|/\//g; s/ *$//')
  echo "release: $name $result in $((SECONDS - start)) s ${figures:+($figures)}"
  echo "| $name | $result | $((SECONDS - start)) s | $figures |" >> "$summary"
}

# Accept the seeds when the committed seed and at least one other meet every clock, hold included,
# without --timing-allow-fail, as the release rule asks, and show all four.
seeds_rule() {
  make seeds PNR_MODE=release || true
  local committed=no others=0
  for s in 1 2 3 4; do
    if [ "$(cat build/pnr/seed$s/status 2>/dev/null)" = 0 ] &&
       flow/timing_summary.py build/pnr/seed$s/report.json > /dev/null; then
      echo "seed $s: met"
      [ "$s" = "$seed" ] && committed=yes || others=$((others + 1))
    else
      echo "seed $s: missed or failed"
    fi
    grep -E 'Max frequency for clock|Hold/min time violations' build/pnr/seed$s/nextpnr.log | tail -6
  done
  [ $committed = yes ] && [ $others -ge 1 ]
}

step test "grep -E 'make test' $out/test.log | tail -1" \
  make test
step full-frame "grep -E 'cases, [0-9]+ failed' $out/full-frame.log | tail -1" \
  tests/run_cases.sh verilator tests/cases/full_frame.yaml
step coverage "grep -iE 'line coverage|covered' $out/coverage.log | tail -1" \
  tests/coverage.sh
step fourstate "grep -E '^fourstate: (passed|FAIL)' $out/fourstate.log | tail -1" \
  make fourstate
step synth "grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|MULT18X18D)$' build/synth/utilization.txt | awk '{print \$2, \$1}'" \
  make synth
step gate-sim "grep -E '^gate: (passed|FAIL)' $out/gate-sim.log | tail -1" \
  make gate-sim
step seeds "grep -E '^seed [0-9]:' $out/seeds.log" \
  seeds_rule
step crossings "grep -E '^crossings: (every|FAIL)' $out/crossings.log | tail -1" \
  make crossings SEED="$seed"
step bitstream "ls -l $out/fallow_rm.bit | awk '{print \$5 \" bytes\"}'" \
  ecppack --compress "build/pnr/seed$seed/fallow_rm.config" "$out/fallow_rm.bit"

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
