# ============================================================================
# Makefile : fleece-cofdm build, test and implementation flow
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
PYTHON       ?= python3
BUILD        := build
STAGE        := $(PYTHON) scripts/stage.py
export PYTHONPATH := $(CURDIR)/model
export TMPDIR ?= /tmp

RTL_LIST     := rtl/sources.f
SIM_LIST     := rtl/sim/sources.f
LPF          := constraints/pins.lpf constraints/clocks.lpf
DEVICE       := --85k --package CABGA381 --speed 8
SEED         ?= 2
FLOORPLAN    := --pre-place scripts/floorplan.py

.PHONY: ci lint flow-test model-test unit-test tb coverage synth pack cdc pnr pnr-run seeds growth \
        netlist-checks far-inputs \
        frozen carry-check figures release clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The model tests, the unit testbenches, the scenarios and synthesis with
# the netlist checks after it run side by side: synthesis and its checks take
# the longest, and the scenarios use TB_JOBS cores of the 15.
ci: lint flow-test
	$(MAKE) -j4 --output-sync=target model-test unit-test tb netlist-checks
	@echo "ci: every stage passed"

# The checks of the synthesised netlist, one after another, because the
# planted-fault check reuses build/synth
netlist-checks: synth
	$(MAKE) -j1 pack cdc carry-check far-inputs faults

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP \
	    -f $(SIM_LIST) -f $(RTL_LIST) --top-module top
	$(PYTHON) scripts/pins.py --check
	$(PYTHON) scripts/pins.py --self-test
	$(PYTHON) scripts/check_docs.py
	$(PYTHON) scripts/crossings.py > /dev/null

# Place and route summary, crossing and edge clock checks on small designs
flow-test:
	$(PYTHON) tests/flow/run.py --build $(BUILD)/flow

# ----------------------------------------------------------------------------
# Model unit tests
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q tests/model

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------
unit-test:
	$(PYTHON) tests/tb/run_units.py --build $(BUILD)/units

# ----------------------------------------------------------------------------
# Top-level testbench scenarios
# ----------------------------------------------------------------------------
# Nine scenarios run at once: beside them synthesis, the unit testbenches
# and the model tests take one core each, and the planted-fault check two.
# They start longest first, by tests/tb/top/durations.txt.
TB_JOBS ?= 9

tb:
	$(PYTHON) tests/tb/top/loopback/check.py
	$(PYTHON) tests/tb/top/run.py --build $(BUILD)/tb --ci --allow-known --jobs $(TB_JOBS)

# Line coverage of the RTL by the CI scenarios (outside CI, slower build)
coverage:
	$(PYTHON) tests/tb/top/run.py --build $(BUILD)/tbcov --ci --allow-known --coverage

# ----------------------------------------------------------------------------
# Synthesis and packing
# ----------------------------------------------------------------------------
$(BUILD)/synth/top.json: FORCE
	@mkdir -p $(BUILD)/synth
	echo "$$(yosys-config --datdir)/ecp5/cells_bb.v" > $(BUILD)/synth/cells.f
	$(STAGE) synth rtl $(RTL_LIST) scripts/synth.ys scripts/keep_units.ys scripts/carry_ends.py \
	    $(BUILD)/synth/cells.f -- $(SHELL) -euc 'yosys -q -l $(BUILD)/synth/yosys.log -s scripts/synth.ys; \
	    $(PYTHON) scripts/carry_ends.py $(BUILD)/synth/synth.json $(BUILD)/synth/top.json'

synth: $(BUILD)/synth/top.json
	$(PYTHON) scripts/utilisation.py $(BUILD)/synth/top.json > $(BUILD)/synth/utilisation.txt
	cat $(BUILD)/synth/utilisation.txt

# Every warning of the packer is a failure: nextpnr only warns about a
# clock constraint on a net that does not exist.
pack: synth
	nextpnr-ecp5 $(DEVICE) --json $(BUILD)/synth/top.json $(addprefix --lpf ,$(LPF)) \
	    --pack-only --write $(BUILD)/synth/packed.json --log $(BUILD)/synth/pack.log
	! grep -n "Warning" $(BUILD)/synth/pack.log
	grep -q "Program finished normally" $(BUILD)/synth/pack.log
	$(PYTHON) scripts/clock_constraints.py $(BUILD)/synth/pack.log
	$(PYTHON) scripts/edge_clocks.py $(BUILD)/synth/pack.log $(BUILD)/synth/packed.json

# Every register fed from another clock must be a crossing cell's first
# stage, and the crossings found must be those of section 2.3. Every DELAYF
# control must come from a register of its own.
cdc: synth
	$(PYTHON) scripts/cdc_check.py $(BUILD)/synth/top.json
	$(PYTHON) scripts/delay_controls.py netlist $(BUILD)/synth/top.json

