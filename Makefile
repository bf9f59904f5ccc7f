DESIGN := neptunite_int
export RESULTS := $(CURDIR)/build/$(DESIGN)
export REPORTS := $(RESULTS)/reports
export LOGS := $(RESULTS)/logs
export FLOW_DIR := $(CURDIR)/flow
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

# SETTINGS
export LANES ?= 2
export THREADS ?= 8
export SYNTH_VT ?= LVT SLVT
export SDC := $(CURDIR)/constraints/func.sdc
export RTL_FILES := $(sort $(wildcard $(CURDIR)/rtl/*.sv))

YOSYS_VERSION := $(shell yosys -V)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
STAGE := $(CURDIR)/scripts/stage.sh
OPENROAD := openroad -no_init -exit
CONSTRAINTS := $(SDC) /opt/signoff/sdc.tcl
SETUP := flow/setup.tcl

.PHONY: all synth floorplan scan global_place place clean

all: place

synth:
	@$(STAGE) 1_synth $(RESULTS)/1_synth.v \
	  "$(YOSYS_VERSION) $(LANES) $(SYNTH_VT)" \
	  $(RTL_FILES) flow/synth.tcl flow/synth.abc \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) 2_floorplan $(RESULTS)/2_floorplan.odb \
	  "$(OPENROAD_VERSION) $(THREADS)" \
	  $(RESULTS)/1_synth.v $(SETUP) flow/floorplan.tcl flow/picture.tcl \
	  -- sh -c "$(OPENROAD) flow/floorplan.tcl && $(OPENROAD) flow/picture.tcl"

scan: floorplan
	@$(STAGE) 2_1_scan $(RESULTS)/2_1_scan.odb \
	  "$(OPENROAD_VERSION) $(THREADS)" \
	  $(RESULTS)/2_floorplan.odb $(RESULTS)/1_synth.sync $(SETUP) flow/scan.tcl \
	  -- $(OPENROAD) flow/scan.tcl

global_place: scan
	@$(STAGE) 3_1_global_place $(RESULTS)/3_1_global_place.odb \
	  "$(OPENROAD_VERSION) $(THREADS)" \
	  $(RESULTS)/2_1_scan.odb $(RESULTS)/1_synth.sync $(CONSTRAINTS) $(SETUP) \
	  flow/global_place.tcl flow/stitch.tcl \
	  -- $(OPENROAD) flow/global_place.tcl

place: global_place
	@$(STAGE) 3_place $(RESULTS)/3_place.odb \
	  "$(OPENROAD_VERSION) $(THREADS)" \
	  $(RESULTS)/3_1_global_place.odb $(CONSTRAINTS) $(SETUP) flow/place.tcl \
	  -- $(OPENROAD) flow/place.tcl

clean:
	rm -rf $(RESULTS)

-include flow/checks.mk
-include flow/ci.mk
-include flow/backend.mk
-include flow/signoff.mk
-include flow/reports.mk
