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
STAGES = synth floorplan scan pdn place cts route eco ties final abstract picture

.PHONY: all ci-flow clean-flow FORCE
FORCE:

ifeq ($(LEVEL),)

# Levels
# Each level runs in its own make with its settings from flow/LEVEL.mk. The
# top's floorplan calls the shard's abstract target itself.
.DEFAULT_GOAL := all
all: final-shard abstract-shard picture-shard final-dragontail picture-dragontail

STAGE_TARGETS = $(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(stage)-$(level)))
.PHONY: $(STAGE_TARGETS)
$(STAGE_TARGETS):
	@$(MAKE) --no-print-directory LEVEL=$(lastword $(subst -, ,$@)) $(firstword $(subst -, ,$@))

# CI flow
# The shard stops after global placement, and the top after its power grid.
# The shard's abstract and timing views are written from its global placement,
# where the clock is not buffered yet, so their delays are no guide to the
# routed shard. The top's floorplan and early check use only their pins and
# arcs. The abstract rule knows no such stage, so its database is given here.
CI_ABSTRACT = ABSTRACT_FROM=global_place ABSTRACT_DB=$(BUILD)/shard/5_global_place.odb ABSTRACT_SPEF=
ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory LEVEL=shard global-place abstract $(CI_ABSTRACT); \
	$(MAKE) --no-print-directory LEVEL=dragontail pdn $(CI_ABSTRACT); \
	echo "flow: ci-flow took $$(( $$(date +%s) - start )) s"

# Protocol models, outside CI
.PHONY: model
model:
	bash models/run.sh

clean-flow:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Hand-off views
# Both levels to GDS, then each level's GDS, abstract LEF, timing view per
# corner, netlist, extracted parasitics per corner, the function constraints
# as the flow wrote them with every value resolved (LEVEL.sdc) and the source
# constraints of both modes, collected under $(BUILD)/views/LEVEL.
VIEWS = $(BUILD)/views
.PHONY: views
views:
	@$(MAKE) --no-print-directory LEVEL=shard final abstract
	@$(MAKE) --no-print-directory LEVEL=dragontail final abstract
	@set -e; for level in $(LEVELS); do \
	  out=$(BUILD)/$$level; dest=$(VIEWS)/$$level; \
	  rm -rf $$dest; mkdir -p $$dest; \
	  cp $$out/final.gds $$dest/$$level.gds; \
	  cp $$out/$$level.lef $$dest/$$level.lef; \
	  cp $$out/final.v $$dest/$$level.v; \
	  cp $$out/final.sdc $$dest/$$level.sdc; \
	  for corner in SS TT FF; do \
	    cp $$out/$${level}_$$corner.lib $$dest/$${level}_$$corner.lib; \
	    cp $$out/$${level}_$${corner}_min.lib $$dest/$${level}_$${corner}_min.lib; \
	    cp $$out/final_$$corner.spef $$dest/$${level}_$$corner.spef; \
	  done; \
	  for mode in func shift; do cp constraints/$${level}_$$mode.sdc $$dest/$${level}_$$mode.sdc; done; \
	  echo "flow: views of $$level in $$dest: $$(ls $$dest | tr '\n' ' ')"; \
	done

