# Unit benches of the infrastructure: sample path, SRAM wrappers and MBIST.
# Run from the repository root: make -f tests/unit/infra.mk unit-infra

INFRA_BUILD := build/unit-infra
INFRA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

INFRA_RTL := \
  rtl/linden_pkg.sv \
  rtl/sync_bit.sv \
  rtl/reset_sync.sv \
  rtl/clock_mux.sv \
  rtl/clock_gate.sv \
  rtl/clock_reset.sv \
  rtl/mbist_collar.sv \
  rtl/sram_2p_512x32.sv \
  rtl/sram_1p_512x32.sv \
  rtl/sram_1p_256x32.sv \
  rtl/mbist_controller.sv \
  rtl/sample_input.sv \
  rtl/capture_buffer.sv \
  rtl/sample_fifo.sv

INFRA_MODELS := \
  $(INFRA_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(INFRA_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(INFRA_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

INFRA_TOPS := clock_reset sample_input capture_buffer sample_fifo mbist_controller \
  sram_1p_512x32 sram_1p_256x32 sram_2p_512x32

# The kit's models are read for their ports and behaviour only, so their own
# warnings are switched off in a Verilator configuration file.
INFRA_WAIVERS := $(INFRA_BUILD)/kit_models.vlt

INFRA_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: unit-infra unit-infra-lint unit-infra-capture unit-infra-mbist

unit-infra: unit-infra-lint unit-infra-capture unit-infra-mbist

$(INFRA_WAIVERS): tests/unit/infra.mk
	mkdir -p $(INFRA_BUILD)
	printf '%s\n' '`verilator_config' \
	  'lint_off -file "*sg13g2_stdcell*"' \
	  'lint_off -file "*sg13g2_udp*"' \
	  'lint_off -file "*RM_IHPSG13_*"' \
	  'lint_off -rule MULTIDRIVEN -file "*RM_IHPSG13_*"' > $@

# Lint of every infrastructure module as a top
unit-infra-lint: $(INFRA_WAIVERS)
	set -e; for top in $(INFRA_TOPS); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
	    --top-module $$top $(INFRA_WAIVERS) $(INFRA_RTL) $(INFRA_MODELS); \
	done

# Sample input, capture ring and FIFO
$(INFRA_BUILD)/capture/Vcapture_path_tb: $(INFRA_RTL) tests/unit/capture_path_tb.sv
	mkdir -p $(INFRA_BUILD)
	$(INFRA_VERILATOR) --top-module capture_path_tb --Mdir $(INFRA_BUILD)/capture \
	  $(INFRA_RTL) $(INFRA_MODELS) tests/unit/capture_path_tb.sv > $(INFRA_BUILD)/capture_build.log 2>&1 \
	  || (tail -30 $(INFRA_BUILD)/capture_build.log; false)

unit-infra-capture: $(INFRA_BUILD)/capture/Vcapture_path_tb
	$< +verilator+seed+7 > $(INFRA_BUILD)/capture_path.log 2>&1; status=$$?; \
	  cat $(INFRA_BUILD)/capture_path.log; exit $$status

# MBIST on good memories, then with one stuck bit in each kind of memory and
# with a port-A read fault in the two-port memory
$(INFRA_BUILD)/mbist/Vmbist_tb: $(INFRA_RTL) tests/unit/mbist_tb.sv
	mkdir -p $(INFRA_BUILD)
	$(INFRA_VERILATOR) --top-module mbist_tb --Mdir $(INFRA_BUILD)/mbist \
	  $(INFRA_RTL) $(INFRA_MODELS) tests/unit/mbist_tb.sv > $(INFRA_BUILD)/mbist_build.log 2>&1 \
	  || (tail -30 $(INFRA_BUILD)/mbist_build.log; false)

unit-infra-mbist: $(INFRA_BUILD)/mbist/Vmbist_tb
	for fault in 0 1 2 3 4; do \
	  $< +fault=$$fault > $(INFRA_BUILD)/mbist_fault$$fault.log 2>&1; status=$$?; \
	  cat $(INFRA_BUILD)/mbist_fault$$fault.log; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done
