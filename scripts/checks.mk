# Own checks and CI

CHECKS = build/checks
SIGNOFF_CI = build/ci
SIGNOFF_CORES ?= 8

# Databases that CI holds to the targets
FLOORPLAN_shard = build/shard/2_floorplan.odb
FLOORPLAN_dragontail = build/dragontail/2_floorplan.odb
PLACED_shard = build/shard/5_place.odb
PLACED_dragontail = build/dragontail/5_global_place.odb

# The top is only placed globally in CI, so its keep-outs wait for a legal placement.
LEGAL_shard = 1
LEGAL_dragontail = 0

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

# Constraints and taps on the placed database
check-early-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_CORES) --early $(PLACED_$*) --out $(SIGNOFF_CI)/early-$*

# Floorplan and scan targets
floorplan_check = CHECK_LEVEL=$(1) CHECK_FLOORPLAN=$(FLOORPLAN_$(1)) CHECK_PLACED=$(PLACED_$(1)) \
  CHECK_SETTINGS=flow/$(1).mk CHECK_LEGAL=$(LEGAL_$(1)) $(2) openroad -no_init -no_splash -exit scripts/floorplan_check.tcl

check-floorplan-%:
	$(call floorplan_check,$*)

# The floorplan check must reject a pin side that the shard does not have.
check-floorplan-rejects:
	@mkdir -p $(CHECKS)
	@echo "check: floorplan check against tests/cases/floorplan_wrong_side.tcl"
	@if $(call floorplan_check,shard,FLOORPLAN_TARGETS=tests/cases/floorplan_wrong_side.tcl) > $(CHECKS)/floorplan_wrong_side.log 2>&1; then \
	  echo "check: the floorplan check passed a wrong pin side"; exit 1; fi
	@grep '^FAIL  pin_sides' $(CHECKS)/floorplan_wrong_side.log || { \
	  echo "check: the floorplan check failed, but not on the pin side"; tail -n 5 $(CHECKS)/floorplan_wrong_side.log; exit 1; }
	@echo "check: the floorplan check rejects the wrong pin side"
