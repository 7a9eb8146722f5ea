# Dragontail-MDP implementation flow

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

THREADS ?= 8
export THREADS

# A second flow can run beside the first in its own folder (BUILD=build/NAME).
BUILD ?= build
export BUILD
export TMPDIR = /tmp

LEVELS = shard dragontail
STAGES = synth floorplan scan pdn place abstract picture

.PHONY: all ci-flow clean-flow FORCE
FORCE:

ifeq ($(LEVEL),)

# Levels
# Each level runs in its own make with its settings from flow/LEVEL.mk. The
# top's floorplan calls the shard's abstract target itself.
.DEFAULT_GOAL := all
all: place-shard abstract-shard picture-shard place-dragontail picture-dragontail

STAGE_TARGETS = $(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(stage)-$(level)))
.PHONY: $(STAGE_TARGETS)
$(STAGE_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=$(lastword $(subst -, ,$@)) $(firstword $(subst -, ,$@))

# CI flow
# The shard is placed to give the top its abstract, and the top stops after
# global placement.
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory LEVEL=dragontail global-place; \
	echo "flow: ci-flow took $$(( $$(date +%s) - start )) s"

# Protocol models, outside CI
.PHONY: model
model:
	bash models/run.sh

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

-include scripts/checks.mk
-include scripts/signoff_scripts.mk
-include scripts/tests.mk

else

include flow/asap7.mk
include flow/$(LEVEL).mk

OUT = $(BUILD)/$(LEVEL)
LOGS = $(OUT)/logs
REPORTS = $(OUT)/reports
STAMPS = $(OUT)/stamps

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SDC = constraints/$(LEVEL)_func.sdc
FLOW_TCL = flow/util.tcl

# Settings passed to the tools, by stage
SYNTH_SETTINGS = TOP CLOCK_PERIOD SYNTH_LIBS SEQ_LIB SYNTH_MACRO_LIBS SYNTH_DONT_USE \
  TIE_HIGH TIE_LOW BUFFER_CELL ABC_DRIVER ABC_LOAD RTL_FILES BLACK_BOXES KEEP_MODULES
LAYOUT_SETTINGS = SDC CLOCK_PORT SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS \
  TRACKS_TCL RC_TCL DONT_USE BUFFER_CELL \
  SITE TAP_CELL TAP_DISTANCE DIE_WIDTH DIE_HEIGHT CORE_MARGIN CORE_MARGIN_BOTTOM MACRO_HALO PIN_LAYERS \
  BLOCK CHANNEL SPINE_HEIGHT EDGE_MARGIN \
  SUPPLY_PIN_LAYER MAX_ROUTING_LAYER \
  PLACE_DENSITY CLOCK_WIRE_LAYER SCAN_CHAINS TEST_PORTS WAIVED_ENDPOINTS
FLOW_SETTINGS = LEVEL OUT REPORTS $(SYNTH_SETTINGS) $(LAYOUT_SETTINGS) PICTURE_UNITS
export $(FLOW_SETTINGS)

# Content stamps
# A stamp holds the md5 of a stage's scripts and sources and the values of its
# settings. It is rewritten only when that content changes, so a fresh
# checkout with new file dates reruns nothing.
define stamp
@mkdir -p $(STAMPS)
@{ $(foreach setting,$(2),echo '$(setting)=$($(setting))';) md5sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: $(LEVEL) $(basename $(@F)) inputs changed"; fi
endef

# Stage runs
# Each stage logs to logs/STAGE.log and prints its run time.
define run
@mkdir -p $(LOGS) $(REPORTS)
@echo "flow: $(LEVEL) $(1) started"
@start=$$(date +%s); \
  $(2) 2>&1 | tee $(LOGS)/$(1).log; \
  echo "flow: $(LEVEL) $(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
endef
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

.DEFAULT_GOAL := place
.PHONY: $(STAGES) global-place

# Synthesis
synth: $(OUT)/1_synth.v
$(STAMPS)/synth.md5: FORCE
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(DESIGN_JSON),$(SYNTH_SETTINGS))
$(OUT)/1_synth.v: $(STAMPS)/synth.md5
	$(call run,1_synth,NETLIST=$@ yosys -c flow/synth.tcl)

# Hardened block views
# Its own make rebuilds them when its inputs change, and leaves their dates
# alone otherwise. It starts without this level's settings in its environment.
ifneq ($(BLOCK),)
MACRO_VIEWS = $(BLOCK_VIEWS)
$(BLOCK_VIEWS) &: FORCE
	@env $(addprefix -u ,$(FLOW_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(BLOCK) abstract
endif

# Floorplan
floorplan: $(OUT)/2_floorplan.odb
$(STAMPS)/floorplan.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/floorplan_$(LEVEL).tcl $(SDC),$(LAYOUT_SETTINGS))
$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v $(STAMPS)/floorplan.md5 $(MACRO_VIEWS)
	$(call run,2_floorplan,NETLIST=$< DATABASE=$@ $(OPENROAD) flow/floorplan_$(LEVEL).tcl)

# Scan flops
scan: $(OUT)/3_scan.odb
$(STAMPS)/scan.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/scan.tcl $(SDC),$(LAYOUT_SETTINGS))
$(OUT)/3_scan.odb: $(OUT)/2_floorplan.odb $(STAMPS)/scan.md5
	$(call run,3_scan,INPUT=$< DATABASE=$@ $(OPENROAD) flow/scan.tcl)

# Power grid
pdn: $(OUT)/4_pdn.odb
$(STAMPS)/pdn.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/pdn_$(LEVEL).tcl $(SDC),$(LAYOUT_SETTINGS))
$(OUT)/4_pdn.odb: $(OUT)/3_scan.odb $(STAMPS)/pdn.md5
	$(call run,4_pdn,INPUT=$< DATABASE=$@ $(OPENROAD) flow/pdn_$(LEVEL).tcl)

