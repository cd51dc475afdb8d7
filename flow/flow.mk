# ORFS flow of the flat chip to the merged GDS, and the floorplan check.

FLOW_HOME ?= /opt/orfs/flow

# Levels
# linden_rbb is the 120 MHz part and linden_rbb_130 the 130 MHz grade. Each
# has its own flow settings, build folder and flow variants; the core period
# comes from the level's flow settings.
ifeq ($(LEVEL),linden_rbb_130)
FLOW_CONFIG = flow/config_130.mk
FLOW_WORK ?= build/linden_rbb_130
BASE_VARIANT = grade
ECO_VARIANT = grade_eco
else
FLOW_CONFIG = flow/config.mk
FLOW_WORK ?= build/linden_rbb
BASE_VARIANT = base
ECO_VARIANT = eco
endif
flow_setting = $(lastword $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG)))
export CORE_PERIOD_NS := $(call flow_setting,CORE_PERIOD_NS)

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/linden_rbb/$(BASE_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/linden_rbb/$(BASE_VARIANT)
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
# ORFS makes some side files without rules of their own, so it runs one job at a time
# even under a parallel make; its tools take NUM_CORES threads each.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK))

.PHONY: synth floorplan place check-floorplan cts grt route eco-rounds eco gds

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# ORFS has no rule for the floorplan's side files on their own, so the stages
# before placement are made first.
place: floorplan
	$(ORFS) $(abspath $(PLACED_ODB))

check-floorplan: place
	openroad -python -no_init scripts/check_floorplan.py $(FLOW_CONFIG) $(PLACED_ODB)

# Clock tree, routing and the merged layout
KLAYOUT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
DIE_UM = $(shell sed -n 's/^Outline: .*die side \([0-9.]*\) um$$/\1/p' $(FLOW_LOGS)/2_1_floorplan.log)

cts: place
	$(ORFS) cts

# Global routing alone, where ideas are judged before detailed routing
grt: cts
	$(ORFS) $(abspath $(FLOW_RESULTS)/5_1_grt.odb)

route: cts
	$(ORFS) route

# Final layout
# The base variant is routed and extracted, and the ECO (hold_eco.tcl) works on
# it in rounds: the first repairs the spares' supplies and clock skew, and every
# round the electrical limits, setup and hold. Each round's database is
# extracted in a process of its own (eco_extract.tcl). eco_rounds.sh stops at a
# clean round, a round without gain or after ECO_ROUNDS, and hands on the best
# round as eco_best.odb, with the violations it leaves listed, so that
# sign-off judges them. A round whose log holds EST-0027 (a repair on
# wire-load models) fails the stage. The GDS is streamed from 6_1_fill.odb. The seal ring spans the die, whose side the floorplan log gives.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/linden_rbb/$(ECO_VARIANT)
ECO_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/linden_rbb/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/linden_rbb/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/linden_rbb/$(ECO_VARIANT)
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO_HOLD_TARGET_NS = 0.02
ifeq ($(LEVEL),linden_rbb_130)
ECO_ROUNDS = 3
ECO_SETUP_TARGET_NS = 0.1
ECO_SKEW_TARGET_NS = 0.3
# The SRAM read clocks keep the lead that the clock tree stage gave them.
ECO_SRAM_CLOCKS = CLOCK_SRAM_PINS="$(shell sed -n 's/^export CLOCK_SRAM_PINS = //p' $(FLOW_CONFIG))" \
  CLOCK_SRAM_LEAD_NS=$(call flow_setting,CLOCK_SRAM_LEAD_NS) CLOCK_SRAM_WINDOW_NS=$(call flow_setting,CLOCK_SRAM_WINDOW_NS)
else
ECO_ROUNDS = 2
ECO_SETUP_TARGET_NS = 0.05
ECO_SKEW_TARGET_NS = 0.45
endif
ECO_ENV = FLOW_HOME=$(FLOW_HOME) ECO_REPORTS=$(abspath $(ECO_REPORTS)) ECO_SDC=$(abspath $(FLOW_RESULTS))/6_1_fill.sdc \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
  HOLD_ECO_CELL=sg13g2_dlygate4sd1_1 HOLD_ECO_MARGIN_NS=0.1 HOLD_ECO_SETUP_NS=0.6 ECO_SETUP_TARGET_NS=$(ECO_SETUP_TARGET_NS) \
  HOLD_ECO_SMALL_CELL=sg13g2_buf_1 HOLD_ECO_SMALL_SETUP_NS=0.3 \
  ECO_DIODE_LENGTH_UM=120 ECO_ROOM_UM=15 ANTENNA_RATIO_MARGIN=40 ECO_ELECTRICAL_MARGIN=0.05 ECO_ELECTRICAL_BUFFER=sg13g2_buf_4 \
  CLOCK_SKEW_TARGET_NS=$(ECO_SKEW_TARGET_NS) CLOCK_PAD_BUFFERS="sg13g2_buf_8 sg13g2_buf_2" CLOCK_PAD_LIMIT=4 CLOCK_PAD_STEP_NS=0.1 NUM_CORES=8 \
  CLOCK_SLEW_LIMIT_NS=0.14 CLOCK_SLEW_ROUTED=1 CLOCK_SLEW_BUFFER=sg13g2_buf_8 CLOCK_SLEW_SPLIT_UM=150 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" $(ECO_SRAM_CLOCKS)

eco-rounds: route
	$(ORFS) $(abspath $(FLOW_LOGS)/6_report.log)
	$(ECO_ENV) flow/eco_rounds.sh $(abspath $(FLOW_RESULTS))/6_final.odb $(abspath $(FLOW_RESULTS))/6_final.spef \
	  $(abspath $(ECO_RESULTS)) $(abspath $(ECO_LOGS)) $(ECO_ROUNDS) $(ECO_HOLD_TARGET_NS)

# The last antenna pass (antenna_final.tcl) gives a diode to every gate within
# 5% of an antenna limit on the best round's database and writes the eco
# variant's 6_1_fill.odb.
eco: eco-rounds
	$(ECO_ENV) ANTENNA_FINAL_MARGIN=5 ANTENNA_ROOM_UM=15 ANTENNA_INPUT=$(abspath $(ECO_RESULTS))/eco_best.odb \
	  ANTENNA_OUTPUT=$(abspath $(ECO_RESULTS))/6_1_fill.odb \
	  openroad -exit -no_init -threads 8 -log $(abspath $(ECO_LOGS))/antenna_final.log flow/hooks/antenna_final.tcl
	cp $(ECO_RESULTS)/eco_best.sdc $(ECO_RESULTS)/6_1_fill.sdc

gds: eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	mkdir -p $(ECO_OBJECTS)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$(DIE_UM) -rd height=$(DIE_UM) -rd output=$(abspath $(ECO_OBJECTS))/sealring.gds
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(PYTHON) scripts/metal_fill.py $(ECO_RESULTS)/6_1_merged.gds $(ECO_GDS) linden_rbb
	$(PYTHON) scripts/layout_image.py $(ECO_RESULTS)/6_final.def $(FLOW_WORK)/layout.png $(LAYOUT_LEFS)
