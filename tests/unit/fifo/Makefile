# ============================================================================
# Makefile: result FIFO and output port unit testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/be/fifo
SEED  ?= 1

RTL   := $(ROOT)/rtl/bpde_result_fifo.sv $(ROOT)/rtl/bpde_out_port.sv \
         $(ROOT)/rtl/bpde_sync.sv $(ROOT)/rtl/bpde_reset_sync.sv
BENCH := $(ROOT)/tests/unit/fifo/bpde_result_fifo_tb.sv
MODEL := $(BUILD)/obj/Vbpde_result_fifo_tb

.PHONY: test lint clean

test: $(MODEL)
	$(MODEL) +seed=$(SEED) | tee $(BUILD)/test.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/test.log

$(MODEL): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --no-sched-zero-delay --timescale 1ns/1ps -j 4 --top-module bpde_result_fifo_tb \
	  -Mdir $(BUILD)/obj $(RTL) $(BENCH)

lint:
	verilator --lint-only -Wall --top-module bpde_result_fifo $(ROOT)/rtl/bpde_result_fifo.sv $(ROOT)/rtl/bpde_sync.sv
	verilator --lint-only -Wall $(ROOT)/rtl/bpde_out_port.sv

clean:
	rm -rf $(BUILD)/obj $(BUILD)/test.log
