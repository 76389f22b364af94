#!/usr/bin/env bash
# Planted fault for the pattern bank check of the top-level testbench
# Usage: tests/tb/plant_bank_fault.sh [BUILD_DIR]
# Passes only when ci_fill_write fails on a copy of the RTL whose bank switch comes at T + 1.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/bank_fault}" && cd "${1:-$root/build/bank_fault}" && pwd)
copy=$build/rtl
tables=$copy/host/pattern_tables.sv

# copy the RTL and move the bank switch to the cycle after the take
# The fill still writes the bank that was not current at the take, and CRS_ACTIVE, CONFIGURED
# and the switching pulse keep their cycle, so only the current-bank bit moves. The copy's own
# assertions only print, so the testbench check alone has to fail the run.
echo "bank fault: copying the RTL to $copy"
rm -rf "$copy"
cp -r "$root/rtl" "$copy"
sed -i -e "s/^        filling    <= 1'b1;$/        filling    <= 1'b1;\n        current    <= !current;/" \
       -e "/^        current <= !current;$/d" \
       -e "s/fill_addr <= {!current, fill_count};/fill_addr <= {current, fill_count};/" "$tables"
for file in host/pattern_tables.sv core/re_mask.sv core/carrier_core.sv top/fallow_rm_top.sv; do
  sed -i 's/\$error(/$display("planted copy: ", /' "$copy/$file"
done
if [ "$(grep -c 'current    <= !current;' "$tables")" != 1 ] || grep -q '^        current <= !current;$' "$tables" ||
   ! grep -q 'fill_addr <= {current, fill_count};' "$tables"; then
  echo "bank fault: FAIL, the fault did not apply to $tables"
  exit 1
fi

# generate the case and run it on the copy
echo "bank fault: generating ci_fill_write"
PYTHONPATH="$root/model" python3 -m fallow_model.gen "$root/tests/cases/ci_fill_write.yaml" "$build/cases/ci_fill_write" \
  > "$build/gen.log"
rtl_files="$(find "$copy/pkg" -name '*.sv' | sort) $(find "$copy" -name '*.sv' -not -path "$copy/pkg/*" | sort)"
set +e
FALLOW_TB_BUILD=$build FALLOW_TB_RTL=$rtl_files "$root/tests/run_case.sh" "$build/cases/ci_fill_write" verilator \
  > "$build/run.log" 2>&1
status=$?
set -e
log=$build/verilator/ci_fill_write.log

# The run must fail, and on the bank check
grep -E 'FAIL carrier [0-9] (count|scatter) scan|FAIL [0-9]+ scan reads' "$log" | head -5 || true
if [ $status -eq 0 ] || ! grep -qE 'FAIL [0-9]+ scan reads of a bank' "$log"; then
  echo "bank fault: FAIL, the bank check did not catch the early switch (log in $log)"
  exit 1
fi
echo "bank fault: passed, the bank check caught the switch at T + 1"
