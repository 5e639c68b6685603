# ============================================================================
# Makefile: result FIFO and output port unit testbench
# ============================================================================

ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
BUILD ?= $(ROOT)/build/be/fifo
SEED  ?= 1

RTL   := $(ROOT)/rtl/bpde_result_fifo.sv $(ROOT)/rtl/bpde_out_port.sv \
         $(ROOT)/rtl/bpde_sync.sv $(ROOT)/rtl/bpde_reset_sync.sv $(ROOT)/rtl/bpde_clock_gate.sv
KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELLS := $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v
BENCH := $(ROOT)/tests/unit/fifo/bpde_result_fifo_tb.sv
MODEL := $(BUILD)/obj/Vbpde_result_fifo_tb

.PHONY: test lint clean

test: $(MODEL)
	$(MODEL) +seed=$(SEED) | tee $(BUILD)/test.log
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/test.log

$(MODEL): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --no-sched-zero-delay --timescale 1ns/1ps -j 4 --top-module bpde_result_fifo_tb \
	  -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -Mdir $(BUILD)/obj $(RTL) $(CELLS) $(BENCH)

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL --top-module bpde_result_fifo \
	  $(ROOT)/tests/unit/frontend/kit_models.vlt $(ROOT)/rtl/bpde_result_fifo.sv $(ROOT)/rtl/bpde_sync.sv \
	  $(ROOT)/rtl/bpde_clock_gate.sv $(CELLS)
	verilator --lint-only -Wall $(ROOT)/rtl/bpde_out_port.sv

clean:
	rm -rf $(BUILD)/obj $(BUILD)/test.log
