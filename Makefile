# embrun-dbfn build and test

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build
PYTHON ?= python3
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp

DEVICE_FLAGS := --85k --package CABGA554
SPEED ?= 8
SAMPLES ?= 64
SEED ?= 1
SEEDS_OTHER ?= 2 3 4
PLACER ?= static

CELLS_BB := $(shell $(YOSYS)-config --datdir 2>/dev/null)/ecp5/cells_bb.v
RTL_PKG := $(sort $(wildcard rtl/*_pkg.sv))
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))
LPF := $(sort $(wildcard constraints/*.lpf))
PRIMITIVES := $(sort $(wildcard tb/primitives/*.v tb/primitives/*.sv))

.PHONY: all test lint model-test unit tb fourstate fourstate-build fourstate-plant fourstate-long fourstate-long-run synth pack pins mutation pnr full full-tb coverage netlist-smoke pnr7 eclk-reach sedga isolation ooc clean FORCE

all: test

# Inputs are fingerprinted by content, so a fresh checkout with old dates
# does not rerun a stage whose inputs are unchanged. Each writer has its own
# temporary file, because the parts of make full are separate make processes
# that can refresh one fingerprint at the same time.
$(BUILD)/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) > /dev/null
	@{ sha256sum $(SHA_INPUTS) && echo "$(SHA_EXTRA)"; } > $@.new.$$$$ \
	  && { cmp -s $@.new.$$$$ $@ && rm -f $@.new.$$$$ || mv -f $@.new.$$$$ $@; }

# Lint
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --timing -Irtl \
	  -GSAMPLES=16 --top-module dbfn_top $(PRIMITIVES) $(RTL)
	$(YOSYS) -q -p "read_slang --empty-blackboxes -D SYNTHESIS -v $(CELLS_BB) $(RTL) --top dbfn_top -G SAMPLES=16"

# Model
model-test:
	$(PYTHON) -m pytest -q tests/model tests/flow

# Unit testbenches
# Unit testbenches, six at a time, each in its own build folder
UNIT_JOBS ?= 6
unit:
	@mkdir -p $(BUILD)/unit
	@ls tb/unit/*/run.sh | xargs -P $(UNIT_JOBS) -I{} bash -c \
	  'name=$$(basename $$(dirname {})); if bash {} > $(BUILD)/unit/$$name.log 2>&1; \
	   then echo "unit $$name: pass"; else echo "unit $$name: FAIL"; tail -20 $(BUILD)/unit/$$name.log; exit 1; fi'
	@echo "$$(ls tb/unit/*/run.sh | wc -l) unit testbenches passed"

# Top-level testbench. The binary is built once, then the cases run side by side.
TB_JOBS ?= 8

tb:
	$(MAKE) --no-print-directory -f tb/top/top.mk tb-top-build TB_TOP_SAMPLES=16 BUILD=$(BUILD)
	$(PYTHON) -m pytest -q -n $(TB_JOBS) -m "not full" tests/test_top.py

FULL_TB_JOBS ?= 5

full-tb:
	$(MAKE) --no-print-directory -f tb/top/top.mk tb-top-build TB_TOP_SAMPLES=64 BUILD=$(BUILD)
	$(PYTHON) -m pytest -q -n $(FULL_TB_JOBS) -m full tests/test_top.py

# Four-state run of the top level under Icarus
# The planted run must report every watched output unknown before the real run counts.
FOURSTATE_PLUSARGS ?=
FOURSTATE_DIR ?= $(BUILD)/fourstate
FOURSTATE_VVP = $(FOURSTATE_DIR)/tb_fourstate.vvp
FOURSTATE_WATCHED := link0_clk link0_data link1_clk link1_data interrupt "spi_miso output enable" spi_miso

fourstate-build:
	@mkdir -p $(FOURSTATE_DIR)
	$(IVERILOG) -g2012 -Irtl -s tb_fourstate -o $(FOURSTATE_VVP) \
	  $(PRIMITIVES) $(RTL) tb/fourstate/tb_fourstate.sv > $(FOURSTATE_DIR)/build.log 2>&1 \
	  || { cat $(FOURSTATE_DIR)/build.log; exit 1; }

fourstate-plant: fourstate-build
	$(VVP) -n $(FOURSTATE_VVP) +plant > $(FOURSTATE_DIR)/plant.log 2>&1 || true
	grep -q "^tb_fourstate FAILED" $(FOURSTATE_DIR)/plant.log \
	  || { cat $(FOURSTATE_DIR)/plant.log; echo "fourstate: the planted run did not fail"; exit 1; }
	@for name in $(FOURSTATE_WATCHED); do \
	  grep -qx "unknown: $$name" $(FOURSTATE_DIR)/plant.log \
	    || { echo "fourstate: planted unknown on $$name not reported"; exit 1; }; \
	done
	@echo "fourstate: every planted unknown reported"

fourstate: fourstate-plant
	$(VVP) -n $(FOURSTATE_VVP) $(FOURSTATE_PLUSARGS) > $(FOURSTATE_DIR)/run.log 2>&1; \
	  status=$$?; cat $(FOURSTATE_DIR)/run.log; test $$status -eq 0
	grep -q "^tb_fourstate PASSED" $(FOURSTATE_DIR)/run.log

# The long run builds in a folder of its own, so that make full can run it
# beside the short one.
fourstate-long:
	$(MAKE) --no-print-directory fourstate-long-run FOURSTATE_DIR=$(BUILD)/fourstate_long

fourstate-long-run: fourstate-plant
	$(VVP) -n $(FOURSTATE_VVP) +long > $(FOURSTATE_DIR)/long.log 2>&1; \
	  status=$$?; cat $(FOURSTATE_DIR)/long.log; test $$status -eq 0
	grep -q "^tb_fourstate PASSED" $(FOURSTATE_DIR)/long.log

# Synthesis
$(BUILD)/synth/inputs.sha: SHA_INPUTS = $(RTL) rtl/dbfn_pfb_coeffs.svh flow/synth.tcl
$(BUILD)/synth/inputs.sha: SHA_EXTRA = $(SAMPLES) $(shell $(YOSYS) -V)

$(BUILD)/synth/dbfn_top.json: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)
	CELLS_BB=$(CELLS_BB) RTL="$(RTL)" SAMPLES=$(SAMPLES) OUT=$@ \
	  $(YOSYS) -l $(BUILD)/synth/yosys.log -c flow/synth.tcl > /dev/null
	$(PYTHON) flow/report_synth.py $(BUILD)/synth/yosys.log > $(BUILD)/synth/summary.txt
	$(PYTHON) flow/unit_usage.py $@ > $(BUILD)/synth/units.txt
	cat $(BUILD)/synth/summary.txt

# The voted copies are checked at every call, so a failed check is never left
# behind an up-to-date netlist.
synth: $(BUILD)/synth/dbfn_top.json
	$(PYTHON) flow/voter_check.py $< --samples $(SAMPLES)

pins: $(BUILD)/synth/dbfn_top.json
	$(PYTHON) flow/check_pins.py $(LPF) --netlist $<

# Packing for the device
pack: $(BUILD)/synth/dbfn_top.json pins
	$(NEXTPNR) $(DEVICE_FLAGS) --speed $(SPEED) --json $< $(foreach f,$(LPF),--lpf $(f)) \
	  --pack-only --log $(BUILD)/synth/pack.log > /dev/null
	grep -E "Device utilisation" -A40 $(BUILD)/synth/pack.log | grep -E "TRELLIS_COMB|DP16KD|MULT18X18D|TRELLIS_IO|DCC|EHXPLLL|CLKDIVF|ECLKSYNCB" || true

# Planted faults
mutation:
	$(PYTHON) flow/mutation.py --check

# Full-size place and route, committed seed and three others side by side
pnr: $(BUILD)/synth/dbfn_top.json pins
	SPEED=$(SPEED) $(PYTHON) flow/pnr.py --netlist $< --lpf $(LPF) --seeds $(SEED) $(SEEDS_OTHER) --placer $(PLACER) \
	  --out $(BUILD)/pnr --record runs/pnr_grade$(SPEED) -- --pre-pack flow/reset_global.py --pre-place flow/floorplan.py

# Top-level testbench on the synthesized short-frame netlist
netlist-smoke:
	bash flow/netlist_smoke.sh

# Line coverage of the RTL by the short-frame cases
coverage:
	bash flow/coverage.sh

# Grade 7 run of the same netlist, in this make process so that both grades
# share one synthesis
pnr7: $(BUILD)/synth/dbfn_top.json pins
	SPEED=7 $(PYTHON) flow/pnr.py --netlist $< --lpf $(LPF) --seeds $(SEED) $(SEEDS_OTHER) --placer $(PLACER) \
	  --out $(BUILD)/pnr --record runs/pnr_grade7 -- --pre-pack flow/reset_global.py --pre-place flow/floorplan.py

# Every top-level unit alone, out of context, at grades 8 and 7
OOC_JOBS ?= 5

# The router and the receive link, the two units nearest their targets, are
# timed on a second seed as well, and the router on a third.
OOC_SEED2 ?= 3
OOC_SEED3 ?= 2

ooc:
	status=0; \
	$(PYTHON) flow/ooc.py --build $(BUILD)/ooc --jobs $(OOC_JOBS) --seed $(SEED) || status=1; \
	$(PYTHON) flow/ooc.py --build $(BUILD)/ooc_seed$(OOC_SEED2) --jobs 2 --seed $(OOC_SEED2) \
	  --units router receive || status=1; \
	$(PYTHON) flow/ooc.py --build $(BUILD)/ooc_seed$(OOC_SEED3) --jobs 2 --seed $(OOC_SEED3) \
	  --units router || status=1; \
	exit $$status

# Edge-clock probes and the model's isolation figures
eclk-reach:
	bash runs/eclk_reach/run.sh

# Soft-error detector probe
sedga:
	bash runs/sedga/run.sh

isolation:
	$(PYTHON) -m model.isolation --samples 64 --blocks 16

# Every result outside CI, each run even when another fails. Synthesis runs
# first and alone, then the parts side by side, each with its own log and exit
# status, and the summary names every part that failed or never ran.
FULL_PARTS := pnr pnr7 ooc full-tb coverage netlist-smoke fourstate fourstate-long eclk-reach sedga isolation

full:
	@rm -rf $(BUILD)/full && mkdir -p $(BUILD)/full
	$(MAKE) --no-print-directory synth pins
	-$(MAKE) --no-print-directory -k $(addprefix full-part-,$(FULL_PARTS))
	$(PYTHON) flow/full_summary.py $(BUILD)/full $(FULL_PARTS)

full-part-%:
	@echo "full: $* started $$(date +%T)"
	@$(MAKE) --no-print-directory $* > $(BUILD)/full/$*.log 2>&1; \
	  status=$$?; echo $$status > $(BUILD)/full/$*.status; \
	  echo "full: $* exit $$status $$(date +%T), log $(BUILD)/full/$*.log"

# Everything continuous integration runs
test: lint model-test unit tb fourstate synth pack mutation

clean:
	rm -rf $(BUILD)/*
