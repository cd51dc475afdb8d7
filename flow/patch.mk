# Release 1.1: the beam change interrupt, patched onto release 1.0's masks.
# The Makefile no longer includes this file, since the 120 MHz part is laid
# out again from synthesis; it builds release 1.1 at commit 7f8855d.
#
# Release 1.0's final database is archived in release/1.0 as a compressed DEF
# with a digest of its base layers. The patch stage reads it, moves pins of
# spare cells and of the nets they join (beam_change.tcl), routes only the
# nets whose pins changed while every other wire is held (patch_route.tcl),
# and checks that no other net's wiring moved. The final report, the merged
# GDS, the seal ring and the fill follow as for release 1.0. The fill script
# draws the front-end and top-metal fill again from the same cell outlines
# and grid, and the digest check then shows the front-end layers equal to
# the archive's.

RELEASE_ARCHIVE = release/1.0
ARCHIVE_DEF = $(RELEASE_ARCHIVE)/linden_rbb.def.xz
ARCHIVE_DIGEST = $(RELEASE_ARCHIVE)/base.digest

PATCH_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/linden_rbb/patch
PATCH_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/linden_rbb/patch
PATCH_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/linden_rbb/patch
PATCH_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/linden_rbb/patch
PATCH_START_DEF = $(PATCH_RESULTS)/start.def
PATCH_START = $(PATCH_RESULTS)/start.odb
PATCH_ODB = $(PATCH_RESULTS)/6_final.odb
PATCH_GDS = $(PATCH_RESULTS)/6_final.gds
PATCH_ROUTE_SCRIPT ?= flow/hooks/patch_route.tcl

# Three spare groups north of the register file, and the chain that passes it
PATCH_ENV = FLOW_HOME=$(FLOW_HOME) PATCH_REPORTS=$(abspath $(PATCH_REPORTS)) \
  PATCH_GROUP_NEAR=spare_4_7 PATCH_GROUP_MID=spare_4_6 PATCH_GROUP_FAR=spare_5_6 PATCH_CHAIN=3

.PHONY: patch patch-gds release-digest

# The archive as a DEF and as a database, which the frozen check reads
$(PATCH_START_DEF): $(ARCHIVE_DEF)
	mkdir -p $(@D)
	xz -dc $< > $@.partial
	mv $@.partial $@

$(PATCH_START): $(PATCH_START_DEF)
	FLOW_HOME=$(FLOW_HOME) ARCHIVE_DEF=$< ARCHIVE_ODB=$@.partial openroad -exit -no_init flow/patch/read_archive.tcl > $(@D)/start.log 2>&1
	mv $@.partial $@

patch: synth $(PATCH_START)
	mkdir -p $(PATCH_LOGS) $(PATCH_REPORTS)
	$(PATCH_ENV) PATCH_START=$(abspath $(PATCH_START)) PATCH_OUTPUT=$(abspath $(PATCH_RESULTS))/edited.odb \
	  openroad -exit -no_init -threads 8 flow/patch/beam_change.tcl 2>&1 | tee $(PATCH_LOGS)/edit.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(PATCH_ENV) PATCH_INPUT=$(abspath $(PATCH_RESULTS))/edited.odb PATCH_NETS=$(abspath $(PATCH_REPORTS))/patch_nets.txt \
	  PATCH_OUTPUT=$(abspath $(PATCH_RESULTS))/routed.odb \
	  openroad -exit -no_init -threads 8 $(PATCH_ROUTE_SCRIPT) 2>&1 | tee $(PATCH_LOGS)/route.log; \
	  test $${PIPESTATUS[0]} -eq 0
	openroad -python -no_init -exit scripts/compare_wires.py $(PATCH_RESULTS)/edited.odb $(PATCH_RESULTS)/routed.odb \
	  $(PATCH_REPORTS)/patch_nets.txt > $(PATCH_REPORTS)/compare_wires.txt 2>&1 || { tail -20 $(PATCH_REPORTS)/compare_wires.txt; exit 1; }
	tail -1 $(PATCH_REPORTS)/compare_wires.txt
	cp $(PATCH_RESULTS)/routed.odb $(PATCH_RESULTS)/6_1_fill.odb
	FLOW_HOME=$(FLOW_HOME) PATCH_RESULTS=$(abspath $(PATCH_RESULTS)) \
	  openroad -exit -no_init flow/patch/write_sdc.tcl > $(PATCH_LOGS)/sdc.log 2>&1
	$(ECO_ENV) ECO_ROUND=patch ECO_OUTPUT=$(abspath $(PATCH_RESULTS))/6_1_fill.odb \
	  ECO_REPORTS=$(abspath $(PATCH_REPORTS)) ECO_SDC=$(abspath $(PATCH_RESULTS))/6_1_fill.sdc \
	  openroad -exit -no_init -threads 8 flow/hooks/eco_extract.tcl 2>&1 | tee $(PATCH_LOGS)/extract.log; \
	  test $${PIPESTATUS[0]} -eq 0

patch-gds: patch
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	mkdir -p $(PATCH_OBJECTS)
	die=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(PATCH_START_DEF)); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die -rd output=$(abspath $(PATCH_OBJECTS))/sealring.gds
	$(ORFS) FLOW_VARIANT=patch do-6_report do-gds
	$(PYTHON) scripts/metal_fill.py $(PATCH_RESULTS)/6_1_merged.gds $(PATCH_GDS) linden_rbb
	$(PYTHON) scripts/layout_image.py $(PATCH_RESULTS)/6_final.def $(FLOW_WORK)/layout.png $(LAYOUT_LEFS)

# Release 1.0's GDS written again from the archive, with release 1.0's seal
# ring, stream-out and fill, to compare the masks of the two releases. The
# archive is the final report's DEF of release 1.0, so it is streamed as it
# is and the final report is not run again.
RELEASE_VARIANT = release_1.0
RELEASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/linden_rbb/$(RELEASE_VARIANT)
RELEASE_OBJECTS = $(FLOW_WORK)/objects/ihp-sg13g2/linden_rbb/$(RELEASE_VARIANT)
RELEASE_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/linden_rbb/$(RELEASE_VARIANT)
RELEASE_GDS = $(RELEASE_RESULTS)/6_final.gds

.PHONY: release-1.0-gds

release-1.0-gds: $(ARCHIVE_DEF)
	mkdir -p $(RELEASE_RESULTS) $(RELEASE_OBJECTS) $(RELEASE_LOGS)
	xz -dc $< > $(RELEASE_RESULTS)/6_final.def
	die=$$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000; exit }' $(RELEASE_RESULTS)/6_final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die -rd output=$(abspath $(RELEASE_OBJECTS))/sealring.gds
	$(ORFS) FLOW_VARIANT=$(RELEASE_VARIANT) do-gds
	$(PYTHON) scripts/metal_fill.py $(RELEASE_RESULTS)/6_1_merged.gds $(RELEASE_GDS) linden_rbb
