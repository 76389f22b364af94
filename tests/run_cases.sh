#!/usr/bin/env bash
# Generate and run several top-level cases in parallel.
# Usage: tests/run_cases.sh [verilator|icarus] [CASE.yaml ...]
# Without case files it runs every tests/cases/*.yaml except the full-size ones
# (full_frame*.yaml, front_loaded*.yaml, qam1024_matrix.yaml and eye_scan.yaml).
# FALLOW_TB_JOBS sets the number of parallel runs (default: half the cores).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sim=${1:-verilator}
shift || true
build=${FALLOW_TB_BUILD:-$root/build/tb}
export FALLOW_TB_BUILD=$build
jobs=${FALLOW_TB_JOBS:-$(( ($(nproc) + 1) / 2 ))}

if [ $# -gt 0 ]; then
  cases=("$@")
else
  cases=()
  for f in "$root"/tests/cases/*.yaml; do
    case $(basename "$f") in
      full_frame*.yaml | front_loaded*.yaml | qam1024_matrix.yaml | eye_scan.yaml) ;;
      *) cases+=("$f") ;;
    esac
  done
fi

# generate the case directories
mkdir -p "$build/cases"
for f in "${cases[@]}"; do
  name=$(basename "$f" .yaml)
  echo "generating $name"
  PYTHONPATH="$root/model" python3 -m fallow_model.gen "$f" "$build/cases/$name" > "$build/cases/$name.gen.log" 2>&1 \
    || { echo "$name: case generation failed"; tail -5 "$build/cases/$name.gen.log"; exit 1; }
done

# build once, then run side by side
first=$(basename "${cases[0]}" .yaml)
"$root/tests/run_case.sh" "$build/cases/$first" "$sim" > "$build/cases/$first.run.log" 2>&1 || true
rest=()
for f in "${cases[@]:1}"; do rest+=("$build/cases/$(basename "$f" .yaml)"); done
if [ ${#rest[@]} -gt 0 ]; then
  printf '%s\n' "${rest[@]}" | xargs -P "$jobs" -I{} sh -c \
    '"$1" "$2" "$3" > "$2.run.log" 2>&1 || true' _ "$root/tests/run_case.sh" {} "$sim"
fi

# report
failed=0
for f in "${cases[@]}"; do
  name=$(basename "$f" .yaml)
  result=$(tail -1 "$build/cases/$name.run.log")
  echo "$result"
  case $result in
    *": "*" passed, 0 failed") ;;
    *) failed=$((failed + 1))
       # the first failure lines of the run, since the log may not outlive the run
       grep -E 'FAIL|ERROR|%Error|wall$' "$build/cases/$name.run.log" | grep -v ': FAILED$' | head -8 | sed "s/^/  $name: /" ;;
  esac
done
echo "${#cases[@]} cases, $failed failed"
[ $failed -eq 0 ]