# rec_full comes to each estimator from the combiner's FIFO across the
# device, and must reach the estimator's registers through at most three LUTs
far-inputs: synth
	$(PYTHON) scripts/far_inputs.py $(BUILD)/synth/top.json

# The cut netlist must equal the netlist before the cut but for unread carry
# outs, and the check must catch the faults that it plants in copies of it
carry-check: synth
	$(PYTHON) scripts/carry_check.py --self-test $(BUILD)/synth/synth.json $(BUILD)/synth/top.json

# ----------------------------------------------------------------------------
# Place and route (outside CI)
# ----------------------------------------------------------------------------
# pnr-run keeps the exit status of nextpnr and ecppack beside the log, so a
# seed that misses a clock still leaves its log and report, and the summary
# gives the verdict of every seed.
# The committed seed comes first, and the summary judges it apart. Seed 2
# is committed because seed 1 missed clk_tx on the framer's word sequencer
# at 64b2c38 (138.72 MHz), a miss that stays listed with its cause.
SEEDS        := 2 1 3 4
# Wall-clock limit of one nextpnr run, in minutes. The slowest seed that
# routed in the release run of 0c0dc98 took about 146 minutes (seed 3), and
# seed 4 there still had 43,161 arcs to route after about 197 minutes. A run
# stopped at the limit fails with the router's last line in its summary, and
# the other seeds go on.
PNR_LIMIT    ?= 200
PNR_JSON     ?= $(BUILD)/synth/top.json
PNR_DIR      ?= $(BUILD)/pnr
RUN          := $(PNR_DIR)/seed$(SEED)

pnr: synth
	$(MAKE) pnr-run SEED=$(SEED)
	$(PYTHON) scripts/pnr_summary.py $(RUN)

seeds: synth
	-$(MAKE) -j4 -k $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) scripts/pnr_summary.py --seeds $(addprefix $(BUILD)/pnr/seed,$(SEEDS)) \
	    | tee $(BUILD)/pnr/seeds.txt
	for seed in $(SEEDS); do test "$$(cat $(BUILD)/pnr/seed$$seed/nextpnr.exit)" != 0 \
	    || test -s $(BUILD)/pnr/seed$$seed/placement.png \
	    || { echo "seeds: seed$$seed routed but has no placement picture"; exit 1; }; done

pnr-seed-%:
	$(MAKE) pnr-run SEED=$*

pnr-run:
	rm -rf $(RUN)
	mkdir -p $(RUN)
	echo $(PNR_LIMIT) > $(RUN)/nextpnr.limit
	status=0; timeout $(PNR_LIMIT)m nextpnr-ecp5 $(DEVICE) --json $(PNR_JSON) $(addprefix --lpf ,$(LPF)) \
	    --placer static --seed $(SEED) $(FLOORPLAN) \
	    --write $(RUN)/routed.json --report $(RUN)/report.json --sdf $(RUN)/routed.sdf \
	    --textcfg $(RUN)/top.config --log $(RUN)/nextpnr.log > $(RUN)/stdout.txt 2>&1 \
	    || status=$$?; echo $$status > $(RUN)/nextpnr.exit
	status=0; ecppack $(RUN)/top.config $(RUN)/top.bit > $(RUN)/ecppack.txt 2>&1 \
	    || status=$$?; echo $$status > $(RUN)/ecppack.exit
	$(PYTHON) scripts/pnr_summary.py --no-fail $(RUN) > $(RUN)/summary.txt
	test "$$(cat $(RUN)/nextpnr.exit)" != 0 \
	    || $(PYTHON) scripts/placement.py $(RUN)/routed.json $(RUN)/placement.png

# Unit growth of the field update against release 1.0, both synthesised
# from git by the same flow, about 20 minutes on two cores
RELEASE_1_0  := d893fce

growth:
	$(PYTHON) scripts/growth.py --base $(RELEASE_1_0) --build $(BUILD)/growth

# Pins, clocks and floorplan regions must equal those of release 1.0
frozen:
	$(PYTHON) scripts/frozen.py --base $(RELEASE_1_0)

# ----------------------------------------------------------------------------
# Model figures
# ----------------------------------------------------------------------------
figures:
	$(PYTHON) scripts/model_figures.py --build $(BUILD)/figures

# Every full-size run of a release, after make ci, with a verdict per step
# in build/release/verdicts.txt
release:
	$(PYTHON) scripts/release.py --build $(BUILD)

clean:
	rm -rf $(BUILD)/*

FORCE:

include scripts/faults.mk
include scripts/gate.mk
