# Merge arrival register bench

MERGE_ARRIVAL_SEEDS = 1 2 3

.PHONY: check-merge-arrival

# Merge with its arrival registers against a shard model at the least record delay, three seeds
check-merge-arrival:
	@mkdir -p $(MERGE_TESTS)
	@echo "check: building the merge arrival bench on rtl/merge.sv"
	@$(UNIT_VERILATOR) --top-module merge_arrival_tb --Mdir $(MERGE_TESTS)/arrival -o merge_arrival_tb \
	  rtl/dragontail_pkg.sv rtl/merge.sv tests/merge_arrival_tb.sv > $(MERGE_TESTS)/arrival_build.log 2>&1 \
	  || { echo "check: the bench build failed, see $(MERGE_TESTS)/arrival_build.log"; exit 1; }
	@for seed in $(MERGE_ARRIVAL_SEEDS); do \
	  log=$(MERGE_TESTS)/arrival_seed$$seed.log; \
	  echo "check: merge arrival bench, seed $$seed"; \
	  timeout 120 $(MERGE_TESTS)/arrival/merge_arrival_tb +seed=$$seed > $$log 2>&1 \
	    || { echo "check: the bench stopped, see $$log"; grep -m 5 -i 'error' $$log; exit 1; }; \
	  grep -h 'transfers in\|run on one shard:\|depth, \|age: [0-9]\|reset: [0-9]\|gate closed\|error\|^BENCH' $$log; \
	  grep -q '^BENCH PASS' $$log || { echo "check: no BENCH PASS in $$log"; exit 1; }; \
	done
	@echo "check: the merge arrival registers pass on every seed"

# The bench must reject each broken copy of the merge, by its model or by an assertion in the merge
MERGE_ARRIVAL_REJECTS = no_floor_front three_places gate_without_ready

.PHONY: check-merge-arrival-rejects
check-merge-arrival-rejects: $(addprefix check-merge-arrival-reject-,$(MERGE_ARRIVAL_REJECTS))
	@echo "check: the merge arrival bench rejects every broken merge"

check-merge-arrival-reject-%:
	@mkdir -p $(MERGE_TESTS)/arrival-reject-$*
	@sed -f tests/cases/merge_arrival_$*.sed rtl/merge.sv > $(MERGE_TESTS)/arrival-reject-$*/merge.sv
	@if cmp -s rtl/merge.sv $(MERGE_TESTS)/arrival-reject-$*/merge.sv; then \
	  echo "check: tests/cases/merge_arrival_$*.sed changed nothing in rtl/merge.sv"; exit 1; fi
	@echo "check: merge arrival bench on a merge broken by $*"
	@$(UNIT_VERILATOR) --top-module merge_arrival_tb --Mdir $(MERGE_TESTS)/arrival-reject-$*/obj -o merge_arrival_tb \
	  rtl/dragontail_pkg.sv $(MERGE_TESTS)/arrival-reject-$*/merge.sv tests/merge_arrival_tb.sv \
	  > $(MERGE_TESTS)/arrival-reject-$*/build.log 2>&1 \
	  || { echo "check: the build failed, see $(MERGE_TESTS)/arrival-reject-$*/build.log"; exit 1; }
	@log=$(MERGE_TESTS)/arrival-reject-$*/run.log; \
	timeout 120 $(MERGE_TESTS)/arrival-reject-$*/obj/merge_arrival_tb +seed=1 > $$log 2>&1 || true; \
	if grep -q '^BENCH PASS' $$log; then echo "check: the bench passed a merge broken by $*"; exit 1; fi; \
	grep -m 2 -i 'error' $$log
	@echo "check: the bench rejects the merge broken by $*"

# Shard root gate bench

SHARD_GATE_TESTS = $(BUILD)/shard_gate
SHARD_GATE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/shard.json"))["files"]))')
SHARD_GATE_MODELS = sim/fakeram7_64x256.sv tests/power/ICGx1_ASAP7_75t_R.sv

