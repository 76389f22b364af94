# fallow-rm build, test and implementation

BUILD  ?= build
TOP    := fallow_rm_top
LPF    := constraints/fallow_rm.lpf
DEVICE := --85k --package CABGA756 --speed 8
SEED   ?= 4
export TMPDIR ?= /tmp

RTL := $(wildcard rtl/pkg/*.sv) $(wildcard rtl/common/*.sv) $(wildcard rtl/rx/*.sv) \
       $(wildcard rtl/core/*.sv) $(wildcard rtl/tx/*.sv) $(wildcard rtl/host/*.sv) \
       $(wildcard rtl/top/*.sv)
CELLS := tests/tb/fallow_tb_pkg.sv tests/tb/ecp5_cells.sv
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

faults:
	@echo "== planted faults"
	tests/faults/run.sh

$(BUILD)/synth/files.f: $(RTL)
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL)) > $@

synth: $(BUILD)/synth/files.f
	@echo "== synthesis (synth_ecp5)"
	flow/stage.sh synth $(BUILD)/stamps "$(RTL) flow/synth.ys flow/ecp5_blackboxes.v" -- \
	  sh -c 'yosys -q -l $(BUILD)/synth/yosys.log -s flow/synth.ys'
	@grep -A40 'Printing statistics' $(BUILD)/synth/utilization.txt | grep -E 'LUT4|TRELLIS_FF|DP16KD|MULT18|TRELLIS_IO|EHXPLLL' || true

pack: synth
	@echo "== pack for LFE5U-85F-8 CABGA756"
	flow/stage.sh pack $(BUILD)/stamps "$(BUILD)/synth/fallow_rm.json $(LPF)" -- \
	  nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/fallow_rm.json --lpf $(LPF) \
	    --pack-only --log $(BUILD)/synth/pack.log

pnr: synth
	@echo "== place and route, seed $(SEED)"
	flow/pnr.sh $(BUILD)/pnr/seed$(SEED) $(SEED)

# PNR_MODE=release leaves out --timing-allow-fail; each seed's exit status goes to its status file
PNR_MODE ?= dev

seeds: synth
	@echo "== place and route, seeds 1 to 4 side by side"
	for s in 1 2 3 4; do \
	  (mkdir -p $(BUILD)/pnr/seed$$s; rm -f $(BUILD)/pnr/seed$$s/report.json $(BUILD)/pnr/seed$$s/status; \
	   flow/pnr.sh $(BUILD)/pnr/seed$$s $$s $(PNR_MODE); \
	   echo $$? > $(BUILD)/pnr/seed$$s/status) & \
	done; wait
	flow/timing_summary.py $(foreach s,1 2 3 4,$(BUILD)/pnr/seed$(s)/report.json)

# clock-domain crossings of the netlist, and of the routed run of SEED
crossings-netlist: synth
	@echo "== clock-domain crossings of the synthesized netlist"
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json --self-test $(BUILD)/crossings
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json

crossings: synth
	@echo "== clock-domain crossings with routed delays, seed $(SEED)"
	flow/check_crossings.py --netlist $(BUILD)/synth/fallow_rm.json --self-test $(BUILD)/crossings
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
