#!/usr/bin/env bash
# Gate-level smoke test of the synthesized netlist in Verilator
#
# usage: tests/gate/run.sh [BUILD_DIR]
# GATE_JSON names the netlist (default build/synth/fallow_rm.json), GATE_CASE the case file.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "${1:-$root/build/gate}" && cd "${1:-$root/build/gate}" && pwd)
json=$(realpath -m "${GATE_JSON:-$root/build/synth/fallow_rm.json}")
case_file=$(realpath -m "${GATE_CASE:-$root/tests/cases/short_slot.yaml}")
yosys_lib=$(yosys-config --datdir)/ecp5
export TMPDIR=${TMPDIR:-/tmp}
cd "$root"

if [ ! -f "$json" ]; then
  echo "gate: FAIL, no netlist at $json (run make synth)"
  exit 1
fi

# Make a flat copy of the installed fabric models and add the generic tristate buffer. The DP16KD
# there is a blackbox without behaviour, so it is dropped in favour of tests/gate/ecp5_ram_dsp.sv.
echo "gate: fabric models from $yosys_lib"
python3 - "$yosys_lib" > "$build/ecp5_fabric_sim.v" <<'EOF'
import re, sys
lib = sys.argv[1]
text = open(lib + "/cells_sim.v").read()
text = re.sub(r'`include "(\w+_sim\.vh)"', lambda m: open(lib + "/" + m.group(1)).read(), text)
text = re.sub(r'`ifndef NO_INCLUDES.*?`endif', '', text, flags=re.S)
text = re.sub(r'\(\* blackbox \*\)\s*module DP16KD\(.*?endmodule', '', text, flags=re.S)
if "module DP16KD" in text or "`include" in text:
    sys.exit("unexpected structure of the installed cells_sim.v")
generic = open(lib + "/../simcells.v").read()
tristate = re.search(r'module \\\$_TBUF_ .*?endmodule', generic, flags=re.S)
print(text + "\n" + tristate.group(0))
EOF

# check the RAM and multiplier models against their RTL
check=$build/model_check
mkdir -p "$check"
echo "gate: checking the RAM and multiplier models"
yosys -q -l "$check/yosys.log" -p "read_slang rtl/common/dc_ram.sv tests/gate/ram_dsp_sample.sv --top ram_dsp_sample;
  synth_ecp5 -top ram_dsp_sample; rename ram_dsp_sample ram_dsp_sample_gate;
  write_verilog -noattr $check/ram_dsp_sample_gate.v"

model_check() {
  local name=$1 netlist=$2
  verilator --binary --timing --top-module ram_dsp_check -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -Wno-SPECIFYIGN --Mdir "$check/$name" -o ram_dsp_check tests/gate/ram_dsp_check.sv \
    tests/gate/ram_dsp_sample.sv rtl/common/dc_ram.sv "$netlist" "$build/ecp5_fabric_sim.v" \
    tests/gate/ecp5_ram_dsp.sv > "$check/$name.build.log" 2>&1 || { tail -20 "$check/$name.build.log"; return 2; }
  "$check/$name/ram_dsp_check" > "$check/$name.log" 2>&1
  grep -E 'compared|FAIL' "$check/$name.log" | tail -3
  grep -qE '^[0-9]+ compared, 0 failed$' "$check/$name.log"
}

model_check good "$check/ram_dsp_sample_gate.v" || { echo "gate: FAIL, the models disagree with the RTL"; exit 1; }

# Tie one read address bit of the first block RAM low, which the check must notice.
sed '0,/\.ADB5([^)]*)/s//.ADB5(1'"'"'h0)/' "$check/ram_dsp_sample_gate.v" > "$check/bad_gate.v"
cmp -s "$check/ram_dsp_sample_gate.v" "$check/bad_gate.v" && { echo "gate: FAIL, the self-test edit did not apply"; exit 1; }
set +e
model_check bad "$check/bad_gate.v"
status=$?
set -e
if [ $status -ne 1 ]; then
  echo "gate: FAIL, the model check missed a broken RAM address (status $status)"
  exit 1
fi
echo "gate: model check passed and caught the broken RAM address"

# write the netlist
echo "gate: writing the netlist of $json"
yosys -q -l "$build/write.log" -p "read_json $json; write_verilog -noattr $build/fallow_rm_gate.v"
grep -oE '^ +(\\?[A-Z][A-Z0-9_]*|\\?\$_[A-Z]+_) ' "$build/fallow_rm_gate.v" | sort | uniq -c | sort -rn | head -20

# generate the case and run it on the netlist
name=$(basename "$case_file" .yaml)
echo "gate: generating $name"
PYTHONPATH=model python3 -m fallow_model.gen "$case_file" "$build/cases/$name" > "$build/cases.gen.log"
start=$SECONDS
FALLOW_TB_BUILD=$build/tb FALLOW_TB_DEFINES=FALLOW_TB_NETLIST \
FALLOW_TB_RTL="$build/fallow_rm_gate.v $build/ecp5_fabric_sim.v $root/tests/gate/ecp5_ram_dsp.sv" \
  tests/run_case.sh "$build/cases/$name" verilator
echo "gate: passed in $((SECONDS - start)) s, build included"
