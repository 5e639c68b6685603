# ============================================================================
# Makefile: divider unit testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/div
RTL   ?= $(ROOT)/rtl/bpde_div_r16.sv
SEED  ?= 1

BENCH := $(ROOT)/tests/unit/div/bpde_div_r16_tb.sv
MODEL := $(BUILD)/obj/Vbpde_div_r16_tb
LOG   := $(BUILD)/test.log

.PHONY: all lint test clean

all: lint test

lint:
	verilator --lint-only -Wall $(RTL)

# the log is checked as well as the exit code, so a run that stops early fails
test: $(MODEL)
	rm -f $(LOG)
	$(MODEL) +seed=$(SEED) > $(LOG) 2>&1; status=$$?; cat $(LOG); exit $$status
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(LOG)

$(MODEL): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --top-module bpde_div_r16_tb \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)/obj $(LOG)
