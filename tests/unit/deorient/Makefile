# ============================================================================
# Makefile: deorientation unit testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/deorient
SEED  ?= 1

HERE    := $(ROOT)/tests/unit/deorient
RTL     := $(ROOT)/rtl/bpde_coeff_pkg.sv $(ROOT)/rtl/bpde_deorient.sv $(ROOT)/rtl/bpde_clock_gate.sv
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
WAIVER  := $(ROOT)/tests/unit/frontend/kit_models.vlt
BENCH   := $(HERE)/bpde_deorient_tb.sv
VECTORS := $(BUILD)/vectors_seed$(SEED).hex
MODEL   := $(BUILD)/obj/Vbpde_deorient_tb
LOG     := $(BUILD)/test.log

.PHONY: all lint test clean

all: lint test

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module bpde_deorient \
	  $(WAIVER) $(RTL) $(CELLS)

# the log is checked as well as the exit code, so a run that stops early fails
test: $(MODEL) $(VECTORS)
	rm -f $(LOG)
	$(MODEL) +vectors=$(VECTORS) +seed=$(SEED) > $(LOG) 2>&1; status=$$?; cat $(LOG); exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(LOG)

$(VECTORS): $(HERE)/gen_deorient_vectors.py $(ROOT)/model/deorient.py $(ROOT)/model/coeffs.py \
            $(ROOT)/model/sweeps.py $(ROOT)/model/bpde_model.py
	mkdir -p $(BUILD)
	python3 $(HERE)/gen_deorient_vectors.py $@ --seed $(SEED)

$(MODEL): $(RTL) $(BENCH) $(WAIVER)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module bpde_deorient_tb \
	  -Wno-SPECIFYIGN -Mdir $(BUILD)/obj $(WAIVER) $(RTL) $(BENCH) $(CELLS)

clean:
	rm -rf $(BUILD)/obj $(LOG) $(BUILD)/vectors_seed*.hex
