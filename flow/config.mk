# Linden-RBB flat chip flow for ORFS on ihp-sg13g2.

export DESIGN_NAME = linden_rbb
export DESIGN_NICKNAME = linden_rbb
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
HOOKS = $(FLOW_DIR)/hooks

# Run settings
export NUM_CORES = 8
export OR_SEED = 7

# Sources
RTL_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# Libraries
# Wire parasitics follow sign-off's RC corners (rc_corners.tcl).
export LAYER_PARASITICS_FILE = $(HOOKS)/rc_corners.tcl
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

# Synthesis maps against the corner that setup is signed off at.
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Core clock period, which the constraints read
export CORE_PERIOD_NS = 8.333

# Synthesis
# On this kit the area script gives faster logic than the speed script.
export ABC_CLOCK_PERIOD_IN_PS = 8333
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*

# Floorplan
# The die follows from these figures (outline.tcl). LOGIC_AREA_UM2 is the
# standard-cell area of the frozen netlist before scan, which fixes the outline.
export LOGIC_AREA_UM2 = 784300
export PLANNED_UTILIZATION = 52
export CORE_RING_MARGIN = 40
export PRE_FLOORPLAN_TCL = $(HOOKS)/outline.tcl
export FOOTPRINT_TCL = $(HOOKS)/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_replace.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(HOOKS)/halos.tcl
export MACRO_PLACE_HALO = 40 40
export CAPTURE_CHANNEL_HALO = 10

# Power grid
export PDN_TCL = $(HOOKS)/pdn.tcl

# Placement
# The plan puts the free area at about 46% density once the clock tree and
# repair are in, so the placer spreads the cells to that density from the start.
export PLACE_DENSITY = 0.46
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place.tcl
export SCAN_CHAINS = 4
# A 250 um grid leaves every flop within 250 um of a group, by Manhattan
# distance, before a node is pushed off an SRAM.
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/spares.tcl
export SPARE_PITCH_UM = 250

# Clock tree
# clock_trunk.tcl builds the trunk from the pad to the tap and hands the tree
# builder its nets. Clock gates whose registers spread wider than a region are
# cloned per region first (clock_gates.tcl), and early leaves are padded
# after the tree (clock_balance.tcl).
export PRE_CTS_TCL = $(HOOKS)/clock_trunk.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SPACING_UM = 450
export CLOCK_FEED_MUXES = u_core.u_clocks.u_spi_clock_mux.u_cell
export CLOCK_GATE_REGION_UM = 250
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 250
export CLOCK_SKEW_TARGET_NS = 0.4
export CLOCK_PAD_BUFFERS = sg13g2_buf_8 sg13g2_buf_2
export CLOCK_PAD_LIMIT = 4
export CLOCK_PAD_STEP_NS = 0.1
export CLOCK_FANOUT_LIMIT = 8
export CLOCK_FANOUT_BUFFER = sg13g2_buf_8
# Wire-dominated clock edges are as slow at the typical corner as at the slow
# one, so the slow corner is held to the typical limit of 150 ps with margin.
export CLOCK_SLEW_LIMIT_NS = 0.14
export CLOCK_SLEW_BUFFER = sg13g2_buf_8
export CLOCK_SLEW_SPLIT_UM = 150

# Repair margins
# Sign-off judges slew and capacitance on its own extraction at the slow
# corner, which reads a little above the flow's estimates.
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# Repair after the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
export FLOW_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
# Setup repair after global routing removed hold buffers in front of the
# capture SRAMs, and hold repair then stalled in the full capture channels.
export SKIP_BUFFER_REMOVAL = 1

# Routing
# Diodes at the SRAM pins and the layer capacities go in before global
# routing, decap in the free rows before detailed routing, plain fillers last.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/route_prepare.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export ANTENNA_RATIO_MARGIN = 40
# Two repairs after detailed routing: in run 13 the third to fifth left the
# same net over the ratio and took 54 minutes. The ECO stage puts a diode
# beside each pin that is still over.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
export POST_GLOBAL_ROUTE_TCL = $(HOOKS)/route_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/decap.tcl
export DECAP_TARGET_PF = 800
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Layout
# The seal ring is made from the kit's script by flow.mk and merged as a
# child of the top cell. Metal fill is added to the merged GDS afterwards.
export SEAL_GDS = $(OBJECTS_DIR)/sealring.gds
