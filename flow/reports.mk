# ----------------------------------------------------------------------------
# reports.mk  Clock trunk, transition, insertion, utilization and layer reports
# ----------------------------------------------------------------------------

RIS_ROOT   ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
RIS_BUILD  ?= $(RIS_ROOT)/build/ris
RIS_GRADE  ?= $(RIS_ROOT)/build/grade
RIS_SDC    ?= $(RIS_ROOT)/constraints/func.sdc
REPORT_ODB ?= $(RIS_BUILD)/final.odb
REPORT_DIR  = $(RIS_ROOT)/build/reports
CASES       = $(RIS_ROOT)/tests/cases

# Each session writes its report and keeps its log beside it. The report
# name and the case follow in the recipe.
REPORT_ENV = cd $(RIS_ROOT) && env REPORT_ODB=$(abspath $(REPORT_ODB)) \
             RIS_GRADE=$(RIS_GRADE) RIS_SDC=$(RIS_SDC) QT_QPA_PLATFORM=offscreen
REPORT_OPENROAD = openroad -no_init -no_splash -exit

# Text that each report must hold when its bad case is applied
TRUNK_BAD_TEXT       = violation clk_core: segment on met3, 0.300 wide, 12.000 long
TRUNK_BAD_SPAN       = violation clk_core: segment on met5 only 1.600 wide, 20.000 long
TRANSITION_BAD_TEXT  = ^  limit 0.001 ns +1$$
INSERTION_BAD_TEXT   = over 1.000 ns: [1-9]
UTILIZATION_BAD_TEXT = ^FAIL die aspect 1.55
LAYERS_BAD_TEXT      = ^fe_cmd_valid +signal +25\.000 +[0-9]+ +[0-9]+ +[0-9]+$$

.PHONY: reports trunk-report transition-report insertion-report utilization-report layers-report
.PHONY: trunk-report-bad transition-report-bad insertion-report-bad utilization-report-bad
.PHONY: layers-report-bad

reports: trunk-report transition-report insertion-report utilization-report layers-report

# ============================================================================
# Reports
# ============================================================================
trunk-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/trunk.txt
	@$(REPORT_ENV) REPORT_OUT=$(REPORT_DIR)/trunk.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_trunk.tcl > $(REPORT_DIR)/trunk.log 2>&1; \
	status=$$?; grep '^trunk ' $(REPORT_DIR)/trunk.txt || tail -n 5 $(REPORT_DIR)/trunk.log; exit $$status

insertion-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/insertion.txt
	@$(REPORT_ENV) REPORT_OUT=$(REPORT_DIR)/insertion.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_insertion.tcl > $(REPORT_DIR)/insertion.log 2>&1; \
	status=$$?; grep '^insertion ' $(REPORT_DIR)/insertion.txt || tail -n 5 $(REPORT_DIR)/insertion.log; exit $$status

utilization-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/utilization.txt
	@$(REPORT_ENV) REPORT_OUT=$(REPORT_DIR)/utilization.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_utilization.tcl > $(REPORT_DIR)/utilization.log 2>&1; \
	status=$$?; grep '^utilization ' $(REPORT_DIR)/utilization.txt || tail -n 5 $(REPORT_DIR)/utilization.log; exit $$status

layers-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/layers.txt
	@$(REPORT_ENV) REPORT_OUT=$(REPORT_DIR)/layers.txt \
	  $(REPORT_OPENROAD) -threads 2 flow/report_layers.tcl > $(REPORT_DIR)/layers.log 2>&1; \
	status=$$?; grep '^layers ' $(REPORT_DIR)/layers.txt || tail -n 5 $(REPORT_DIR)/layers.log; exit $$status

# The three corners run side by side with one thread each. A corner that
# writes no report fails.
transition-report:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/transition.txt $(REPORT_DIR)/transition_ss.txt \
	  $(REPORT_DIR)/transition_tt.txt $(REPORT_DIR)/transition_ff.txt
	@status=0; sessions=""; \
	for corner in ss tt ff; do \
	  ( $(REPORT_ENV) REPORT_CORNER=$$corner REPORT_OUT=$(REPORT_DIR)/transition_$$corner.txt \
	    $(REPORT_OPENROAD) -threads 1 flow/report_transition.tcl > $(REPORT_DIR)/transition_$$corner.log 2>&1 ) & \
	  sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	for corner in ss tt ff; do \
	  test -s $(REPORT_DIR)/transition_$$corner.txt || \
	    echo "transition $$corner FAIL (no report, see transition_$$corner.log)" > $(REPORT_DIR)/transition_$$corner.txt; \
	  cat $(REPORT_DIR)/transition_$$corner.txt >> $(REPORT_DIR)/transition.txt; \
	done; \
	{ echo; \
	  grep -hE '^transition (ss|tt|ff) (violations|PASS|FAIL)' $(REPORT_DIR)/transition_ss.txt \
	    $(REPORT_DIR)/transition_tt.txt $(REPORT_DIR)/transition_ff.txt; \
	  if test $$status -eq 0; then echo "transition PASS"; else echo "transition FAIL"; fi; \
	} | tee -a $(REPORT_DIR)/transition.txt; \
	exit $$status

