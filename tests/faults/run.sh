#!/usr/bin/env bash
# Planted-fault run
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
table=${1:-$root/tests/faults/table.tsv}
faults() { python3 "$root/tests/faults/draw.py" --table "$table" "$@"; }

# pick the rows, FAULT_ROWS takes a list of row ids
all_rows=$(faults show) || exit 1
rows=${FAULT_ROWS:-$all_rows}
[ -n "$rows" ] || { echo "faults: no rows in $table"; exit 1; }
for id in $rows; do
  grep -qx "$id" <<< "$all_rows" || { echo "faults: no row $id in $table"; exit 1; }
done

# other settings, each can be set from the environment
work=${FAULT_WORK:-$(mktemp -d "${TMPDIR:-/tmp}/fallow-faults.XXXXXX")}
limit=${FAULT_TIMEOUT:-900}
jobs=${FAULT_JOBS:-6}
rm -rf "$work/results" "$work/logs"
mkdir -p "$work/results" "$work/logs"
echo "faults: rows $(echo $rows), $jobs jobs, $limit s per check, scratch in $work"

# copy the tree without build products
copy_tree() {
  mkdir -p "$1"
  tar -C "$root" --exclude=./build --exclude=./.git --exclude=__pycache__ --exclude=.pytest_cache \
    -cf - . | tar -C "$1" -xf -
}

# reject mutants that do not compile
build_gate() {
  local dir=$1 file=$2
  case $file in
    *.sv)
      (cd "$dir" && verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        $(find rtl/pkg -name '*.sv' | sort) $(find rtl -name '*.sv' -not -path 'rtl/pkg/*' | sort) \
        tests/tb/fallow_tb_pkg.sv tests/tb/delay_line.sv tests/tb/ecp5_cells.sv --top-module fallow_rm_top) ;;
    *.py)
      python3 -m py_compile "$dir/$file" ;;
    *)
      true ;;
  esac
}

# run a check in a copy with a clean environment
run_check() {
  local dir=$1 check=$2
  (cd "$dir" && env -u FALLOW_TB_BUILD -u FALLOW_TB_RTL -u BUILD -u MAKEFLAGS \
     timeout "$limit" bash -c "$check")
}

# judge the unmutated tree once per distinct check
baseline() {
  local index=$1 check=$2 file=$3 dir=$work/base$1 log=$work/logs/base$1.log start status
  start=$(date +%s)
  copy_tree "$dir"
  { echo "check: $check"; build_gate "$dir" "$file" && run_check "$dir" "$check"; } > "$log" 2>&1
  status=$?
  grep -r -h -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/build" 2>/dev/null | sed 's/^/summary: /' >> "$log"
  [ "${FAULT_KEEP:-0}" = 1 ] || rm -rf "$dir"
  echo "$status $(( $(date +%s) - start ))" > "$work/results/base$index"
  echo "faults: baseline $index ($check): $([ $status = 0 ] && echo passes || echo "FAILS, see $log")"
}

# plant one fault and run its check
row() {
  local id=$1 dir=$work/row$1 log=$work/logs/row$1.log start status verdict file check
  start=$(date +%s)
  file=$(faults show "$id" file)
  check=$(faults show "$id" check)
  copy_tree "$dir"
  if ! faults apply "$id" "$dir" > "$log" 2>&1; then
    verdict="line gone"
  elif ! build_gate "$dir" "$file" >> "$log" 2>&1; then
    verdict="does not build"
  else
    echo "check: $check" >> "$log"
    run_check "$dir" "$check" >> "$log" 2>&1
    status=$?

    # keep the test summaries of the copy
    grep -r -h -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/build" 2>/dev/null | sed 's/^/summary: /' >> "$log"
    case $status in
      0) verdict="check passed" ;;
      124) verdict="check timed out" ;;
      *) verdict="check failed" ;;
    esac
  fi
  [ "${FAULT_KEEP:-0}" = 1 ] || rm -rf "$dir"
  echo "$verdict|$(( $(date +%s) - start ))" > "$work/results/row$id"
  echo "faults: row $id ($file): $verdict"
}

# wait for a free job slot
throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
}

# list the distinct checks, equivalent rows are listed but not run
declare -A base_of
checks=()
files=()
run_rows=()
for id in $rows; do
  note=$(faults show "$id" note)
  if [[ $note == equivalent* ]]; then
    echo "faults: row $id is listed as equivalent, not run"
    echo "equivalent|0" > "$work/results/row$id"
    continue
  fi
  check=$(faults show "$id" check)
  if [ -z "${base_of[$check]+set}" ]; then
    base_of[$check]=${#checks[@]}
    checks+=("$check")
    files+=("$(faults show "$id" file)")
  fi
  run_rows+=("$id")
done

# start the baselines first, then the rows
for index in "${!checks[@]}"; do
  throttle
  baseline "$index" "${checks[$index]}" "${files[$index]}" &
done
for id in "${run_rows[@]}"; do
  throttle
  row "$id" &
done
wait

# report
caught=0; failed=0; listed=0; constraint_rows=0
printf '\n%-4s %-34s %-20s %-34s %6s\n' id line operator verdict seconds
for id in $rows; do
  verdict="no result"; seconds=0
  [ -f "$work/results/row$id" ] && IFS='|' read -r verdict seconds < "$work/results/row$id"
  file=$(faults show "$id" file)
  check=$(faults show "$id" check)
  if [[ $verdict == check* ]]; then
    base_status=1
    [ -f "$work/results/base${base_of[$check]}" ] && read -r base_status _ < "$work/results/base${base_of[$check]}"
    case $base_status:$verdict in
      0:"check failed") verdict=caught ;;
      0:"check timed out") verdict="caught (timeout)" ;;
      0:"check passed") verdict=MISSED ;;
      *) verdict="not judged, check fails unmutated" ;;
    esac
  fi
  # A row noted as a listed miss must still be missed, so that the list in its note stays true.
  if [[ $(faults show "$id" note) == miss* ]]; then
    case $verdict in
      MISSED) verdict="missed, listed" ;;
      caught*) verdict="caught, but listed as missed" ;;
    esac
  fi
  printf '%-4s %-34s %-20s %-34s %6s\n' "$id" "$file:$(faults show "$id" line)" \
    "$(faults show "$id" operator)" "$verdict" "$seconds"
  case $verdict in
    "caught, but listed as missed")
      failed=$((failed + 1)) ;;
    caught*)
      caught=$((caught + 1))
      case $file in constraints/*|flow/*) constraint_rows=$((constraint_rows + 1)) ;; esac ;;
    equivalent) ;;
    "missed, listed")
      listed=$((listed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "$caught caught, $failed not caught, $listed missed as listed in the table, logs in $work/logs"

# every row must be caught, and a full run needs three, one in constraints or flow
if [ $failed -gt 0 ]; then
  echo "faults: FAILED"
  exit 1
fi
if [ -z "${FAULT_ROWS:-}" ] && { [ $caught -lt 3 ] || [ $constraint_rows -lt 1 ]; }; then
  echo "faults: FAILED, a full run needs three caught faults, one in constraints or flow"
  exit 1
fi
echo "faults: passed"
