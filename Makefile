# ----------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of Damavand-RIS
# ----------------------------------------------------------------------------
SHELL := /bin/bash
.DEFAULT_GOAL := check
export TMPDIR := /tmp

RIS_ROOT := $(abspath .)
PYTHON   ?= python3

include flow/flow.mk
include flow/reports.mk
include model/model.mk
include tb/sim.mk

# ============================================================================
# Grade
# ============================================================================
.PHONY: grade
grade: $(RIS_GRADE)/grade.stamp

$(RIS_GRADE)/grade.stamp: grade/grade.py
	$(PYTHON) grade/grade.py --out $(RIS_GRADE)
	touch $@

$(SRAM_LEF) $(SRAM_LIB): $(RIS_GRADE)/grade.stamp

# ============================================================================
# Function
# ============================================================================
SIGNOFF_CONFIG = signoff/ris.toml

.PHONY: bench function reference
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function: grade
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

reference:
	$(PYTHON) -m pytest -q tests

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks run beside synthesis and placement, since neither
# needs the other.
.PHONY: check early floorplan-check
early: $(RIS_BUILD)/3_5_detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RIS_BUILD)/3_5_detail_place.odb -j 4 --out build/signoff/early

floorplan-check: $(RIS_BUILD)/3_5_detail_place.odb
	$(PYTHON) flow/check_floorplan.py $(RIS_BUILD)/3_5_detail_place.odb

check:
	mkdir -p build
	$(MAKE) reference
	$(MAKE) grade
	$(MAKE) function > build/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) place && $(MAKE) early floorplan-check; \
	flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/function.log; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

# ============================================================================
# Sign-off and hand-off views
# ============================================================================
# make signoff rebuilds the layout from the RTL, runs the sign-off command
# and then every check of the project's own. It fails if any of them fails.
OWN_CHECKS = reset-sim scan-sim trunk-report transition-report insertion-report utilization-report layers-report

.PHONY: signoff views
signoff: grade
	$(MAKE) gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/ris || status=1; \
	for target in $(OWN_CHECKS); do $(MAKE) $$target || status=1; done; \
	exit $$status

RIS_VIEWS    = $(RIS_ROOT)/build/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
GDS_PYTHON  ?= $(or $(PYTHON_EXE),$(PYTHON))

# Each corner gets its own sessions, func before shift: the func session
# extracts the corner's SPEF and writes the timing model, and the shift
# session reads that SPEF for the shift constraints. A third session reads
# the func SDC view alone and writes the port slacks that the integration
# notes compare with sign-off. The sign-off helper
# in the constraints cannot replace a port delay within one session, so
# the two modes are not read into one.
views: $(RIS_BUILD)/final.gds
	mkdir -p $(RIS_VIEWS)
	set -o pipefail; $(GDS_PYTHON) flow/check_gds.py $(RIS_BUILD)/final.gds $(RIS_BUILD)/final.def \
	  | tee $(RIS_VIEWS)/gds_check.txt
	for corner in $(VIEW_CORNERS); do \
	  for mode in func shift; do \
	    cd $(RIS_ROOT) && VIEW_CORNER=$$corner VIEW_MODE=$$mode RIS_VIEWS=$(RIS_VIEWS) \
	      RIS_BUILD=$(RIS_BUILD) RIS_GRADE=$(RIS_GRADE) \
	      openroad -no_init -no_splash -threads $(RIS_CORES) -exit \
	        -log $(RIS_VIEWS)/views_$${mode}_$$corner.log flow/views.tcl > /dev/null || exit 1; \
	  done; \
	  cd $(RIS_ROOT) && VIEW_CORNER=$$corner RIS_VIEWS=$(RIS_VIEWS) RIS_BUILD=$(RIS_BUILD) RIS_GRADE=$(RIS_GRADE) \
	    openroad -no_init -no_splash -threads $(RIS_CORES) -exit \
	      -log $(RIS_VIEWS)/views_sdc_slacks_$$corner.log flow/views_sdc_slacks.tcl > /dev/null || exit 1; \
	done
	cp $(RIS_BUILD)/final.gds $(RIS_VIEWS)/damavand_ris.gds
	cp grade/grade.py $(RIS_VIEWS)/
	-$(MAKE) --no-print-directory trunk-report REPORT_ODB=$(RIS_BUILD)/final.odb
	grep -Eq '^trunk (PASS|FAIL)$$' $(REPORT_DIR)/trunk.txt
	cp $(REPORT_DIR)/trunk.txt $(RIS_VIEWS)/trunk.txt

# The tables of the integration notes (sections 3, 4, 13.1 and 13.2) from the
# views and the last whole sign-off run's timing, written into
# doc/integration.rst and beside the views.
.PHONY: integration-tables
integration-tables:
	set -o pipefail; $(PYTHON) flow/integration_tables.py --update doc/integration.rst \
	  $(RIS_VIEWS) build/signoff/ris/timing/func \
	  | tee $(RIS_VIEWS)/integration_tables.rst

# Passes only when the read-back fails on the emptied SRAM.
.PHONY: gds-check-bad
gds-check-bad:
	@if $(GDS_PYTHON) flow/check_gds.py $(RIS_BUILD)/final.gds $(RIS_BUILD)/final.def \
	  --case tests/cases/gds_sram_empty.py > build/gds_check_bad.txt 2>&1; then \
	  echo "gds check passed with gds_sram_empty.py"; exit 1; fi
	@grep -q 'violation cell sky130_sram_1kbyte_1rw1r_32x256_8 has no shapes' build/gds_check_bad.txt || \
	  { echo "gds check failed, but not on gds_sram_empty.py"; exit 1; }
	@echo "gds check failed on gds_sram_empty.py"
