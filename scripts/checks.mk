# Own checks and CI

CHECKS = build/checks
SIGNOFF_CI = build/ci
SIGNOFF_CORES ?= $(shell nproc)

# Databases that CI holds to the targets
# CI places only the shard, and only globally, so neither level has a legal
# placement to hold to its keep-outs. The top stops at its power grid, before
# its chains are stitched.
FLOORPLAN_shard = build/shard/2_floorplan.odb
FLOORPLAN_dragontail = build/dragontail/2_floorplan.odb
PLACED_shard = build/shard/5_global_place.odb
PLACED_dragontail = build/dragontail/4_pdn.odb
LEGAL_shard = 0
LEGAL_dragontail = 0
STITCHED_shard = 1
STITCHED_dragontail = 0

# Inputs of the early checks
# The top's netlist comes from synthesis. Its check judges the paths through
# the shard only with the shard's views, so they must be there.
EARLY_shard = build/shard/5_global_place.odb
EARLY_dragontail = build/dragontail/1_synth.v
EARLY_VIEWS_shard =
EARLY_VIEWS_dragontail = build/shard/shard.lef $(foreach corner,SS TT FF,build/shard/shard_$(corner).lib)

# The pattern targets stay out of .PHONY, which would skip their rules.
.PHONY: ci check-floorplan-rejects

# CI
# Every step runs even when an earlier one fails, and the last line counts them.
ci:
	@bash scripts/ci.sh

# Sources, bench and lock
check-signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_CI)/signoff-$*

# Coverage and mutants over every module, through the top's bench
check-mutants-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out $(SIGNOFF_CI)/mutants-$*

# Constraints, and taps where there is a placement
check-early-%:
	@for view in $(EARLY_VIEWS_$*); do \
	  test -s $$view || { echo "check: $$view is missing, so the early check of $* would skip the shard's paths"; exit 1; }; \
	done
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(EARLY_$*) --out $(SIGNOFF_CI)/early-$*

# Floorplan and scan targets
floorplan_check = CHECK_LEVEL=$(1) CHECK_FLOORPLAN=$(FLOORPLAN_$(1)) CHECK_PLACED=$(PLACED_$(1)) \
  CHECK_SETTINGS=flow/$(1).mk CHECK_LEGAL=$(LEGAL_$(1)) CHECK_STITCHED=$(STITCHED_$(1)) $(2) \
  openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

check-floorplan-%:
	$(call floorplan_check,$*)

# The floorplan check must reject a pin side that the shard does not have,
# and chains that are not stitched where they should be.
check-floorplan-rejects:
	@mkdir -p $(CHECKS)
	@echo "check: floorplan check against tests/cases/floorplan_wrong_side.tcl"
	@if $(call floorplan_check,shard,FLOORPLAN_TARGETS=tests/cases/floorplan_wrong_side.tcl) > $(CHECKS)/floorplan_wrong_side.log 2>&1; then \
	  echo "check: the floorplan check passed a wrong pin side"; exit 1; fi
	@grep '^FAIL  pin_sides' $(CHECKS)/floorplan_wrong_side.log || { \
	  echo "check: the floorplan check failed, but not on the pin side"; tail -n 5 $(CHECKS)/floorplan_wrong_side.log; exit 1; }
	@echo "check: the floorplan check rejects the wrong pin side"
	@echo "check: floorplan check of the shard's chains on its unstitched power grid database"
	@if $(call floorplan_check,shard,CHECK_PLACED=build/shard/4_pdn.odb) > $(CHECKS)/floorplan_unstitched.log 2>&1; then \
	  echo "check: the floorplan check passed unstitched chains"; exit 1; fi
	@grep '^FAIL  chains' $(CHECKS)/floorplan_unstitched.log || { \
	  echo "check: the floorplan check failed, but not on the chains"; tail -n 5 $(CHECKS)/floorplan_unstitched.log; exit 1; }
	@echo "check: the floorplan check rejects unstitched chains"
