# Linden-RBB build, test, implementation and hand-off

SHELL := /bin/bash
PYTHON ?= python3
# linden_rbb is the 120 MHz part (release 1.1), linden_rbb_130 the 130 MHz grade
LEVEL ?= linden_rbb
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
# --record renews runs/signoff.csv from a run that signs off
SIGNOFF_FLAGS ?=

.PHONY: help cases model-check unit antenna-strict antenna-cases ci-bench ci-grade ci-flow ci early signoff digest-cases archive clean

help:
	@echo "cases model-check unit ci-bench ci-grade ci-flow early ci synth floorplan place check-floorplan cts route gds views signoff scan-sim reset-sim mbist-sim antenna-strict antenna-cases digest-cases clear-paths clear-paths-case"

# Reference model and the bench's vectors
cases:
	$(PYTHON) model/make_cases.py

model-check:
	$(PYTHON) model/test_model.py

# Unit benches
include tests/unit/infra.mk
include tests/unit/search.mk
include tests/unit/tracking.mk
include tests/unit/host.mk

unit: unit-infra unit-search unit-tracking unit-host

# Implementation
include flow/flow.mk
include flow/views.mk

# Netlist simulations: scan shift, four-state reset, MBIST
include tests/netlist/netlist.mk

# Antennas without diode credit: the final GDS, and two small cases that must
# fail and pass
antenna-strict:
	scripts/antenna_strict.sh $(FINAL_GDS) linden_rbb $(if $(filter linden_rbb_130,$(LEVEL)),$(FLOW_WORK)/antenna-strict,build/antenna-strict)

antenna-cases:
	mkdir -p build/antenna-cases
	$(PYTHON) tests/cases/antenna_diode.py build/antenna-cases/late.gds late
	$(PYTHON) tests/cases/antenna_diode.py build/antenna-cases/early.gds early
	! scripts/antenna_strict.sh build/antenna-cases/late.gds antenna_case build/antenna-cases/late
	scripts/antenna_strict.sh build/antenna-cases/early.gds antenna_case build/antenna-cases/early

# Base-layer digest: a moved component and a changed front-end shape must
# fail, copies and metal-only changes must pass
digest-cases:
	mkdir -p build/digest-cases
	$(PYTHON) tests/cases/digest_moved_cell.py build/digest-cases

# Mask comparison: moved, new and relabelled layers must differ, a broken file
# must fail
.PHONY: mask-cases

mask-cases:
	$(PYTHON) tests/cases/mask_layers.py build/mask-cases

# Continuous integration: function, then the flow through global placement
ci-bench:
	signoff run signoff/linden_rbb.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

# The 130 MHz grade shares the RTL and bench, so its bench runs at its own
# period only
ci-grade:
	signoff run signoff/linden_rbb_130.toml --only lock,design,bench --out build/signoff/ci-grade

ci-flow: place check-floorplan early clear-paths-case

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/ci-early

ci: model-check unit antenna-cases digest-cases mask-cases ci-bench ci-grade ci-flow

# Full sign-off from a clean checkout: the whole flow from synthesis, then the
# project's own checks on the same database. Every check runs even when an
# earlier one fails, and the target fails if any did. The strict antenna check
# takes about 1.5 hours on one core, so it runs beside the others. The chain check leaves
# out the spare flops, whose inputs stay on tie cells.
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_GDS = $(ECO_GDS)

signoff: gds
	status=0; \
	$(MAKE) antenna-strict > $(FLOW_WORK)/antenna_strict.log 2>&1 & strict=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	openroad -python -no_init scripts/check_floorplan.py $(FLOW_CONFIG) $(PLACED_ODB) || status=1; \
	: > $(FLOW_WORK)/used_spare_flops.txt; \
	openroad -python -no_init scripts/check_floorplan.py --chains $(FLOW_WORK)/used_spare_flops.txt $(FINAL_ODB) || status=1; \
	ODB=$(FINAL_ODB) openroad -exit -no_init scripts/clock_report.tcl || status=1; \
	$(MAKE) -k clear-paths || status=1; \
	openroad -python -no_init scripts/spare_distance.py $(FINAL_ODB) || status=1; \
	$(MAKE) -k scan-sim reset-sim mbist-sim NETLIST=$(FINAL_ODB) || status=1; \
	wait $$strict || status=1; \
	cat $(FLOW_WORK)/antenna_strict.log; \
	exit $$status

# Paths through the clear pins of the capture and datapath resets, in every
# mode on the final database, from one extraction. The case times the placed
# database at the core period, where it must pass and find no clear pin behind
# datapath_run, and at a period far too short, where it must report the capture
# reset's miss.
.PHONY: clear-paths clear-paths-case

CLEAR_PATHS_SPEF = $(FLOW_WORK)/clear_paths.spef

clear-paths:
	rm -f $(CLEAR_PATHS_SPEF)
	status=0; \
	for mode in func shift mbist; do \
	  MODE=$$mode ODB=$(FINAL_ODB) SPEF=$(CLEAR_PATHS_SPEF) openroad -exit -no_init scripts/clear_paths.tcl \
	    > $(FLOW_WORK)/clear_paths_$$mode.log 2>&1 || status=1; \
	  grep -v '^OpenROAD\|^Features\|^This program\|^Components' $(FLOW_WORK)/clear_paths_$$mode.log; \
	done; \
	exit $$status

clear-paths-case: place
	mkdir -p build/clear-paths-case
	MODE=func ODB=$(PLACED_ODB) openroad -exit -no_init scripts/clear_paths.tcl > build/clear-paths-case/period.log 2>&1
	grep -q '^datapath_reset  none: reaches no clear pin' build/clear-paths-case/period.log
	! MODE=func CORE_PERIOD_NS=1.0 ODB=$(PLACED_ODB) openroad -exit -no_init scripts/clear_paths.tcl > build/clear-paths-case/short.log 2>&1
	grep -q '^FAIL capture_reset: setup slack' build/clear-paths-case/short.log

# Archive of the grade's final database, the start of any later metal-only
# change of its masks: the final DEF, compressed, and its base-layer digest.
# It is run after the release run's sign-off, and its files are committed.
GRADE_ARCHIVE = release/2.0

archive:
	test "$(LEVEL)" = linden_rbb_130
	mkdir -p $(GRADE_ARCHIVE)
	xz -9 -T1 -c $(ECO_RESULTS)/6_final.def > $(GRADE_ARCHIVE)/linden_rbb_130.def.xz
	$(PYTHON) scripts/base_digest.py write $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(GRADE_ARCHIVE)/base.digest
	$(PYTHON) scripts/base_digest.py check $(GRADE_ARCHIVE)/base.digest $(GRADE_ARCHIVE)/linden_rbb_130.def.xz $(ECO_RESULTS)/6_final.gds

clean:
	rm -rf build/*
