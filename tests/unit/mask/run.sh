#!/bin/sh
# RE mask unit test: random vectors in Verilator and Icarus, then a planted error that must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/mask}
mkdir -p "$out"
cd "$out"

check() {
  grep -q '^PASS' "$1" || { echo "$2 failed"; tail -n 5 "$1"; exit 1; }
}

echo "== generate vectors"
python3 "$here/make_vectors.py" . --seed "${SEED:-1}" --cases 600

echo "== build and run Verilator model"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_re_mask \
  -Mdir obj "$root/rtl/pkg/fallow_pkg.sv" "$root/rtl/core/re_mask.sv" "$here/tb_re_mask.sv" \
  > build.log 2>&1 || { cat build.log; exit 1; }
./obj/Vtb_re_mask | tee run.log
check run.log "Verilator run"

echo "== build and run Icarus model"
iverilog -g2012 -s tb_re_mask -o icarus.vvp "$root/rtl/pkg/fallow_pkg.sv" \
  "$root/rtl/core/re_mask.sv" "$here/tb_re_mask.sv"
vvp -n icarus.vvp | tee run_icarus.log
check run_icarus.log "Icarus run"

# Plant an error in a copy: the odd PRB step is taken for the current PRB instead of the next
echo "== run with a planted error"
sed 's/assign next_odd = !prb_index\[0\];/assign next_odd = prb_index[0];/' \
  "$root/rtl/core/re_mask.sv" > planted_re_mask.sv
if cmp -s planted_re_mask.sv "$root/rtl/core/re_mask.sv"; then
  echo "FAIL: the planted error could not be applied"
  exit 1
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_re_mask \
  -Mdir obj_planted "$root/rtl/pkg/fallow_pkg.sv" planted_re_mask.sv "$here/tb_re_mask.sv" \
  > build_planted.log 2>&1 || { cat build_planted.log; exit 1; }
./obj_planted/Vtb_re_mask > planted.log || true
if grep -q '^PASS' planted.log; then
  echo "FAIL: the planted error was not caught"
  exit 1
fi
grep -m 1 ERROR planted.log
echo "planted error caught"
