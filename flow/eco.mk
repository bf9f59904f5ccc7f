# RELEASE 1.1 ECO
# The 1.0 sources and stages stay as they are. The patches of eco/ are
# applied to a copy under build/eco/src, which is synthesized on its own for
# the equivalence proof, and the gate-level patch is made on the 1.0 final
# database.
ECO_DIR := $(CURDIR)/build/eco
ECO_SOURCES := $(ECO_DIR)/src
ECO_RESULTS := $(ECO_DIR)/$(DESIGN)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL := $(patsubst $(CURDIR)/rtl/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))
ECO_CONFIG := signoff/neptunite_int_eco.toml
ECO_ENV = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_RESULTS)/reports LOGS=$(ECO_RESULTS)/logs

.PHONY: eco_sources eco_model eco_synth

eco_sources:
	@scripts/eco_sources.sh $(ECO_SOURCES) $(ECO_PATCHES)

eco_model: eco_sources
	python3 -m unittest discover -s $(ECO_SOURCES)/model

eco_synth: eco_sources
	@$(ECO_ENV) RTL_FILES="$(ECO_RTL)" $(STAGE) 1_synth $(ECO_RESULTS)/1_synth.v \
	  "$(YOSYS_VERSION) $(LANES) $(SYNTH_VT)" \
	  $(ECO_RTL) flow/synth.tcl flow/synth.abc \
	  -- yosys -c flow/synth.tcl

# GATE-LEVEL PATCH
# The patch logic is mapped on its own, then made in a copy of the 1.0 final
# database: new cells in freed sites near their pins, new registers on
# free-running clock leaves and in their neighbours' scan chains, and the
# changed nets without wires.
ECO_SCRIPTS := $(SETUP) $(RVT) flow/backend_checks.tcl scripts/checks_common.tcl
.PHONY: eco_patch

eco_patch: finish
	@$(ECO_ENV) ECO_START=$(RESULTS)/6_final.odb ECO_START_SPEF=$(RESULTS)/6_final.spef \
	  ECO_PATCH=eco/atom_count_patch.sv \
	  $(STAGE) 6_1_eco_patch $(ECO_RESULTS)/eco_1_patch.odb "$(BACKEND_SETTINGS)" \
	  $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef eco/atom_count_patch.sv $(CONSTRAINTS) \
	  $(ECO_SCRIPTS) flow/eco_patch_map.tcl flow/eco_patch.tcl scripts/eco_blocking_nets.py \
	  -- sh -c "yosys -c flow/eco_patch_map.tcl && $(OPENROAD) flow/eco_patch.tcl"

# ECO CHECKS
# The project's own checks of release 1.1: scan shift through every chain of
# the ECO's database, the four-state reset run on the patched RTL, and the
# targets. Icarus stops at the patched RTL's concurrent assertion, which the
# Verilator bench enforces, so its build leaves assertions out.
ECO_CHECKS := $(CHECKS)/eco
.PHONY: scan_shift_eco reset_x_eco check_targets_eco

scan_shift_eco:
	scripts/scan_shift_sim.sh $(ECO_RESULTS)/6_final.odb $(ECO_CHECKS)/scan_shift

reset_x_eco: eco_sources
	@mkdir -p $(ECO_CHECKS)/reset_x
	iverilog -g2012 -gno-assertions -s reset_x_tb -o $(ECO_CHECKS)/reset_x/reset_x.vvp \
	  $(ECO_SOURCES)/tb/reset_x_tb.sv $(ECO_RTL) $(SIM_MODELS) > $(ECO_CHECKS)/reset_x/build.log 2>&1 \
	  || { cat $(ECO_CHECKS)/reset_x/build.log; exit 1; }
	vvp -n $(ECO_CHECKS)/reset_x/reset_x.vvp > $(ECO_CHECKS)/reset_x/run.log
	@grep '^RESETX' $(ECO_CHECKS)/reset_x/run.log
	@test "$$(grep '^RESETX' $(ECO_CHECKS)/reset_x/run.log | tail -n 1 | cut -c1-11)" = "RESETX PASS" \
	  && ! grep -q '^RESETX FAIL' $(ECO_CHECKS)/reset_x/run.log

check_targets_eco:
	TARGETS_DB=$(ECO_RESULTS)/6_final.odb TARGETS_REPORTS=$(ECO_CHECKS)/targets \
	  THREADS=$(CHECK_THREADS) openroad -no_init -exit scripts/check_targets.tcl

# ROUTE OF THE CHANGED NETS
# Every other net is held as fixed special wiring in a scratch session, the
# changed nets are routed to the router's end, and their wires are spliced
# into the patched database (flow/eco_route.tcl). Rounds of rerouting with
# guards on held line ends follow until the whole-die check finds no new
# marker: at most ECO_ROUTE_ROUNDS rounds, ECO_ROUTE_BUDGET seconds a route.
ECO_ROUTE_DIR := $(ECO_RESULTS)/route
.PHONY: eco_route eco_finish eco_timing eco_build

export ECO_ROUTE_ROUNDS ?= 3
export ECO_ROUTE_BUDGET ?= 2400

