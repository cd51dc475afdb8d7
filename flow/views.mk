# Hand-off views of the final database: GDS, LEF, Liberty and SPEF per corner, netlists and mode SDC

VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_STAGE = gds
VIEW_DIR = $(FLOW_WORK)/views
VIEW_LOGS = $(FLOW_WORK)/logs/views
VIEW_ODB = $(VIEW_RESULTS)/6_final.odb
VIEW_GDS = $(VIEW_RESULTS)/6_final.gds
# VIEW_SPEF=none estimates placement parasitics instead, to try the target on a
# database that is not routed. The hand-off then has no SPEF. The flow's
# extraction is nominal, so the typical SPEF is a copy of it, and the slow and
# fast ones scale its capacitance to the RC corners of sign-off (rc_corners.tcl).
VIEW_SPEF ?= $(VIEW_RESULTS)/6_final.spef
VIEW_THREADS ?= 4

VIEW_INPUTS = $(VIEW_ODB) $(VIEW_GDS) $(filter-out none,$(VIEW_SPEF))
VIEW_CORNERS = slow typ fast
VIEW_FILES = linden_rbb.gds linden_rbb.lef linden_rbb.v linden_rbb_pg.v $(foreach corner,$(VIEW_CORNERS),linden_rbb_$(corner).lib) \
  linden_rbb_func.sdc linden_rbb_shift.sdc linden_rbb_mbist.sdc \
  $(if $(filter none,$(VIEW_SPEF)),,$(foreach corner,$(VIEW_CORNERS),linden_rbb_$(corner).spef))
VIEW_OPENROAD = VIEW_ODB=$(VIEW_ODB) VIEW_DIR=$(VIEW_DIR) openroad -exit -no_init -threads $(VIEW_THREADS) scripts/write_views.tcl
view_spef = $(if $(filter none,$(VIEW_SPEF)),none,$(VIEW_DIR)/linden_rbb_$(1).spef)

.PHONY: views

# The abstract step also writes the mode SDC that the corner steps read.
views: $(VIEW_STAGE)
	@for input in $(VIEW_INPUTS); do \
	  test -s $$input || { echo "views: $$input is missing or empty" >&2; exit 1; }; \
	done
	rm -rf $(VIEW_DIR) $(VIEW_LOGS)
	mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	cp $(VIEW_GDS) $(VIEW_DIR)/linden_rbb.gds
	$(if $(filter none,$(VIEW_SPEF)),,grep -q '^\*C_UNIT 1 PF$$' $(VIEW_SPEF))
	$(if $(filter none,$(VIEW_SPEF)),,sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $(VIEW_SPEF) > $(VIEW_DIR)/linden_rbb_slow.spef)
	$(if $(filter none,$(VIEW_SPEF)),,cp $(VIEW_SPEF) $(VIEW_DIR)/linden_rbb_typ.spef)
	$(if $(filter none,$(VIEW_SPEF)),,sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $(VIEW_SPEF) > $(VIEW_DIR)/linden_rbb_fast.spef)
	set -o pipefail; VIEW_STEP=abstract VIEW_SPEF=none $(VIEW_OPENROAD) 2>&1 | tee $(VIEW_LOGS)/abstract.log
	@# One session for each corner, so that no model carries another corner's delays
	for corner in $(VIEW_CORNERS); do \
	  set -o pipefail; VIEW_STEP=$$corner VIEW_SPEF=$(call view_spef,$$corner) $(VIEW_OPENROAD) 2>&1 | tee $(VIEW_LOGS)/$$corner.log || exit 1; \
	done
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $(VIEW_DIR)/$$view is missing or empty" >&2; exit 1; }; \
	done
	ls -l $(VIEW_DIR)
