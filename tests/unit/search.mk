# Unit bench of search_unit against the reference model, at lane counts from 16 to 48

PYTHON ?= python3

SEARCH_UNIT_BUILD := build/unit-search
SEARCH_UNIT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

SEARCH_UNIT_RTL := \
	rtl/linden_pkg.sv \
	rtl/search_code_step.sv \
	rtl/search_code_shadow.sv \
	rtl/search_delay_line.sv \
	rtl/search_reader.sv \
	rtl/search_wipeoff.sv \
	rtl/search_broadcast.sv \
	rtl/search_lane.sv \
	rtl/search_peak.sv \
	rtl/accumulate_unit.sv \
	rtl/search_unit.sv \
	rtl/clock_gate.sv \
	rtl/sram_1p_512x32.sv \
	rtl/mbist_collar.sv

SEARCH_UNIT_MODELS := \
	$(SEARCH_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(SEARCH_UNIT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SEARCH_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SEARCH_UNIT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# The kit's models draw timing and style warnings that say nothing about the unit.
SEARCH_UNIT_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	-Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module search_tb

# Lane count and case of each run
SEARCH_UNIT_RUNS := 28:lanes28 28:lanes28_empty 30:lanes30 32:lanes32 32:lanes32_ring \
	16:lanes16 48:lanes48

SEARCH_UNIT_LANES := 16 28 30 32 48
SEARCH_UNIT_BINARIES := $(foreach lanes,$(SEARCH_UNIT_LANES),$(SEARCH_UNIT_BUILD)/bench$(lanes)/Vsearch_tb)
SEARCH_UNIT_CASES := $(foreach run,$(SEARCH_UNIT_RUNS),$(SEARCH_UNIT_BUILD)/$(lastword $(subst :, ,$(run)))/params.hex)

$(SEARCH_UNIT_BUILD)/bench%/Vsearch_tb: $(SEARCH_UNIT_RTL) tests/unit/search_tb.sv
	mkdir -p $(@D)
	$(SEARCH_UNIT_VERILATOR) -GCORRELATORS=$* -Mdir $(@D) $(SEARCH_UNIT_RTL) $(SEARCH_UNIT_MODELS) \
	  tests/unit/search_tb.sv > $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

$(SEARCH_UNIT_BUILD)/%/params.hex: tests/unit/search_case.py model/linden_model.py model/front_end.py
	$(PYTHON) tests/unit/search_case.py $* $(@D)

.PHONY: unit-search
unit-search: $(SEARCH_UNIT_BINARIES) $(SEARCH_UNIT_CASES)
	@passed=0; failed=0; \
	for run in $(SEARCH_UNIT_RUNS); do \
	  lanes=$${run%%:*}; name=$${run##*:}; log=$(SEARCH_UNIT_BUILD)/$$name/run.log; \
	  $(SEARCH_UNIT_BUILD)/bench$$lanes/Vsearch_tb +case=$(SEARCH_UNIT_BUILD)/$$name > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$lanes lanes)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$lanes lanes), see $$log"; grep -m 10 ERROR $$log; \
	  fi; \
	done; \
	echo "unit-search: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