-include scripts/checks.mk
-include scripts/signoff_scripts.mk
-include scripts/tests.mk
-include scripts/review_tests.mk
-include scripts/formal.mk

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
  TRACKS_TCL RC_TCL WIRE_RC_SCALE DONT_USE BUFFER_CELL \
  SITE TAP_CELL TAP_DISTANCE DIE_WIDTH DIE_HEIGHT CORE_MARGIN CORE_MARGIN_BOTTOM MACRO_HALO PIN_LAYERS \
  BLOCK CHANNEL CHANNEL_WINDOW SPINE_HEIGHT EDGE_MARGIN \
  SUPPLY_PIN_LAYER MAX_ROUTING_LAYER \
  PLACE_DENSITY CLOCK_WIRE_LAYER SCAN_CHAINS TEST_PORTS WAIVED_ENDPOINTS DETAIL_PLACEMENT_RANGE SLEW_MARGIN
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
.PHONY: $(STAGES) global-place global-route eco-round shift-repair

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
	@env $(addprefix -u ,$(FLOW_SETTINGS) $(SCAN_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(FINAL_SETTINGS) $(TIE_SETTINGS)) $(MAKE) --no-print-directory LEVEL=$(BLOCK) abstract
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
SCAN_SETTINGS = LOCKUP_CELL
export $(SCAN_SETTINGS)
place: $(OUT)/5_place.odb
global-place: $(OUT)/5_global_place.odb
$(STAMPS)/place.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/place.tcl flow/stitch.tcl $(SDC),$(LAYOUT_SETTINGS) $(SCAN_SETTINGS))
$(OUT)/5_global_place.odb: $(OUT)/4_pdn.odb $(STAMPS)/place.md5
	$(call run,5_global_place,INPUT=$< DATABASE=$@ PLACE_STEP=global $(OPENROAD) flow/place.tcl)
$(OUT)/5_place.odb: $(OUT)/5_global_place.odb $(STAMPS)/place.md5
	$(call run,5_place,INPUT=$< DATABASE=$@ PLACE_STEP=detail $(OPENROAD) flow/place.tcl)

# Clock tree
# flow/clock_tree_LEVEL.tcl builds the level's tree, and flow/cts.tcl repairs
# setup and hold at the slow and fast corners around it. A level with more
# than one clock then repairs the paths between them with one corner loaded
# in each session (CROSSING_REPAIR), since two corners together mix a
# generated clock's latency.
CTS_SETTINGS = CLOCK_BUFFERS CLOCK_ROOT_BUFFER CLOCK_VT CLOCK_SINK_CLUSTER CLOCK_BUFFER_DISTANCE CLOCK_SINK_SLEW \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF \
  MACRO_MIN_LIBS_SS MACRO_MIN_LIBS_TT MACRO_MIN_LIBS_FF CROSSING_REPAIR OUTPUT_HOLD_MARGIN
export $(CTS_SETTINGS)
cts: $(OUT)/6_cts.odb
$(STAMPS)/cts.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/timing.tcl flow/cts.tcl flow/crossing.tcl flow/clock_split.tcl flow/clock_tree_$(LEVEL).tcl $(SDC),$(LAYOUT_SETTINGS) $(CTS_SETTINGS))
$(OUT)/6_cts.odb: $(OUT)/5_place.odb $(STAMPS)/cts.md5
	$(call run,6_cts,INPUT=$< DATABASE=$@.new $(OPENROAD) flow/cts.tcl)
ifeq ($(CROSSING_REPAIR),1)
	$(call run,6_cts_crossing_SS,INPUT=$@.new DATABASE=$@.new CORNER=SS CROSSING_STAGE=6_cts $(OPENROAD) flow/crossing.tcl)
	$(call run,6_cts_crossing_FF,INPUT=$@.new DATABASE=$@.new CORNER=FF CROSSING_STAGE=6_cts $(OPENROAD) flow/crossing.tcl)
endif
	@mv -f $@.new $@

