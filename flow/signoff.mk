# SIGN-OFF
SIGNOFF_CONFIG ?= signoff/neptunite_int.toml
SIGNOFF_CORES ?= 8
SIGNOFF_STEPS := views signoff_full scan_shift reset_x check_floorplan check_targets
SIGNOFF_LOGS := $(CURDIR)/build/signoff/steps

.PHONY: signoff signoff_full

# Every step runs to its verdict even after an earlier one has failed, so that
# one run shows all that is open. Only SIGNOFF PASS counts as a pass here,
# although the command itself exits 0 on SIGNOFF OPEN.
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "$$step: running, log in $(SIGNOFF_LOGS)/$$step.log"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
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
	grep -hs '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff_full.log | tail -n 1; \
	if [ $$failed -ne 0 ]; then \
	  echo "make signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	  exit 1; \
	fi; \
	echo "make signoff: every step passed"

# The run reads 1_synth.v, 6_final.odb and 6_final.gds, and makes its own
# final netlist and parasitics from the database.
signoff_full:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out build/signoff/full \
	  > build/signoff/full.log 2>&1; status=$$?; cat build/signoff/full.log; \
	  test $$status -eq 0 && grep -q '^SIGNOFF PASS' build/signoff/full.log
