# ORFS flow of the flat chip through global placement, and the floorplan check.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/linden_rbb
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/linden_rbb/base
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK))

.PHONY: synth floorplan place check-floorplan

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) $(abspath $(PLACED_ODB))

check-floorplan: place
	openroad -python -no_init scripts/check_floorplan.py flow/config.mk $(PLACED_ODB)
