# ============================================================================
# Makefile: solver unit testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/be/solver
SEED  ?= 1

RTL     := $(ROOT)/rtl/bpde_solver.sv $(ROOT)/rtl/bpde_div_r16.sv $(ROOT)/rtl/bpde_clock_gate.sv
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELLS   := $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v
BENCH   := $(ROOT)/tests/unit/solver/bpde_solver_tb.sv
VECTORS := $(BUILD)/solver_vectors.hex
MODEL   := $(BUILD)/obj/Vbpde_solver_tb

.PHONY: test lint clean

test: $(MODEL) $(VECTORS)
	$(MODEL) +vectors=$(VECTORS) +seed=$(SEED) | tee $(BUILD)/test.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/test.log

$(VECTORS): $(ROOT)/tests/unit/solver/gen_solver_vectors.py $(ROOT)/model/bpde_model.py
	mkdir -p $(BUILD)
	python3 $(ROOT)/tests/unit/solver/gen_solver_vectors.py $@ --seed $(SEED)

$(MODEL): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module bpde_solver_tb \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Mdir $(BUILD)/obj $(RTL) $(CELLS) $(BENCH)

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module bpde_solver \
	  $(ROOT)/tests/unit/frontend/kit_models.vlt $(RTL) $(CELLS)

clean:
	rm -rf $(BUILD)/obj $(BUILD)/test.log $(VECTORS)
