# Hand-off views of the final database: GDS, LEF, Liberty per corner, netlists, SPEF and mode SDC

VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_DIR = $(FLOW_WORK)/views
VIEW_LOGS = $(FLOW_WORK)/logs/views
VIEW_ODB = $(VIEW_RESULTS)/6_final.odb
VIEW_GDS = $(VIEW_RESULTS)/6_final.gds
# VIEW_SPEF=none estimates placement parasitics instead, to try the target on a
# database that is not routed. The hand-off then has no SPEF.
VIEW_SPEF ?= $(VIEW_RESULTS)/6_final.spef
VIEW_THREADS ?= 4

VIEW_INPUTS = $(VIEW_ODB) $(VIEW_GDS) $(filter-out none,$(VIEW_SPEF))
VIEW_FILES = linden_rbb.gds linden_rbb.lef linden_rbb.v linden_rbb_pg.v linden_rbb_slow.lib linden_rbb_fast.lib \
  linden_rbb_func.sdc linden_rbb_shift.sdc linden_rbb_mbist.sdc $(if $(filter none,$(VIEW_SPEF)),,linden_rbb.spef)
VIEW_OPENROAD = VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(VIEW_SPEF) VIEW_DIR=$(VIEW_DIR) \
  openroad -exit -no_init -threads $(VIEW_THREADS) scripts/write_views.tcl

.PHONY: views

# The abstract step also writes the mode SDC that the corner steps read.
views: gds
	@for input in $(VIEW_INPUTS); do \
	  test -s $$input || { echo "views: $$input is missing or empty" >&2; exit 1; }; \
	done
	rm -rf $(VIEW_DIR) $(VIEW_LOGS)
	mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	cp $(VIEW_GDS) $(VIEW_DIR)/linden_rbb.gds
	$(if $(filter none,$(VIEW_SPEF)),,cp $(VIEW_SPEF) $(VIEW_DIR)/linden_rbb.spef)
	set -o pipefail; VIEW_STEP=abstract $(VIEW_OPENROAD) 2>&1 | tee $(VIEW_LOGS)/abstract.log
	set -o pipefail; VIEW_STEP=slow $(VIEW_OPENROAD) 2>&1 | tee $(VIEW_LOGS)/slow.log
	set -o pipefail; VIEW_STEP=fast $(VIEW_OPENROAD) 2>&1 | tee $(VIEW_LOGS)/fast.log
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEW_DIR)/$$view || { echo "views: $(VIEW_DIR)/$$view is missing or empty" >&2; exit 1; }; \
	done
	ls -l $(VIEW_DIR)