# Routing
# global-route stops after global routing, where congestion and timing are
# judged before the detailed router starts.
ROUTE_SETTINGS = CLOCK_ROUTING_LAYERS CLOCK_NDR_WIDTH CLOCK_NDR_SPACING CLOCK_NDR_NETS ROUTE_LAYER_ADJUSTMENT \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT ROUTE_HOLD_REPAIR
export $(ROUTE_SETTINGS)
route: $(OUT)/7_route.odb
global-route: $(OUT)/7_global_route.odb
$(STAMPS)/route.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/timing.tcl flow/route.tcl $(SDC),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $(CTS_SETTINGS))
$(OUT)/7_global_route.odb: $(OUT)/6_cts.odb $(STAMPS)/route.md5
	$(call run,7_global_route,INPUT=$< DATABASE=$@ ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
$(OUT)/7_route.odb: $(OUT)/7_global_route.odb $(STAMPS)/route.md5
	$(call run,7_route,INPUT=$< DATABASE=$@ ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

# Routed repair
# flow/eco.tcl extracts the routed layout in one session and repairs the last
# hold, slew and capacitance misses in a second, rerouting only the nets that
# changed. When nothing misses it writes the routed database unchanged.
# Each round after the first extracts the last round's database again; a
# round that finds nothing to repair ends the rounds (flow/eco.tcl).
ECO_SETTINGS = RCX_RULES ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_LIMIT ECO_SLEW_MARGIN ECO_CLOCK_SLEW ECO_PADDING \
  ECO_ROUNDS ECO_NEXT_HOLD_MARGIN ECO_NEXT_SETUP_MARGIN
export $(ECO_SETTINGS)
eco: $(OUT)/7_eco.odb
$(STAMPS)/eco.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/timing.tcl flow/clock_split.tcl flow/clock_gate_view.tcl flow/eco.tcl flow/eco_route.tcl $(SDC),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS))
ifneq ($(filter-out 1 2 3 4,$(ECO_ROUNDS)),)
$(error ECO_ROUNDS is $(ECO_ROUNDS); the routed repair takes 1 to 4 rounds)
endif
# A later round that stops with an error leaves the last round's database,
# which it writes only at its end.
define eco_round
@if [ $(1) -le $(ECO_ROUNDS) ] && [ ! -f $@.done ]; then \
  echo "flow: $(LEVEL) routed repair round $(1)"; \
  if ! $(MAKE) --no-print-directory LEVEL=$(LEVEL) eco-round ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_DATABASE=$@.new ECO_DONE=$@.done; then \
    if [ $(1) -eq 1 ]; then exit 1; fi; \
    echo "flow: $(LEVEL) routed repair round $(1) stopped with an error, the database of round $$(( $(1) - 1 )) is kept"; \
    touch $@.done; \
  fi; \
fi
endef
$(OUT)/7_eco.odb: $(OUT)/7_route.odb $(STAMPS)/eco.md5
	@rm -f $@.done $@.new
	$(call eco_round,1,$<)
	$(call eco_round,2,$@.new)
	$(call eco_round,3,$@.new)
	$(call eco_round,4,$@.new)
	@mv -f $@.new $@
	@rm -f $@.done
eco-round:
	$(call run,7_eco$(filter-out 1,$(ECO_ROUND))_extract,INPUT=$(ECO_INPUT) ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call run,7_eco$(filter-out 1,$(ECO_ROUND)),INPUT=$(ECO_INPUT) DATABASE=$(ECO_DATABASE) ECO_ROUND=$(ECO_ROUND) ECO_STEP=repair $(OPENROAD) flow/eco.tcl)

