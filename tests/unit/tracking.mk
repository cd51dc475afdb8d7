# Unit bench of tracking_unit against the reference model
PYTHON ?= python3

TRACKING_BUILD := build/unit-tracking
TRACKING_RUNS  := closed open restart corner
TRACKING_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TRACKING_RTL   := rtl/linden_pkg.sv rtl/clock_gate.sv rtl/tracking_divider.sv rtl/tracking_loop.sv \
                  rtl/tracking_channel.sv rtl/tracking_unit.sv

.PHONY: unit-tracking

# The kit's cell models come in as a library for the clock gates; their warnings are not ours.
unit-tracking:
	mkdir -p $(TRACKING_BUILD)
	$(PYTHON) tests/unit/tracking_vectors.py --output $(TRACKING_BUILD) $(TRACKING_RUNS)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --Mdir $(TRACKING_BUILD)/obj --top-module tracking_tb -o tracking_tb \
	  $(TRACKING_RTL) tests/unit/tracking_tb.sv \
	  -v $(TRACKING_CELLS)/sg13g2_stdcell.v -v $(TRACKING_CELLS)/sg13g2_udp.v \
	  > $(TRACKING_BUILD)/build.log 2>&1 || (tail -40 $(TRACKING_BUILD)/build.log; exit 1)
	for run in $(TRACKING_RUNS); do \
	  $(TRACKING_BUILD)/obj/tracking_tb +dir=$(TRACKING_BUILD)/$$run | tee $(TRACKING_BUILD)/$$run.log \
	    | grep "^tracking_tb"; \
	  grep -q "^tracking_tb: .*: PASS" $(TRACKING_BUILD)/$$run.log || exit 1; \
	done
