#!/usr/bin/env bash
# Top-level line coverage over the CI cases
# Usage: tests/coverage.sh [CASE.yaml ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${FALLOW_TB_BUILD:-$root/build/tb}
minimum=${FALLOW_COVERAGE_MIN:-90}
export FALLOW_TB_BUILD=$build
export FALLOW_TB_COVERAGE=1

if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=("$root"/tests/cases/ci_*.yaml)
fi

# drop the results of earlier runs
data=$build/verilator-coverage
mkdir -p "$data"
for f in "${cases[@]}"; do rm -f "$data/$(basename "$f" .yaml).cov.dat"; done

# run the cases with coverage
echo "running ${#cases[@]} cases with line coverage"
"$root/tests/run_cases.sh" verilator "${cases[@]}"

# merge, every case must have written its data
files=()
for f in "${cases[@]}"; do
  dat=$data/$(basename "$f" .yaml).cov.dat
  if [ ! -s "$dat" ]; then
    echo "FAIL no coverage data from $(basename "$f")"
    exit 1
  fi
  files+=("$dat")
done
merged=$data/merged.dat
verilator_coverage --write "$merged" "${files[@]}"
echo "merged ${#files[@]} coverage files into $merged"

# Report per RTL file and in total. Every point of --coverage-line counts, that is each statement
# block and each arm of a branch, summed over the instances of its module. The functions listed in tests/coverage_waivers.txt only run during
# elaboration, and Verilator 5.046 never counts a block that holds a return statement even when it
# runs, so both are left out of the total and reported apart.
"$root/tests/coverage_report.py" --minimum "$minimum" "$merged" "$root/rtl" "$root/tests/coverage_waivers.txt"