.PHONY: check-shard-gate check-shard-gate-rejects

# One shard's root gate: open through reset, at every transfer and resync pulse and while work is held, and
# closed from the first edge at which the ports show the shard idle
check-shard-gate:
	@mkdir -p $(SHARD_GATE_TESTS)
	@echo "check: building the shard gate bench on the shard's RTL"
	@$(UNIT_VERILATOR) --top-module shard_gate_tb --Mdir $(SHARD_GATE_TESTS)/gate -o shard_gate_tb \
	  $(SHARD_GATE_MODELS) $(SHARD_GATE_FILES) tests/shard_gate_tb.sv > $(SHARD_GATE_TESTS)/build.log 2>&1 \
	  || { echo "check: the bench build failed, see $(SHARD_GATE_TESTS)/build.log"; exit 1; }
	@log=$(SHARD_GATE_TESTS)/run.log; \
	timeout 60 $(SHARD_GATE_TESTS)/gate/shard_gate_tb > $$log 2>&1 || { echo "check: the bench stopped, see $$log"; exit 1; }; \
	grep -h 'root gate\|error\|^BENCH' $$log; \
	grep -q '^BENCH PASS' $$log || { echo "check: no BENCH PASS in $$log"; exit 1; }
	@echo "check: the shard's root gate passes"

# The bench must reject a shard whose gate never closes, as the sign-off's survivors at clock_gate.sv line 10
# and enable_join.sv line 20 leave it, and one whose gate misses a transfer or the reset.
SHARD_GATE_REJECTS = test_enable_high late_high without_delta without_reset
SHARD_GATE_FILE_test_enable_high = shard
SHARD_GATE_FILE_late_high = enable_join
SHARD_GATE_FILE_without_delta = shard
SHARD_GATE_FILE_without_reset = shard

check-shard-gate-rejects: $(addprefix check-shard-gate-reject-,$(SHARD_GATE_REJECTS))
	@echo "check: the shard gate bench rejects every broken gate enable"

check-shard-gate-reject-%:
	@mkdir -p $(SHARD_GATE_TESTS)/reject-$*
	@sed -f tests/cases/shard_gate_$*.sed rtl/$(SHARD_GATE_FILE_$*).sv > $(SHARD_GATE_TESTS)/reject-$*/$(SHARD_GATE_FILE_$*).sv
	@if cmp -s rtl/$(SHARD_GATE_FILE_$*).sv $(SHARD_GATE_TESTS)/reject-$*/$(SHARD_GATE_FILE_$*).sv; then \
	  echo "check: tests/cases/shard_gate_$*.sed changed nothing in rtl/$(SHARD_GATE_FILE_$*).sv"; exit 1; fi
	@echo "check: shard gate bench on a shard broken by $*"
	@$(UNIT_VERILATOR) --top-module shard_gate_tb --Mdir $(SHARD_GATE_TESTS)/reject-$*/obj -o shard_gate_tb $(SHARD_GATE_MODELS) \
	  $(subst rtl/$(SHARD_GATE_FILE_$*).sv,$(SHARD_GATE_TESTS)/reject-$*/$(SHARD_GATE_FILE_$*).sv,$(SHARD_GATE_FILES)) \
	  tests/shard_gate_tb.sv > $(SHARD_GATE_TESTS)/reject-$*/build.log 2>&1 \
	  || { echo "check: the build failed, see $(SHARD_GATE_TESTS)/reject-$*/build.log"; exit 1; }
	@log=$(SHARD_GATE_TESTS)/reject-$*/run.log; \
	timeout 60 $(SHARD_GATE_TESTS)/reject-$*/obj/shard_gate_tb > $$log 2>&1 || true; \
	if grep -q '^BENCH PASS' $$log; then echo "check: the bench passed a shard broken by $*"; exit 1; fi; \
	grep -m 2 'error: .*root gate' $$log || { echo "check: $* failed for another reason"; tail -n 5 $$log; exit 1; }
	@echo "check: the bench rejects the shard broken by $*"
