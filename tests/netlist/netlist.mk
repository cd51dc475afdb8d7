# Netlist simulations in Icarus
#
# We use Icarus with the kit's own cell models rather than Verilator because
# it keeps four states, so a cut chain or a missing reset shows as x and not
# as a plausible 0, and because it reads the kit's pad and SRAM models as they
# are. Each target runs in under two minutes on the placed netlist.

PYTHON ?= python3
# The final database once the flow has written it, else the placed one
NETLIST_FLOW = $(FLOW_WORK)/results/ihp-sg13g2/linden_rbb
NETLIST ?= $(firstword $(wildcard $(NETLIST_FLOW)/patch/6_final.odb $(NETLIST_FLOW)/$(ECO_VARIANT)/6_final.odb) \
  $(NETLIST_FLOW)/$(BASE_VARIANT)/3_5_place_dp.odb)
NETLIST_BUILD = $(if $(filter linden_rbb_130,$(LEVEL)),$(FLOW_WORK)/netlist,build/netlist)
NETLIST_NAME = $(basename $(notdir $(NETLIST)))
NETLIST_WORK = $(NETLIST_BUILD)/$(NETLIST_NAME)

.PHONY: scan-sim reset-sim reset-sim-rtl reset-sim-netlist mbist-sim

# Netlist from a database or as given
ifeq ($(suffix $(NETLIST)),.odb)
NETLIST_VERILOG = $(NETLIST_WORK)/linden_rbb.v

$(NETLIST_VERILOG): $(NETLIST)
	mkdir -p $(@D)
	NETLIST_ODB=$< NETLIST_VERILOG=$@.partial openroad -no_init -exit tests/netlist/write_netlist.tcl > $(@D)/write_netlist.log 2>&1
	mv $@.partial $@
else
NETLIST_VERILOG = $(NETLIST)
endif

# Cell models
# The kit's flops get 100 ps from clock to Q. With every cell at zero delay, a
# flop behind more clock buffers than its neighbour takes the neighbour's new
# Q on the same edge, and a scan chain loses bits across the clock tree.
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SIM_MODELS = $(NETLIST_BUILD)/models/sg13g2_stdcell.v \
  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SIM_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(SIM_SRAMS),$(SIM_KIT)/sg13g2_sram/verilog/$(macro).v) \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  tests/netlist/physical_cells.v

$(NETLIST_BUILD)/models/sg13g2_stdcell.v: $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' $< > $@.partial
	grep -q 'buf #(0.1) (Q, int_fwire_IQ);' $@.partial
	mv $@.partial $@

# FUNCTIONAL selects the SRAM models without timing checks. Icarus reports
# every conditional clock path in the kit's specify blocks as unsupported, but
# specify blocks are off, so those lines are left out of the messages shown.
SIM_COMPILE = iverilog -g2012 -DFUNCTIONAL

define compile_bench
$(SIM_COMPILE) -s $(1) -o $@ $^ > $@.log 2>&1 || { grep -v 'sorry: ifnone' $@.log | head -n 20; exit 1; }
endef

# $(call run_bench,VVP,PLUSARGS,LOG,WORD) prints the bench's verdict line and
# fails unless it is a PASS from a run that ended cleanly.
define run_bench
vvp -n $(1) $(2) > $(3) 2>&1; status=$$?; \
verdict=$$(grep -E '^$(4) (PASS|FAIL)' $(3) | tail -n 1); \
echo "$${verdict:-$(4) FAIL: no verdict in $(3)}"; \
test $$status -eq 0 && echo "$$verdict" | grep -q '^$(4) PASS'
endef

# Scan shift
# The chains are traced from the netlist, unless SCAN_CHAINS names a file of
# plusargs from an earlier trace.
SCAN_CHAINS ?=

$(NETLIST_WORK)/scan.vvp: tests/netlist/scan_tb.sv $(NETLIST_VERILOG) $(SIM_MODELS)
	mkdir -p $(@D)
	$(call compile_bench,scan_tb)

scan-sim: $(NETLIST_WORK)/scan.vvp
	@if [ -n "$(SCAN_CHAINS)" ]; then \
	  cp $(SCAN_CHAINS) $(NETLIST_WORK)/chains.f; \
	elif ! $(PYTHON) tests/netlist/scan_chains.py $(NETLIST_VERILOG) > $(NETLIST_WORK)/chains.f 2> $(NETLIST_WORK)/chains.log; then \
	  cat $(NETLIST_WORK)/chains.f $(NETLIST_WORK)/chains.log; exit 1; \
	fi
	@$(call run_bench,$<,+label=$(NETLIST_NAME) $$(cat $(NETLIST_WORK)/chains.f),$(NETLIST_WORK)/scan.log,SCAN)

# Four-state reset
# Icarus does not parse the RTL's assignment patterns to structures or its
# unpacked array parameters, so the RTL is simulated as Yosys elaborates it,
# flat and with its processes turned into flops and multiplexers.
# RESET_RTL_ROOT can point to a copy of the sources.
RESET_RTL_ROOT ?= .
RESET_RTL_NAME = $(if $(filter .,$(RESET_RTL_ROOT)),rtl,$(notdir $(RESET_RTL_ROOT)))
RESET_RTL_WORK = $(NETLIST_BUILD)/$(RESET_RTL_NAME)
SIM_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_LIBERTY = $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(SIM_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(SIM_SRAMS),$(SIM_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

$(RESET_RTL_WORK)/linden_rbb.v: $(addprefix $(RESET_RTL_ROOT)/,$(SIM_RTL_FILES))
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -lib $(SIM_LIBERTY); read_slang --top linden_rbb $^; bwmuxmap; write_verilog -noattr $@"

$(RESET_RTL_WORK)/reset.vvp: tests/netlist/reset_tb.sv $(RESET_RTL_WORK)/linden_rbb.v $(SIM_MODELS)
	$(call compile_bench,reset_tb)

$(NETLIST_WORK)/reset.vvp: tests/netlist/reset_tb.sv $(NETLIST_VERILOG) $(SIM_MODELS)
	mkdir -p $(@D)
	$(call compile_bench,reset_tb)

reset-sim-rtl: $(RESET_RTL_WORK)/reset.vvp
	@$(call run_bench,$<,+label=$(RESET_RTL_NAME),$(RESET_RTL_WORK)/reset.log,RESET)

reset-sim-netlist: $(NETLIST_WORK)/reset.vvp
	@$(call run_bench,$<,+label=$(NETLIST_NAME),$(NETLIST_WORK)/reset.log,RESET)

reset-sim: reset-sim-rtl reset-sim-netlist

# Memory BIST, fault-free and then with one SRAM output bit stuck
$(NETLIST_WORK)/mbist.vvp: tests/netlist/mbist_tb.sv $(NETLIST_VERILOG) $(SIM_MODELS)
	mkdir -p $(@D)
	$(call compile_bench,mbist_tb)

mbist-sim: $(NETLIST_WORK)/mbist.vvp
	@$(call run_bench,$<,+label=$(NETLIST_NAME),$(NETLIST_WORK)/mbist.log,MBIST) && \
	$(call run_bench,$<,+label=$(NETLIST_NAME) +stuck,$(NETLIST_WORK)/mbist_stuck.log,MBIST)
