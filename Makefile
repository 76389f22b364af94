# fallow-rm build, test and implementation

BUILD  ?= build
TOP    := fallow_rm_top
LPF    := constraints/fallow_rm.lpf
DEVICE := --85k --package CABGA756 --speed 8
SEED   ?= 1
export TMPDIR ?= /tmp

RTL := $(wildcard rtl/pkg/*.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/rx/*.sv) \
       $(wildcard rtl/core/*.sv) $(wildcard rtl/tx/*.sv) $(wildcard rtl/host/*.sv) \
       $(wildcard rtl/top/*.sv)
CELLS := tests/tb/fallow_tb_pkg.sv tests/tb/delay_line.sv tests/tb/ecp5_cells.sv
CI_CASES := $(basename $(notdir $(wildcard tests/cases/ci_*.yaml)))

.PHONY: test lint model-test unit-test sim-ci pins faults synth pack pnr seeds release clean \
        crossings-netlist crossings fourstate gate-sim

# CI entry point
test: pins lint model-test unit-test sim-ci faults pack crossings-netlist
	@echo "make test: all stages passed"

lint:
	@echo "== lint: verilator -Wall on the whole RTL"
	verilator --lint-only -Wall --timescale 1ns/1ps flow/lint.vlt $(RTL) $(CELLS) --top-module $(TOP)

model-test:
	@echo "== model unit tests"
	PYTHONPATH=model python3 -m pytest -q model/tests

unit-test:
	@echo "== unit testbenches"
	tests/unit/run_all.sh $(BUILD)/unit

sim-ci:
	@echo "== top-level short-frame cases: $(CI_CASES)"
	FALLOW_TB_BUILD=$(abspath $(BUILD))/tb tests/run_cases.sh verilator $(patsubst %,tests/cases/%.yaml,$(CI_CASES))

pins:
	@echo "== pin and bank check"
	flow/check_pins.py --self-test
	flow/check_pins.py
	@echo "== pins against release 1.0"
	flow/check_release_pins.py --self-test
	flow/check_release_pins.py

faults:
	@echo "== planted faults"
	tests/faults/run.sh

# Every stage below is redone when the content of its inputs changes, whatever the file dates.
synth:
	@echo "== synthesis (synth_ecp5)"
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(abspath $(RTL)) > $(BUILD)/synth/files.f
	flow/stage.sh synth $(BUILD)/stamps "$(RTL) flow/synth.tcl flow/ecp5_blackboxes.v" \
	  "$(BUILD)/synth/fallow_rm.json $(BUILD)/synth/utilization.txt" -- \
	  env BUILD=$(BUILD) yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	@grep -A40 'Printing statistics' $(BUILD)/synth/utilization.txt | grep -E 'LUT4|TRELLIS_FF|DP16KD|MULT18|TRELLIS_IO|EHXPLLL' || true

pack: synth
	@echo "== pack for LFE5U-85F-8 CABGA756"
	flow/stage.sh pack $(BUILD)/stamps "$(BUILD)/synth/fallow_rm.json $(LPF)" "$(BUILD)/synth/pack.log" -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/fallow_rm.json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/synth/pack.log

# PNR_MODE=release leaves out --timing-allow-fail. Each seed is stopped after PNR_TIME_LIMIT
# seconds and its exit status goes to its status file (124 for the limit).
PNR_MODE       ?= dev
PNR_TIME_LIMIT ?= 4500
PNR_INPUTS     := $(BUILD)/synth/fallow_rm.json $(LPF) flow/pnr.sh flow/timing_summary.py
PNR_OUTPUTS    := status report.json routed.json fallow_rm.config
PNR_RUN        = env BUILD=$(BUILD) PNR_TIME_LIMIT=$(PNR_TIME_LIMIT) flow/pnr.sh

pnr: synth
	@echo "== place and route, seed $(SEED)"
	flow/stage.sh pnr-seed$(SEED) $(BUILD)/stamps "$(PNR_INPUTS)" "$(PNR_OUTPUTS:%=$(BUILD)/pnr/seed$(SEED)/%)" -- \
	  $(PNR_RUN) $(BUILD)/pnr/seed$(SEED) $(SEED) $(PNR_MODE)

SEEDS ?= 1 2 3 4

seeds: synth
	@echo "== place and route, seeds $(SEEDS) side by side, at most $(PNR_TIME_LIMIT) s each"
	@mkdir -p $(BUILD)/pnr
	for s in $(SEEDS); do \
	  echo "pnr: seed $$s started, output in $(BUILD)/pnr/seed$$s.out"; \
	  flow/stage.sh pnr-seed$$s $(BUILD)/stamps "$(PNR_INPUTS)" "$(PNR_OUTPUTS:%=$(BUILD)/pnr/seed$$s/%)" -- \
	    $(PNR_RUN) $(BUILD)/pnr/seed$$s $$s $(PNR_MODE) > $(BUILD)/pnr/seed$$s.out 2>&1 & \
	done; wait
	flow/timing_summary.py $(foreach s,$(SEEDS),$(BUILD)/pnr/seed$(s)/report.json)

# clock-domain crossings of the netlist, and of the routed run of SEED
crossings-netlist: synth
	@echo "== clock-domain crossings of the synthesized netlist"
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json --self-test $(BUILD)/crossings
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json

crossings: synth
	@echo "== clock-domain crossings with routed delays, seed $(SEED)"
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json --self-test $(BUILD)/crossings \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json \
	  --report $(BUILD)/pnr/seed$(SEED)/report.json --routed $(BUILD)/pnr/seed$(SEED)/routed.json

fourstate:
	@echo "== four-state run in Icarus"
	tests/fourstate/run.sh $(BUILD)/fourstate

gate-sim: synth
	@echo "== gate-level smoke test in Verilator"
	GATE_JSON=$(BUILD)/synth/fallow_rm.json tests/gate/run.sh $(BUILD)/gate

release:
	@echo "== release checks"
	flow/release.sh

clean:
	rm -rf $(BUILD)/*
