# Unit benches of the host interface and the frame unit.
# Run from the repository root: make -f tests/unit/host.mk unit-host

HOST_BUILD := build/unit-host
HOST_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

HOST_WRAPPERS := \
  rtl/linden_pkg.sv \
  rtl/sync_bit.sv \
  rtl/reset_sync.sv \
  rtl/clock_gate.sv \
  rtl/mbist_collar.sv \
  rtl/sram_1p_256x32.sv

HOST_RTL := \
  rtl/spi_port.sv \
  rtl/register_access.sv \
  rtl/register_file.sv \
  rtl/event_output.sv \
  rtl/host_interface.sv

FRAME_RTL := \
  rtl/beam_select.sv \
  rtl/bit_sync.sv \
  rtl/frame_buffer.sv \
  rtl/frame_unit.sv

HOST_MODELS := \
  $(HOST_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(HOST_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(HOST_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

HOST_TOPS := spi_port register_access register_file event_output host_interface \
  beam_select bit_sync frame_buffer frame_unit

# The kit's models are read for their behaviour only, so their warnings are switched off.
HOST_WAIVERS := $(HOST_BUILD)/kit_models.vlt

HOST_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps +define+FUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN

.PHONY: unit-host unit-host-lint unit-host-spi unit-host-frame unit-host-replay

unit-host: unit-host-lint unit-host-spi unit-host-frame unit-host-replay

$(HOST_WAIVERS):
	mkdir -p $(HOST_BUILD)
	printf '%s\n' '`verilator_config' \
	  'lint_off -file "*sg13g2_stdcell*"' \
	  'lint_off -file "*sg13g2_udp*"' \
	  'lint_off -file "*RM_IHPSG13_*"' > $@

unit-host-lint: $(HOST_WAIVERS)
	set -e; for top in $(HOST_TOPS); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL \
	    --top-module $$top $(HOST_WAIVERS) $(HOST_WRAPPERS) $(HOST_RTL) $(FRAME_RTL) $(HOST_MODELS); \
	done

# SPI port, register file and event outputs
$(HOST_BUILD)/spi/Vhost_tb: $(HOST_WRAPPERS) $(HOST_RTL) tests/unit/host_tb.sv
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module host_tb --Mdir $(HOST_BUILD)/spi \
	  $(HOST_WRAPPERS) $(HOST_RTL) $(HOST_MODELS) tests/unit/host_tb.sv > $(HOST_BUILD)/spi_build.log 2>&1 \
	  || (tail -30 $(HOST_BUILD)/spi_build.log; false)

unit-host-spi: $(HOST_BUILD)/spi/Vhost_tb
	$< +verilator+seed+11 > $(HOST_BUILD)/host_tb.log 2>&1; status=$$?; \
	  cat $(HOST_BUILD)/host_tb.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(HOST_BUILD)/host_tb.log && ! grep -q "BENCH FAIL" $(HOST_BUILD)/host_tb.log

# Beam selection, bit sync, header search and frame banks
$(HOST_BUILD)/frame/Vframe_tb: $(HOST_WRAPPERS) $(FRAME_RTL) tests/unit/frame_tb.sv
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module frame_tb --Mdir $(HOST_BUILD)/frame \
	  $(HOST_WRAPPERS) $(FRAME_RTL) $(HOST_MODELS) tests/unit/frame_tb.sv > $(HOST_BUILD)/frame_build.log 2>&1 \
	  || (tail -30 $(HOST_BUILD)/frame_build.log; false)

unit-host-frame: $(HOST_BUILD)/frame/Vframe_tb
	$< +verilator+seed+5 > $(HOST_BUILD)/frame_tb.log 2>&1; status=$$?; \
	  cat $(HOST_BUILD)/frame_tb.log; \
	  test $$status -eq 0 && grep -qx "BENCH PASS" $(HOST_BUILD)/frame_tb.log && ! grep -q "BENCH FAIL" $(HOST_BUILD)/frame_tb.log

# Random dump streams through the frame unit against the model, one folder per seed
HOST_REPLAY_SEEDS := 1 2 3 4 5 6 7 8

$(HOST_BUILD)/replay/Vframe_replay_tb: $(HOST_WRAPPERS) $(FRAME_RTL) tests/unit/frame_replay_tb.sv
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module frame_replay_tb --Mdir $(HOST_BUILD)/replay \
	  $(HOST_WRAPPERS) $(FRAME_RTL) $(HOST_MODELS) tests/unit/frame_replay_tb.sv > $(HOST_BUILD)/replay_build.log 2>&1 \
	  || (tail -30 $(HOST_BUILD)/replay_build.log; false)

unit-host-replay: $(HOST_BUILD)/replay/Vframe_replay_tb
	set -e; for seed in $(HOST_REPLAY_SEEDS); do \
	  python3 tests/unit/frame_replay.py --seed $$seed --out $(HOST_BUILD)/replay/seed$$seed; \
	  $< +cases=$(HOST_BUILD)/replay/seed$$seed > $(HOST_BUILD)/replay/seed$$seed/replay.log 2>&1; \
	  grep -v '^- ' $(HOST_BUILD)/replay/seed$$seed/replay.log; \
	  grep -qx "BENCH PASS" $(HOST_BUILD)/replay/seed$$seed/replay.log; \
	done