# ============================================================================
# Bad cases
# ============================================================================
# Each target passes only when the report fails and names what its case
# changed, so a database that fails for another reason does not count.
trunk-report-bad:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/trunk_bad.txt
	@if $(REPORT_ENV) REPORT_CASE=$(CASES)/report_trunk_bad.tcl REPORT_OUT=$(REPORT_DIR)/trunk_bad.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_trunk.tcl > $(REPORT_DIR)/trunk_bad.log 2>&1; then \
	  echo "trunk report passed with report_trunk_bad.tcl"; exit 1; fi
	@grep -Eq '$(TRUNK_BAD_TEXT)' $(REPORT_DIR)/trunk_bad.txt && grep -Eq '$(TRUNK_BAD_SPAN)' $(REPORT_DIR)/trunk_bad.txt || \
	  { echo "trunk report failed, but not on report_trunk_bad.tcl"; exit 1; }
	@echo "trunk report failed on report_trunk_bad.tcl"

transition-report-bad:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/transition_bad.txt
	@if $(REPORT_ENV) REPORT_CASE=$(CASES)/report_transition_bad.tcl REPORT_CORNER=ss \
	  REPORT_OUT=$(REPORT_DIR)/transition_bad.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_transition.tcl > $(REPORT_DIR)/transition_bad.log 2>&1; then \
	  echo "transition report passed with report_transition_bad.tcl"; exit 1; fi
	@grep -Eq '$(TRANSITION_BAD_TEXT)' $(REPORT_DIR)/transition_bad.txt || \
	  { echo "transition report failed, but not on report_transition_bad.tcl"; exit 1; }
	@echo "transition report failed on report_transition_bad.tcl"

insertion-report-bad:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/insertion_bad.txt
	@if $(REPORT_ENV) REPORT_CASE=$(CASES)/report_insertion_bad.tcl REPORT_OUT=$(REPORT_DIR)/insertion_bad.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_insertion.tcl > $(REPORT_DIR)/insertion_bad.log 2>&1; then \
	  echo "insertion report passed with report_insertion_bad.tcl"; exit 1; fi
	@grep -Eq '$(INSERTION_BAD_TEXT)' $(REPORT_DIR)/insertion_bad.txt || \
	  { echo "insertion report failed, but not on report_insertion_bad.tcl"; exit 1; }
	@echo "insertion report failed on report_insertion_bad.tcl"

utilization-report-bad:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/utilization_bad.txt
	@if $(REPORT_ENV) REPORT_CASE=$(CASES)/report_utilization_bad.tcl REPORT_OUT=$(REPORT_DIR)/utilization_bad.txt \
	  $(REPORT_OPENROAD) -threads 4 flow/report_utilization.tcl > $(REPORT_DIR)/utilization_bad.log 2>&1; then \
	  echo "utilization report passed with report_utilization_bad.tcl"; exit 1; fi
	@grep -Eq '$(UTILIZATION_BAD_TEXT)' $(REPORT_DIR)/utilization_bad.txt || \
	  { echo "utilization report failed, but not on report_utilization_bad.tcl"; exit 1; }
	@echo "utilization report failed on report_utilization_bad.tcl"

layers-report-bad:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/layers_bad.txt
	@if $(REPORT_ENV) REPORT_CASE=$(CASES)/report_layers_bad.tcl REPORT_OUT=$(REPORT_DIR)/layers_bad.txt \
	  $(REPORT_OPENROAD) -threads 2 flow/report_layers.tcl > $(REPORT_DIR)/layers_bad.log 2>&1; then \
	  echo "layers report passed with report_layers_bad.tcl"; exit 1; fi
	@grep -Eq '$(LAYERS_BAD_TEXT)' $(REPORT_DIR)/layers_bad.txt || \
	  { echo "layers report failed, but not on report_layers_bad.tcl"; exit 1; }
	@echo "layers report failed on report_layers_bad.tcl"
