# CONTINUOUS INTEGRATION
# The checks that run on every landing: the model's own tests, the sign-off
# command's function and lock groups, the flow through global placement with
# its checks, the early sign-off on that database, and the floorplan check.
SIGNOFF_CONFIG := signoff/neptunite_int.toml
SIGNOFF_CORES ?= 6

.PHONY: ci ci_model ci_function ci_floorplan ci_early

# The function checks run beside synthesis and placement under make -j2.
ci: ci_model ci_function global_place ci_floorplan ci_early

ci_model:
	python3 -m unittest discover -s model

ci_function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci-function

ci_floorplan: global_place
	$(MAKE) --no-print-directory check_floorplan

ci_early: global_place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_global_place.odb \
	  -j $(SIGNOFF_CORES) --out build/signoff/ci-early