# Repair in scan shift
# The rounds above time the function constraints alone, where the AXI ports
# count from axi_clk. In shift, clk reaches the AXI registers through the
# divider's open gate about 90 ps after the registers' mean arrival, from
# which the ports count, and release run rel3's sign-off found hold at
# u_axi_regs.s_axi_arready_reg 2.2 ps short at TT. A level with SHIFT_REPAIR
# set runs one more round of flow/eco.tcl on its shift constraints, to
# SHIFT_HOLD_MARGIN, since the repair loads SS and FF but not TT.
ifeq ($(SHIFT_REPAIR),1)
FINAL_INPUT = $(OUT)/7_shift.odb
else
FINAL_INPUT = $(OUT)/7_eco.odb
endif
SHIFT_SDC = constraints/$(LEVEL)_shift.sdc
shift-repair: $(OUT)/7_shift.odb
$(STAMPS)/shift.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/timing.tcl flow/clock_split.tcl flow/clock_gate_view.tcl flow/eco.tcl flow/eco_route.tcl $(SDC) $(SHIFT_SDC),$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS) SHIFT_HOLD_MARGIN)
$(OUT)/7_shift.odb: $(OUT)/7_eco.odb $(STAMPS)/shift.md5
	@rm -f $@.done $@.new
	$(call run,7_ecoshift_extract,INPUT=$< ECO_STEP=extract ECO_ROUND=shift $(OPENROAD) flow/eco.tcl)
	$(call run,7_ecoshift,INPUT=$< DATABASE=$@.new ECO_ROUND=shift ECO_STEP=repair ECO_DONE=$@.done \
	  SDC=$(SHIFT_SDC) ECO_NEXT_HOLD_MARGIN=$(SHIFT_HOLD_MARGIN) $(OPENROAD) flow/eco.tcl)
	@mv -f $@.new $@
	@rm -f $@.done

# Tie cell repair
# A level that sets TIE_DISTANCE gives every load farther than that from its
# tie cell a tie cell beside it, on the routed layout after the repair
# rounds, and routes the changed nets again (flow/tie_repair.tcl).
TIE_SETTINGS = TIE_DISTANCE
export $(TIE_SETTINGS)
ifneq ($(TIE_DISTANCE),)
TIE_INPUT := $(FINAL_INPUT)
FINAL_INPUT = $(OUT)/7_ties.odb
endif
ties: $(OUT)/7_ties.odb
$(STAMPS)/ties.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/tie_repair.tcl flow/eco_route.tcl,$(LAYOUT_SETTINGS) $(ROUTE_SETTINGS) $(ECO_SETTINGS) $(TIE_SETTINGS))
$(OUT)/7_ties.odb: $(TIE_INPUT) $(STAMPS)/ties.md5
	@test -n "$(TIE_DISTANCE)" || { echo "flow: $(LEVEL) sets no TIE_DISTANCE"; exit 1; }
	@rm -f $@.new
	$(call run,7_ties,INPUT=$< DATABASE=$@.new $(OPENROAD) flow/tie_repair.tcl)
	@mv -f $@.new $@

# Finishing
# flow/final.tcl fills the rows, extracts each corner and writes the views
# that sign-off reads. klayout then streams the GDS from the final DEF with
# the cell layouts merged in.
FINAL_SETTINGS = FILL_CELLS RCX_RULES KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY SETUP_MARGIN HOLD_MARGIN \
  MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF MACRO_MIN_LIBS_SS MACRO_MIN_LIBS_TT MACRO_MIN_LIBS_FF
export $(FINAL_SETTINGS)
FINAL_VIEWS = $(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v $(OUT)/final.sdc $(OUT)/final.lyt \
  $(foreach corner,SS TT FF,$(OUT)/final_$(corner).spef)
final: $(OUT)/final.gds
$(STAMPS)/final.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/timing.tcl flow/final.tcl $(SDC),$(LAYOUT_SETTINGS) $(FINAL_SETTINGS))
$(FINAL_VIEWS) &: $(FINAL_INPUT) $(STAMPS)/final.md5
	$(call run,8_final,INPUT=$< OUT=$(OUT) $(OPENROAD) flow/final.tcl)
