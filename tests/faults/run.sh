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
# A check's processes are limited in processor time, which a busy machine does not stretch, so a
# planted fault that makes a simulation run on is stopped after the same work on any load. A check
# whose processes all wait without running is stopped after the idle limit.
limit=${FAULT_TIMEOUT:-900}
idle_limit=${FAULT_IDLE_TIMEOUT:-600}
jobs=${FAULT_JOBS:-6}
rm -rf "$work/results" "$work/logs"
mkdir -p "$work/results" "$work/logs"
echo "faults: rows $(echo $rows), $jobs jobs, $limit processor s per process, $idle_limit s idle per check, scratch in $work"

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

# Run a check in a copy with a clean environment, in a session of its own. It returns 124 when
# the processor time of the session's processes has not moved for the idle limit.
run_check() {
  local dir=$1 check=$2 pid total last=-1 idle=0
  (cd "$dir" && ulimit -t "$limit" && exec setsid env -u FALLOW_TB_BUILD -u FALLOW_TB_RTL -u BUILD \
     -u MAKEFLAGS bash -c "$check") &
  pid=$!
  while kill -0 "$pid" 2>/dev/null; do
    sleep 5
    total=$(ps -s "$pid" -o cputimes= 2>/dev/null | awk '{ sum += $1 } END { print sum + 0 }')
    if [ "$total" = "$last" ]; then idle=$((idle + 5)); else idle=0; last=$total; fi
    if [ $idle -ge "$idle_limit" ]; then
      echo "faults: the check used no processor time for $idle_limit s and is stopped"
      kill -- -"$pid" 2>/dev/null
      wait "$pid"
      return 124
    fi
  done
  wait "$pid"
}

# Judge the unmutated tree once, in one copy: every distinct part of the checks (the parts that
# "&&" joins) runs there once, side by side, and the top-level cases of all checks run together on
# one build of the testbench. A check passes unmutated when each of its parts passed.
baseline() {
  local dir=$work/base start status part case_file index=0 cases=() parts=() check
  local -A seen=()
  start=$(date +%s)
  copy_tree "$dir"
  for check in "${checks[@]}"; do
    while IFS= read -r part; do
      if [[ $part == "tests/run_cases.sh verilator "* ]]; then
        for case_file in ${part#tests/run_cases.sh verilator }; do
          [ -n "${seen[$case_file]+set}" ] || cases+=("$case_file")
          seen[$case_file]=1
        done
      else
        [ -n "${seen[$part]+set}" ] || parts+=("$part")
        seen[$part]=1
      fi
    done < <(sed 's/ && /\n/g' <<< "$check")
  done
  # the cases and the other parts
  if [ ${#cases[@]} -gt 0 ]; then
    { echo "check: tests/run_cases.sh verilator ${cases[*]}"
      run_check "$dir" "tests/run_cases.sh verilator ${cases[*]}"; } > "$work/logs/base_cases.log" 2>&1
    echo $? > "$work/results/base_cases"
  fi &
  for part in "${parts[@]}"; do
    index=$((index + 1))
    {
      { echo "check: $part"; run_check "$dir" "$part"; } > "$work/logs/base_part$index.log" 2>&1
      status=$?
      printf '%s\t%s\n' "$status" "$part" >> "$work/results/base_parts"
      # the logs may not outlive the run, so a failing part shows its last lines here
      [ $status = 0 ] || tail -8 "$work/logs/base_part$index.log" | sed 's/^/  baseline: /'
    } &
  done
  wait
  [ "${FAULT_KEEP:-0}" = 1 ] || rm -rf "$dir"
  if [ -f "$work/logs/base_cases.log" ]; then
    grep -h -E '^ci_[a-z0-9_]+: |^  ci_|^[0-9]+ cases' "$work/logs/base_cases.log" | sed 's/^/faults: baseline case /'
    [ "$(cat "$work/results/base_cases")" = 0 ] || tail -4 "$work/logs/base_cases.log" | sed 's/^/  baseline: /'
  fi
  while IFS=$'\t' read -r status part; do
    echo "faults: baseline part ($part): $([ "$status" = 0 ] && echo passes || echo "FAILS, status $status")"
  done < "$work/results/base_parts"
  echo "faults: baseline done in $(( $(date +%s) - start )) s"
}

# whether a check passed on the unmutated tree: each of its parts passed
base_passes() {
  local check=$1 part case_file
  while IFS= read -r part; do
    if [[ $part == "tests/run_cases.sh verilator "* ]]; then
      [ "$(cat "$work/results/base_cases" 2>/dev/null)" = 0 ] && continue
      # with a failing case run, the check passes only if none of its own cases failed
      for case_file in ${part#tests/run_cases.sh verilator }; do
        grep -q -x "$(basename "$case_file" .yaml): [0-9]* passed, 0 failed" "$work/logs/base_cases.log" || return 1
      done
    else
      awk -F'\t' -v part="$part" '$2 == part && $1 == 0 { found = 1 } END { exit !found }' \
        "$work/results/base_parts" 2>/dev/null || return 1
    fi
  done < <(sed 's/ && /\n/g' <<< "$check")
  return 0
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
  fi
  run_rows+=("$id")
done

# start the baseline first, then the rows
: > "$work/results/base_parts"
baseline > "$work/logs/baseline.out" 2>&1 &
for id in "${run_rows[@]}"; do
  throttle
  row "$id" &
done
wait
cat "$work/logs/baseline.out"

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
    base_passes "$check" && base_status=0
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