eco_route: eco_patch
	@$(ECO_ENV) ECO_FOLDER=$(ECO_ROUTE_DIR) \
	  $(STAGE) 6_2_eco_route $(ECO_RESULTS)/eco/5_route.odb \
	  "$(DETAIL_SETTINGS) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_BUDGET)" \
	  $(ECO_RESULTS)/eco_1_patch.odb $(ECO_RESULTS)/eco_1_patch.def $(ECO_RESULTS)/eco_nets.txt \
	  flow/eco_route.tcl scripts/eco_hold_wires.py scripts/eco_splice_wires.py scripts/eco_route_round.py \
	  -- sh -c "rm -rf $(ECO_ROUTE_DIR) && mkdir -p $(ECO_ROUTE_DIR) $(ECO_RESULTS)/eco \
	    && ln -s $(ECO_RESULTS)/eco_1_patch.odb $(ECO_ROUTE_DIR)/patched.odb \
	    && ln -s $(ECO_RESULTS)/eco_1_patch.def $(ECO_ROUTE_DIR)/patched.def \
	    && cp $(ECO_RESULTS)/eco_nets.txt $(ECO_ROUTE_DIR)/nets.txt \
	    && ECO_STEP=rounds $(OPENROAD) flow/eco_route.tcl \
	    && cp $(ECO_ROUTE_DIR)/markers_left.txt $(ECO_RESULTS)/reports/eco_route_markers.txt \
	    && cp $(ECO_ROUTE_DIR)/eco_routed.odb $(ECO_RESULTS)/eco/5_route.odb"

# The route's own check: no new marker between two nets or with a cell is
# left in the ECO's route (the stage keeps its last round when its rounds
# run out, so this check says so).
.PHONY: check_eco_route
check_eco_route:
	@test -s $(ECO_RESULTS)/reports/eco_route_markers.txt || { echo "check_eco_route: no route marker report"; exit 1; }
	@head -n 1 $(ECO_RESULTS)/reports/eco_route_markers.txt
	@left=$$(grep -c '^between ' $(ECO_RESULTS)/reports/eco_route_markers.txt); \
	if [ "$$left" -ne 0 ]; then echo "ECO ROUTE FAIL: $$left new markers between nets or with a cell"; exit 1; fi; \
	echo "ECO ROUTE PASS: no new marker between nets or with a cell"

# FINISH
# The 1.0 finish stage on the routed ECO database: fill of any gap left,
# supply pins, the outputs, extraction and the final timing report, then
# the stream.
ECO_STREAM := $(subst $(RESULTS)/,$(ECO_RESULTS)/,$(STREAM))

eco_finish: eco_route
	@$(ECO_ENV) $(STAGE) 6_final $(ECO_RESULTS)/6_final.gds "$(BACKEND_SETTINGS)" \
	  $(ECO_RESULTS)/eco/5_route.odb $(CONSTRAINTS) $(SETUP) $(RVT) flow/finish.tcl flow/stream.py \
	  -- sh -c "$(OPENROAD) flow/finish.tcl && $(ECO_STREAM)"

# The ECO's own timing report against the start: sibling clock arrivals and
# the hold of every touched endpoint.
eco_timing: eco_finish
	@$(ECO_ENV) $(STAGE) 6_4_eco_timing $(ECO_RESULTS)/reports/eco_timing.txt "$(BACKEND_SETTINGS)" \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/eco_start_timing.txt \
	  $(ECO_RESULTS)/eco_leaves.txt $(ECO_RESULTS)/eco_nets.txt $(CONSTRAINTS) $(SETUP) $(RVT) \
	  scripts/checks_common.tcl flow/eco_timing.tcl \
	  -- $(OPENROAD) flow/eco_timing.tcl

# VIEWS
# The 1.0 views stage on the ECO's final database: netlist, parasitics,
# GDS, abstract LEF, Liberty at three corners and the SDC of both modes,
# each read back by scripts/check_views.tcl.
ECO_VIEWS := $(ECO_RESULTS)/views
.PHONY: eco_views

eco_views: eco_timing
	@$(ECO_ENV) $(STAGE) 7_views $(ECO_VIEWS)/$(DESIGN)_ff.lib "$(BACKEND_SETTINGS)" \
	  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds \
	  $(ECO_RESULTS)/reports/6_final_timing.txt $(CONSTRAINTS) constraints/shift.sdc $(SETUP) $(RVT) flow/views.tcl \
	  $(VIEW_CHECK) scripts/checks_common.tcl \
	  -- sh -c "rm -rf $(ECO_VIEWS) && mkdir -p $(ECO_VIEWS) \
	    && cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/$(DESIGN).v \
	    && cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/$(DESIGN).spef \
	    && cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/$(DESIGN).gds \
	    && VIEW=abstract $(OPENROAD) flow/views.tcl \
	    && VIEW=func $(OPENROAD) flow/views.tcl \
	    && VIEW=shift SDC=$(CURDIR)/constraints/shift.sdc $(OPENROAD) flow/views.tcl \
	    && VIEW=ss $(OPENROAD) flow/views.tcl && VIEW=tt $(OPENROAD) flow/views.tcl \
	    && VIEW=ff $(OPENROAD) flow/views.tcl \
	    && CHECK=lef $(OPENROAD) $(VIEW_CHECK) && CHECK=liberty $(STA) $(VIEW_CHECK) \
	    && CHECK=func_ss $(STA) $(VIEW_CHECK) && CHECK=func_ff $(STA) $(VIEW_CHECK) \
	    && CHECK=shift_ss $(STA) $(VIEW_CHECK) && CHECK=shift_ff $(STA) $(VIEW_CHECK)"

eco_build: eco_synth eco_timing eco_views

# The final ECO database with the ECO's cells marked in red
# (scripts/eco_picture.py); runs/ keeps a copy of each run's picture.
.PHONY: eco_picture
eco_picture:
	ECO_PICTURE_DB=$(ECO_RESULTS)/6_final.odb ECO_PICTURE_CELLS=$(ECO_RESULTS)/eco_cells.txt \
	  ECO_PICTURE_OUT=$(ECO_RESULTS)/reports/eco_cells.png \
	  openroad -python -no_init -exit scripts/eco_picture.py
