# ACCEPTANCE REPORTS
# These read the final database and write to the reports folder. They are
# left out of all and of CI, and run one after the other. A script that fails
# removes its old report, so no stale report is left standing.
ACCEPTANCE_DB ?= $(RESULTS)/6_final.odb
ACCEPTANCE_SPEF ?= $(RESULTS)/6_final.spef
ACCEPTANCE_THREADS ?= 4
ACCEPTANCE_ENV = ACCEPTANCE_DB=$(ACCEPTANCE_DB) ACCEPTANCE_SPEF=$(ACCEPTANCE_SPEF) \
  THREADS=$(ACCEPTANCE_THREADS)

.PHONY: acceptance lane_timing lane_fanout unit_cells

acceptance:
	@failed=0; \
	for report in lane_timing lane_fanout unit_cells; do \
	  $(MAKE) --no-print-directory $$report || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

lane_timing:
	@mkdir -p $(REPORTS)
	$(ACCEPTANCE_ENV) $(OPENROAD) scripts/lane_timing.tcl

lane_fanout:
	@mkdir -p $(REPORTS)
	$(ACCEPTANCE_ENV) $(OPENROAD) scripts/lane_fanout.tcl

unit_cells:
	@mkdir -p $(REPORTS)
	$(ACCEPTANCE_ENV) $(OPENROAD) scripts/unit_cells.tcl