# Placement
# global-place stops after timing-driven global placement and scan stitching,
# which is as far as CI takes the top.
place: $(OUT)/5_place.odb
global-place: $(OUT)/5_global_place.odb
$(STAMPS)/place.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/place.tcl flow/stitch.tcl $(SDC),$(LAYOUT_SETTINGS))
$(OUT)/5_global_place.odb: $(OUT)/4_pdn.odb $(STAMPS)/place.md5
	$(call run,5_global_place,INPUT=$< DATABASE=$@ PLACE_STEP=global $(OPENROAD) flow/place.tcl)
$(OUT)/5_place.odb: $(OUT)/5_global_place.odb $(STAMPS)/place.md5
	$(call run,5_place,INPUT=$< DATABASE=$@ PLACE_STEP=detail $(OPENROAD) flow/place.tcl)

# Abstract
# Each timing view is written in a session of its own, since with several
# corners loaded every view gets the slow corner's clock-to-output.
abstract: $(OUT)/$(TOP).lef $(foreach corner,SS TT FF,$(OUT)/$(TOP)_$(corner).lib)
$(STAMPS)/abstract.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/abstract.tcl $(SDC),$(LAYOUT_SETTINGS))
$(OUT)/$(TOP).lef: $(OUT)/5_place.odb $(STAMPS)/abstract.md5
	$(call run,6_abstract_lef,INPUT=$< VIEW=$@ $(OPENROAD) flow/abstract.tcl)
$(OUT)/$(TOP)_%.lib: $(OUT)/5_place.odb $(STAMPS)/abstract.md5
	$(call run,6_abstract_$*,INPUT=$< VIEW=$@ CORNER=$* $(OPENROAD) flow/abstract.tcl)

# Layout picture
# The window is drawn off screen, so no display is needed.
picture: $(REPORTS)/5_place.png
$(STAMPS)/picture.md5: FORCE
	$(call stamp,flow/picture.tcl,PICTURE_UNITS)
$(REPORTS)/5_place.png: $(OUT)/5_place.odb $(STAMPS)/picture.md5
	$(call run,5_picture,INPUT=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash flow/picture.tcl)

endif