$(OUT)/final.gds: $(OUT)/final.def $(OUT)/final.lyt
	$(call run,8_gds,klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(OUT)/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

# Abstract
# Each timing view is written in a session of its own, since with several
# corners loaded every view gets the slow corner's clock-to-output. The views
# come from the routed database with its extracted parasitics.
# CI writes them from the clock tree with estimated parasitics
# (ABSTRACT_FROM=cts), so that the top starts before the block is routed.
ABSTRACT_FROM ?= final
ABSTRACT_DB = $(if $(filter cts,$(ABSTRACT_FROM)),$(OUT)/6_cts.odb,$(OUT)/final.odb)
ABSTRACT_SPEF = $(if $(filter cts,$(ABSTRACT_FROM)),,$(OUT)/final_%.spef)
abstract: $(OUT)/$(TOP).lef $(foreach corner,SS TT FF,$(OUT)/$(TOP)_$(corner).lib $(OUT)/$(TOP)_$(corner)_min.lib)
$(STAMPS)/abstract.md5: FORCE
	$(call stamp,$(FLOW_TCL) flow/abstract.tcl $(SDC),$(LAYOUT_SETTINGS) ABSTRACT_FROM)
$(OUT)/$(TOP).lef: $(ABSTRACT_DB) $(STAMPS)/abstract.md5
	$(call run,9_abstract_lef,INPUT=$< VIEW=$@ $(OPENROAD) flow/abstract.tcl)
$(OUT)/$(TOP)_%.lib: $(ABSTRACT_DB) $(ABSTRACT_SPEF) $(STAMPS)/abstract.md5
	$(call run,9_abstract_$*,INPUT=$< SPEF=$(if $(ABSTRACT_SPEF),$(OUT)/final_$*.spef) VIEW=$@ CORNER=$* $(OPENROAD) flow/abstract.tcl)
$(OUT)/$(TOP)_%_min.lib: $(OUT)/$(TOP)_%.lib
	@test -f $@

# Layout pictures
# A level names the databases to draw in PICTURES. The window is drawn off
# screen, so no display is needed.
PICTURES ?= 5_place
picture: $(foreach database,$(PICTURES),$(REPORTS)/$(database).png)
$(STAMPS)/picture.md5: FORCE
	$(call stamp,flow/picture.tcl,PICTURE_UNITS)
$(REPORTS)/%.png: $(OUT)/%.odb $(STAMPS)/picture.md5
	$(call run,$*_picture,INPUT=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash flow/picture.tcl)


# Clock arrival by branch
# A report, not a check: the nominal clock arrival at every register of one
# stage database (DB) at one corner (CORNER, SS by default), grouped by
# clock gate and by driver, with the clock paths of the earliest and latest
# registers (scripts/clock_branches.tcl). SPEF gives extracted parasitics,
# such as final_SS.spef for the final database; without it the script
# estimates from the global routes or the placement.
.PHONY: clock-branches
clock-branches:
	@test -n "$(DB)" || { echo "clock-branches: give DB=database"; exit 1; }
	INPUT=$(DB) BRANCH_SPEF=$(SPEF) BRANCH_CORNER=$(or $(CORNER),SS) \
	  BRANCH_OUT=$(or $(BRANCH_OUT),$(REPORTS)/clock_branches/$(basename $(notdir $(DB)))_$(or $(CORNER),SS)) \
	  $(OPENROAD) scripts/clock_branches.tcl

# Shard output hold parts, the block alone
# A report, not a check: the shard's hold part at every tier and floor output
# of its final database at one corner (CORNER, FF by default), as flat timing
# counts it but without the top's clock path (scripts/output_hold_parts.tcl).
PARTS_GROUPS = ord_* top_* t5_* fd_*
PARTS_BUDGETS = 40 40 45 40
.PHONY: output-hold-parts
output-hold-parts:
	@test "$(LEVEL)" = shard || { echo "output-hold-parts: the shard's report, give LEVEL=shard"; exit 1; }
	INPUT=$(OUT)/final.odb PARTS_SPEF=$(OUT)/final_$(or $(CORNER),FF).spef PARTS_CORNER=$(or $(CORNER),FF) \
	  PARTS_GROUPS="$(PARTS_GROUPS)" PARTS_BUDGETS="$(PARTS_BUDGETS)" \
	  PARTS_OUT=$(REPORTS)/output_hold_parts_$(or $(CORNER),FF).csv $(OPENROAD) scripts/output_hold_parts.tcl

endif
