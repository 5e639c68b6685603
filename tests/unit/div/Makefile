# ============================================================================
# Makefile: divider unit testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/div
RTL   ?= $(ROOT)/rtl/bpde_div_r16.sv $(ROOT)/rtl/bpde_clock_gate.sv
SEED  ?= 1
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELLS := $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v

BENCH := $(ROOT)/tests/unit/div/bpde_div_r16_tb.sv
MODEL := $(BUILD)/obj/Vbpde_div_r16_tb
LOG   := $(BUILD)/test.log

.PHONY: all lint test clean

all: lint test

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module bpde_div_r16 \
	  $(ROOT)/tests/unit/frontend/kit_models.vlt $(RTL) $(CELLS)

# the log is checked as well as the exit code, so a run that stops early fails
test: $(MODEL)
	rm -f $(LOG)
	$(MODEL) +seed=$(SEED) > $(LOG) 2>&1; status=$$?; cat $(LOG); exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(LOG)

$(MODEL): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module bpde_div_r16_tb \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Mdir $(BUILD)/obj $(RTL) $(CELLS) $(BENCH)

clean:
	rm -rf $(BUILD)/obj $(LOG)
