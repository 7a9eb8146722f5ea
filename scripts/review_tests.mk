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
