# SIGN-OFF
SIGNOFF_CONFIG ?= signoff/neptunite_int.toml
SIGNOFF_CORES ?= 8
# --record renews runs/signoff.csv, which the record check compares against
SIGNOFF_FLAGS ?=
# The own checks run beside the sign-off run.
SIGNOFF_CHECKS := signoff_full scan_shift reset_x check_floorplan check_targets
SIGNOFF_LOGS := $(CURDIR)/build/signoff/steps

.PHONY: signoff signoff_full

# The views are built first. The sign-off run and the own checks then start
# side by side, since none of them writes what another reads, and each runs
# to its verdict even when another fails. Only
# SIGNOFF PASS counts as a pass here, although the command itself exits 0 on
# SIGNOFF OPEN.
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for build in views; do \
	  echo "$$build: running, log in $(SIGNOFF_LOGS)/$$build.log"; \
	  if $(MAKE) --no-print-directory $$build > $(SIGNOFF_LOGS)/$$build.log 2>&1; then \
	    printf '%-16s %s\n' $$build PASS >> $(SIGNOFF_LOGS)/verdicts.txt; \
	  else \
	    printf '%-16s %s\n' $$build FAIL >> $(SIGNOFF_LOGS)/verdicts.txt; \
	    failed=$$((failed + 1)); \
	    tail -n 5 $(SIGNOFF_LOGS)/$$build.log | sed 's/^/  /'; \
	  fi; \
	done; \
	for step in $(SIGNOFF_CHECKS); do \
	  echo "$$step: running, log in $(SIGNOFF_LOGS)/$$step.log"; \
	  ( $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$step.status ) & \
	done; \
	wait; \
	for step in $(SIGNOFF_CHECKS); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status)" = 0 ]; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; \
	    failed=$$((failed + 1)); \
	  fi; \
	  printf '%-16s %s\n' $$step $$verdict >> $(SIGNOFF_LOGS)/verdicts.txt; \
	  echo "$$step: $$verdict"; \
	  tail -n 3 $(SIGNOFF_LOGS)/$$step.log | sed 's/^/  /'; \
	done; \
	echo "VERDICTS"; \
	cat $(SIGNOFF_LOGS)/verdicts.txt; \
	grep -hs '^SIGNOFF ' build/signoff/full.log; \
	if [ $$failed -ne 0 ]; then \
	  echo "make signoff: $$failed of $(words views $(SIGNOFF_CHECKS)) steps failed"; \
	  exit 1; \
	fi; \
	echo "make signoff: every step passed"

# The run reads 1_synth.v, 6_final.odb and 6_final.gds, and makes its own
# final netlist and parasitics from the database.
signoff_full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/full \
	  > build/signoff/full.log 2>&1; status=$$?; cat build/signoff/full.log; \
	  test $$status -eq 0 && grep -q '^SIGNOFF PASS' build/signoff/full.log

