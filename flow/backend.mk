# BACK END
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
VIEWS := $(RESULTS)/views
BACKEND_SETTINGS = $(OPENROAD_VERSION) $(THREADS)
# stop, or allow for a first pass that keeps global-route overflow
export ROUTE_OVERFLOW ?= stop
ROUTE_SETTINGS = $(BACKEND_SETTINGS) $(ROUTE_OVERFLOW)
# Detailed routing is most of the back end's time and scales with threads
# where the rest does not, so it takes more of the machine.
export ROUTE_THREADS ?= 12
# empty: the router runs to its end; N: it stops after iteration N
export DETAIL_ITERATIONS ?=
DETAIL_SETTINGS = $(ROUTE_SETTINGS) $(ROUTE_THREADS) $(DETAIL_ITERATIONS)
export ECO_SPEF ?=
# 1: the ECO goes on from its metal-free round to delay cells and slew
# splits at the misses and an incremental route of the nets that they
# touch; empty: it stops after the metal-free round
export ECO_ROUTE ?=
BACKEND_SCRIPTS := $(SETUP) flow/backend_checks.tcl
# R cells enter at the ECO (flow/rvt.tcl), so only the stages from the ECO on
# read them.
RVT := flow/rvt.tcl
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The platform has no layout of the SRAM, so it stays an empty cell in the
# stream and sign-off treats it as a black box.
STREAM := $(PYTHON_EXE) flow/stream.py --design $(DESIGN) \
  --def $(RESULTS)/6_final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(CELL_LEFS)) \
  $(addprefix --gds ,$(CELL_GDS)) --black-box fakeram7_256x256 \
  --segments $(RESULTS)/6_final_segments.txt --out $(RESULTS)/6_final.gds

.PHONY: cts global_route route eco finish views

all: views

cts: place
	@$(STAGE) 4_cts $(RESULTS)/4_cts.odb "$(BACKEND_SETTINGS)" \
	  $(RESULTS)/3_place.odb $(CONSTRAINTS) $(BACKEND_SCRIPTS) flow/cts.tcl \
	  -- $(OPENROAD) flow/cts.tcl

global_route: cts
	@$(STAGE) 5_1_global_route $(RESULTS)/5_1_global_route.odb "$(ROUTE_SETTINGS)" \
	  $(RESULTS)/4_cts.odb $(CONSTRAINTS) $(BACKEND_SCRIPTS) flow/split.tcl flow/global_route.tcl \
	  -- $(OPENROAD) flow/global_route.tcl

route: global_route
	@$(STAGE) 5_route $(RESULTS)/5_route.odb "$(DETAIL_SETTINGS)" \
	  $(RESULTS)/5_1_global_route.odb $(CONSTRAINTS) $(BACKEND_SCRIPTS) flow/detail_route.tcl \
	  -- $(OPENROAD) flow/detail_route.tcl

# The ECO works on a copy in its own folder, so the routed database stays as
# the route stage left it. ECO_SPEF may name sign-off's parasitics.
eco: route
	@$(STAGE) 5_2_eco $(RESULTS)/eco/5_route.odb "$(DETAIL_SETTINGS) $(ECO_ROUTE)" \
	  $(RESULTS)/5_route.odb $(RESULTS)/5_route.spef $(ECO_SPEF) $(CONSTRAINTS) $(BACKEND_SCRIPTS) $(RVT) flow/split.tcl flow/eco.tcl \
	  -- $(OPENROAD) flow/eco.tcl

# CLOSURE ECO
# The misses that the metal-free round leaves get delay cells and slew
# buffers of their own, in the functional and then the shift mode
# (flow/closure.tcl). The nets that they change are routed with every other
# net held as fixed wiring, in rounds until the whole-die check finds no new
# marker between nets (flow/eco_route.tcl): at most ECO_ROUTE_ROUNDS rounds,
# ECO_ROUTE_BUDGET seconds a route. The whole-die incremental route of
# ECO_ROUTE=1 visits the whole die in each iteration and did not end inside
# a session on this design (runs/eco-04.rst).
export ECO_ROUTE_ROUNDS ?= 5
export ECO_ROUTE_BUDGET ?= 2400
CLOSURE := $(RESULTS)/closure
CLOSURE_INPUTS := $(CONSTRAINTS) constraints/shift.sdc \
  $(BACKEND_SCRIPTS) $(RVT) scripts/checks_common.tcl flow/split.tcl flow/closure.tcl \
  flow/eco_route.tcl scripts/eco_blocking_nets.py scripts/eco_hold_wires.py \
  scripts/eco_splice_wires.py scripts/eco_route_round.py
