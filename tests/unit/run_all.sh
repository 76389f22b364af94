#!/usr/bin/env bash
# Run every unit testbench side by side
#
# usage: tests/unit/run_all.sh BUILD_ROOT
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(cd "$(dirname "${1:-build/unit}")" 2>/dev/null && pwd)/$(basename "${1:-build/unit}")
mkdir -p "$out"

# start every unit in its own build folder
units=()
for script in "$root"/tests/unit/*/run.sh; do
  unit=$(basename "$(dirname "$script")")
  units+=("$unit")
  echo "unit $unit: started"
  BUILD_DIR="$out/$unit" bash "$script" "$out/$unit" > "$out/$unit.log" 2>&1 &
  pids+=($!)
done

# collect results
failed=0
for i in "${!units[@]}"; do
  if wait "${pids[$i]}"; then
    echo "unit ${units[$i]}: passed"
  else
    echo "unit ${units[$i]}: FAILED (see $out/${units[$i]}.log)"
    tail -5 "$out/${units[$i]}.log"
    failed=$((failed + 1))
  fi
done
echo "${#units[@]} units: $(( ${#units[@]} - failed )) passed, $failed failed"
[ $failed -eq 0 ]
