# ============================================================================
# Makefile: front-end unit testbenches
# ============================================================================

ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
CYCLES ?= 4
SEED   ?= 1
BUILD  ?= $(ROOT)/build/fe/unit/cycles$(CYCLES)

HERE    := $(ROOT)/tests/unit/frontend
VECTORS := $(BUILD)/vectors
KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELLS   := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
           $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM    := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
           $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -j 4 -GCYCLES_PER_PIXEL=$(CYCLES)

PORT_RTL  := $(addprefix $(ROOT)/rtl/,bpde_in_port.sv bpde_cfg.sv bpde_coherency.sv \
             bpde_clock_gate.sv)
SLICE_RTL := $(addprefix $(ROOT)/rtl/,bpde_window_slice.sv bpde_sram_256x64.sv \
             bpde_clock_gate.sv)
CHAIN_RTL := $(wildcard $(ROOT)/rtl/*.sv)

.PHONY: test lint port slice chain clean

test: lint port slice chain

# The SPECIFYIGN warning comes from the kit's cell models before the waiver
# file is read.
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL \
	  -GCYCLES_PER_PIXEL=$(CYCLES) --top-module bedstraw_pde $(HERE)/kit_models.vlt \
	  $(CHAIN_RTL) $(CELLS) $(SRAM)

$(VECTORS)/port.hex: $(HERE)/gen_frontend_vectors.py $(ROOT)/model/bpde_model.py
	python3 $(HERE)/gen_frontend_vectors.py $(VECTORS) --seed $(SEED)

$(VECTORS)/slice.hex $(VECTORS)/chain.hex: $(VECTORS)/port.hex

# Each run's log is checked as well as its exit code, so a run that stops
# early fails.
define run
	$(BUILD)/$(1)/V$(2) +vectors=$(VECTORS)/$(1).hex +verilator+seed+$(SEED) > $(BUILD)/$(1).log 2>&1; \
	  status=$$?; cat $(BUILD)/$(1).log; test $$status -eq 0
	grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(BUILD)/$(1).log
endef

port: $(BUILD)/port/Vbpde_port_tb $(VECTORS)/port.hex
	$(call run,port,bpde_port_tb)

slice: $(BUILD)/slice/Vbpde_slice_tb $(VECTORS)/slice.hex
	$(call run,slice,bpde_slice_tb)

chain: $(BUILD)/chain/Vbpde_chain_tb $(VECTORS)/chain.hex
	$(call run,chain,bpde_chain_tb)

$(BUILD)/port/Vbpde_port_tb: $(PORT_RTL) $(HERE)/bpde_port_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module bpde_port_tb -Mdir $(BUILD)/port $^ $(CELLS)

$(BUILD)/slice/Vbpde_slice_tb: $(SLICE_RTL) $(HERE)/bpde_slice_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module bpde_slice_tb -Mdir $(BUILD)/slice $^ $(CELLS) $(SRAM)

$(BUILD)/chain/Vbpde_chain_tb: $(CHAIN_RTL) $(HERE)/bpde_chain_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module bpde_chain_tb -Mdir $(BUILD)/chain $^ $(CELLS) $(SRAM)

clean:
	rm -rf $(BUILD)
