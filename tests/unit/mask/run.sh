#!/bin/sh
# RE mask unit test: vectors in Verilator and Icarus, then planted faults that must fail
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/unit/mask}
mkdir -p "$out"
cd "$out"
failed=0

check() {
  if grep -q '^PASS' "$1"; then
    echo "$2 passed"
  else
    echo "FAIL: $2"
    grep -m 5 ERROR "$1" || tail -n 5 "$1"
    grep 'failed,' "$1" || true
    failed=1
  fi
}

echo "== generate vectors"
python3 "$here/make_vectors.py" . --seed "${SEED:-1}" --cases 600

echo "== build and run Verilator model"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_re_mask \
  -Mdir obj "$root/rtl/pkg/fallow_pkg.sv" "$root/rtl/core/re_mask.sv" "$here/tb_re_mask.sv" \
  > build.log 2>&1 || { cat build.log; exit 1; }
./obj/Vtb_re_mask > run.log || true
grep -v '^case .* failed,' run.log | grep -v '^ERROR' || true
check run.log "Verilator run"

echo "== build and run Icarus model"
iverilog -g2012 -s tb_re_mask -o icarus.vvp "$root/rtl/pkg/fallow_pkg.sv" \
  "$root/rtl/core/re_mask.sv" "$here/tb_re_mask.sv" > build_icarus.log 2>&1 ||
  { cat build_icarus.log; exit 1; }
vvp -n icarus.vvp > run_icarus.log || true
grep -v '^case .* failed,' run_icarus.log | grep -v '^ERROR' || true
check run_icarus.log "Icarus run"

# Plant each fault in a copy of the unit. A fault counts as caught when a case fails that passes
# on the unit as it stands, so a failing unit does not make the faults look caught.
grep '^case .* failed,' run.log | cut -d ' ' -f 2 > clean_failures.txt || true
caught=0
total=0
while IFS='|' read -r name expression; do
  [ -n "$name" ] || continue
  total=$((total + 1))
  echo "== planted fault: $name"
  sed "$expression" "$root/rtl/core/re_mask.sv" > "planted_$name.sv"
  if cmp -s "planted_$name.sv" "$root/rtl/core/re_mask.sv"; then
    echo "FAIL: fault $name could not be applied"
    failed=1
    continue
  fi
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_re_mask \
      -Mdir "obj_$name" "$root/rtl/pkg/fallow_pkg.sv" "planted_$name.sv" "$here/tb_re_mask.sv" \
      > "build_$name.log" 2>&1; then
    echo "FAIL: fault $name does not build"
    tail -n 5 "build_$name.log"
    failed=1
    continue
  fi
  "./obj_$name/Vtb_re_mask" > "planted_$name.log" || true
  grep '^case .* failed,' "planted_$name.log" | cut -d ' ' -f 2 > "failures_$name.txt" || true
  new=$(grep -vxF -f clean_failures.txt "failures_$name.txt" | wc -l)
  if grep -q '^PASS' "planted_$name.log" || [ "$new" -eq 0 ]; then
    echo "FAIL: fault $name was not caught"
    failed=1
  else
    echo "caught in $new cases: $(grep -m 1 ERROR "planted_$name.log")"
    caught=$((caught + 1))
  fi
done <<'EOF'
late_word_take|s/prb_word <= (prb_index\[2:0\] == 3'd7) ? next_word : prb_word >> 4;/prb_word <= (prb_index[2:0] == 3'd0) ? next_word : prb_word >> 4;/
unheld_next_word|s/? next_word : prb_word >> 4;/? gated_word : prb_word >> 4;/
fetch_same_word|s/else if (start)      fetch_word <= 4'd2;/else if (start)      fetch_word <= 4'd1;/
fetch_in_stall|s/assign fetch_now = running && step && /assign fetch_now = running \&\& /
prb0_not_loaded|s/prb_word <= gated_word;/prb_word <= gated_word \& ~32'hF;/
odd_step|s/assign next_odd = !prb_index\[0\];/assign next_odd = prb_index[0];/
no_fill_in_reset|s/if (write_enable) bank_mem/if (write_enable \&\& !rst) bank_mem/
symbol_half|s/symbol_q\[0\] ? word_q\[27:16\] : word_q\[11:0\]/symbol_q[0] ? word_q[11:0] : word_q[27:16]/
bank_unregistered|s/read_data <= bank_mem\[{bank_q, read_word}\];/read_data <= bank_mem[{ctx.bank, read_word}];/
EOF

echo "== $caught of $total planted faults caught"
if [ "$failed" -ne 0 ]; then
  echo "FAIL: RE mask unit test"
  exit 1
fi
echo "PASS: RE mask unit test"