# $(call closure_sessions,FOLDER,REPORTS): the closure's sessions on
# FOLDER/eco/5_route.odb and its parasitics, writing FOLDER/closure.
closure_sessions = CLOSURE_STEP=func RESULTS=$(1) REPORTS=$(2) $(OPENROAD) flow/closure.tcl \
  && CLOSURE_STEP=shift RESULTS=$(1) REPORTS=$(2) SHIFT_SDC=$(CURDIR)/constraints/shift.sdc \
     $(OPENROAD) flow/closure.tcl \
  && if [ -s $(1)/closure/nets.txt ]; then \
       RESULTS=$(1) REPORTS=$(2) ECO_FOLDER=$(1)/closure ECO_STEP=rounds $(OPENROAD) flow/eco_route.tcl \
       && cp $(1)/closure/eco_routed.odb $(1)/closure/routed.odb \
       && cp $(1)/closure/markers_left.txt $(2)/5_3_closure_markers.txt; \
     else cp $(1)/closure/patched.odb $(1)/closure/routed.odb; fi \
  && CLOSURE_STEP=report RESULTS=$(1) REPORTS=$(2) $(OPENROAD) flow/closure.tcl
.PHONY: closure closure_2

closure: eco
	@$(STAGE) 5_3_closure $(CLOSURE)/5_route.odb \
	  "$(DETAIL_SETTINGS) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_BUDGET)" \
	  $(RESULTS)/eco/5_route.odb $(RESULTS)/eco/5_route.spef $(CLOSURE_INPUTS) \
	  -- sh -c "$(call closure_sessions,$(RESULTS),$(REPORTS))"

# SECOND CLOSURE PASS
# The closure's sessions once more, on the closure's routed database and
# its extraction, in a folder of their own. A net that gains a pin in the
# closure is routed again as a whole, and the clock tap of a port register
# buffer (flow/closure.tcl, CLOCK PIN SLEW) is a long tree net: rerouted,
# lane 1's level-1 accept net delayed its branch by 6 to 8 ps at FF, and
# four accept_record registers missed hold by up to 5.5 ps, which the
# first pass, timing that net without its wires, could not see. The second
# pass times the routed tap and mends what it finds.
CLOSURE_2 := $(RESULTS)/closure-2
closure_2: closure
	@$(STAGE) 5_4_closure $(CLOSURE_2)/closure/5_route.odb \
	  "$(DETAIL_SETTINGS) $(ECO_ROUTE_ROUNDS) $(ECO_ROUTE_BUDGET)" \
	  $(CLOSURE)/5_route.odb $(CLOSURE)/routed.spef $(CLOSURE_INPUTS) \
	  -- sh -c "rm -rf $(CLOSURE_2) && mkdir -p $(CLOSURE_2)/eco $(CLOSURE_2)/reports \
	    && cp $(CLOSURE)/5_route.odb $(CLOSURE_2)/eco/5_route.odb \
	    && cp $(CLOSURE)/routed.spef $(CLOSURE_2)/eco/5_route.spef \
	    && $(call closure_sessions,$(CLOSURE_2),$(CLOSURE_2)/reports) \
	    && for name in timing checks markers; do \
	         if [ -f $(CLOSURE_2)/reports/5_3_closure_\$$name.txt ]; then \
	           cp $(CLOSURE_2)/reports/5_3_closure_\$$name.txt $(REPORTS)/5_4_closure_\$$name.txt; fi; \
	       done"

finish: closure_2
	@$(STAGE) 6_final $(RESULTS)/6_final.gds "$(BACKEND_SETTINGS)" \
	  $(CLOSURE_2)/closure/5_route.odb $(CONSTRAINTS) $(SETUP) $(RVT) flow/finish.tcl flow/stream.py \
	  -- sh -c "$(OPENROAD) flow/finish.tcl && $(STREAM)"

# The views folder is emptied first, so that no view of an earlier run passes
# the read-back. Each openroad or sta session loads one corner at most, apart
# from the two mode sessions, which are set up as the finish stage's report.
VIEW_CHECK := scripts/check_views.tcl
STA := sta -no_init -no_splash -exit
views: finish
	@$(STAGE) 7_views $(VIEWS)/$(DESIGN)_ff.lib "$(BACKEND_SETTINGS)" \
	  $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_final.v $(RESULTS)/6_final.gds \
	  $(REPORTS)/6_final_timing.txt $(CONSTRAINTS) constraints/shift.sdc $(SETUP) $(RVT) flow/views.tcl \
	  $(VIEW_CHECK) scripts/checks_common.tcl \
	  -- sh -c "rm -rf $(VIEWS) && mkdir -p $(VIEWS) \
	    && cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v \
	    && cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef \
	    && cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds \
	    && VIEW=abstract $(OPENROAD) flow/views.tcl \
	    && VIEW=func $(OPENROAD) flow/views.tcl \
	    && VIEW=shift SDC=$(CURDIR)/constraints/shift.sdc $(OPENROAD) flow/views.tcl \
	    && VIEW=ss $(OPENROAD) flow/views.tcl && VIEW=tt $(OPENROAD) flow/views.tcl \
	    && VIEW=ff $(OPENROAD) flow/views.tcl \
	    && CHECK=lef $(OPENROAD) $(VIEW_CHECK) && CHECK=liberty $(STA) $(VIEW_CHECK) \
	    && CHECK=func_ss $(STA) $(VIEW_CHECK) && CHECK=func_ff $(STA) $(VIEW_CHECK) \
	    && CHECK=shift_ss $(STA) $(VIEW_CHECK) && CHECK=shift_ff $(STA) $(VIEW_CHECK)"
