# Top-level testbench under Verilator

BUILD ?= build
VERILATOR ?= verilator
RTL ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

TB_TOP_SAMPLES ?= 16
TB_TOP_JOBS ?= 4
TB_TOP_DUT ?= $(RTL)
TB_TOP_PRIMITIVES := $(sort $(wildcard tb/primitives/*.v tb/primitives/*.sv))
TB_TOP_DIR = $(BUILD)/tb/obj_$(TB_TOP_SAMPLES)
TB_TOP_BIN = $(TB_TOP_DIR)/Vtb_top

# Lint belongs to the lint target, so warnings do not stop this build.
TB_TOP_FLAGS := --binary --timing -O3 --x-assign unique --x-initial unique --x-initial-edge \
  --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs $(TB_TOP_JOBS) -CFLAGS -O2

.PHONY: tb-top-build tb-top-run

$(TB_TOP_BIN): $(TB_TOP_DUT) $(TB_TOP_PRIMITIVES) tb/top/tb_top.sv tb/top/top.mk
	@mkdir -p $(TB_TOP_DIR)
	$(VERILATOR) $(TB_TOP_FLAGS) -GSAMPLES=$(TB_TOP_SAMPLES) --top-module tb_top \
	  -Mdir $(TB_TOP_DIR) -o Vtb_top +incdir+rtl \
	  $(TB_TOP_PRIMITIVES) $(TB_TOP_DUT) tb/top/tb_top.sv > $(TB_TOP_DIR)/build.log 2>&1 \
	  || { tail -40 $(TB_TOP_DIR)/build.log; exit 1; }

tb-top-build: $(TB_TOP_BIN)

# make -f tb/top/top.mk tb-top-run CASE=build/tb/cases/tone_noise
tb-top-run: $(TB_TOP_BIN)
	@test -n "$(CASE)" || { echo "tb-top-run needs CASE=DIR"; exit 1; }
	$(TB_TOP_BIN) +case=$(CASE) +verilator+rand+reset+2 +verilator+seed+1 $(TB_TOP_PLUSARGS)
