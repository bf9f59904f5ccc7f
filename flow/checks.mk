# PROJECT CHECKS
# These read what the flow has built and never start a stage themselves.
CHECKS := $(CURDIR)/build/checks
CHECK_THREADS ?= 4
FLOORPLAN_DB ?= $(RESULTS)/2_floorplan.odb
PLACED_DB ?= $(RESULTS)/3_1_global_place.odb
TARGETS_DB ?= $(RESULTS)/6_final.odb
SCAN_DB ?= $(RESULTS)/6_final.odb
SIM_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram7_256x256.v

.PHONY: checks check_floorplan check_targets scan_shift reset_x marker_map

checks: check_floorplan check_targets scan_shift reset_x

check_floorplan:
	FLOORPLAN_DB=$(FLOORPLAN_DB) PLACED_DB=$(PLACED_DB) openroad -no_init -exit scripts/check_floorplan.tcl

# On a database before routing, the items that need wires are listed as not
# judged, and the check fails.
check_targets:
	TARGETS_DB=$(TARGETS_DB) TARGETS_REPORTS=$(CHECKS)/targets \
	  THREADS=$(CHECK_THREADS) openroad -no_init -exit scripts/check_targets.tcl

scan_shift:
	scripts/scan_shift_sim.sh $(SCAN_DB) $(CHECKS)/scan_shift

# Icarus 13 cannot parse the RTL's concurrent assertions (an implication in a
# property is a syntax error even with -gno-assertions), and the Verilator
# bench enforces them, so this build reads copies of the RTL without them
# (scripts/strip_assertions.py).
reset_x:
	@rm -rf $(CHECKS)/reset_x
	@mkdir -p $(CHECKS)/reset_x
	python3 scripts/strip_assertions.py --out $(CHECKS)/reset_x/rtl $(RTL_FILES)
	iverilog -g2012 -gno-assertions -s reset_x_tb -o $(CHECKS)/reset_x/reset_x.vvp \
	  tb/reset_x_tb.sv $(addprefix $(CHECKS)/reset_x/rtl/,$(notdir $(RTL_FILES))) $(SIM_MODELS) \
	  > $(CHECKS)/reset_x/build.log 2>&1 \
	  || { grep -v sorry $(CHECKS)/reset_x/build.log; exit 1; }
	vvp -n $(CHECKS)/reset_x/reset_x.vvp > $(CHECKS)/reset_x/run.log
	@grep '^RESETX' $(CHECKS)/reset_x/run.log
	@test "$$(grep '^RESETX' $(CHECKS)/reset_x/run.log | tail -n 1 | cut -c1-11)" = "RESETX PASS" \
	  && ! grep -q '^RESETX FAIL' $(CHECKS)/reset_x/run.log

# Detailed-route markers by floorplan region, with a density picture.
marker_map:
	$(PYTHON_EXE) scripts/drc_map.py $(REPORTS)/5_route_drc.rpt $(RESULTS)/6_final.def \
	  $(REPORTS)/5_route_markers.txt $(REPORTS)/5_route_markers.png
