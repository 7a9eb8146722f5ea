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

# One unit bench on the RTL: $(1) the bench's folder, $(2) its name
# (tests/$(2)_tb.sv), $(3) the models and $(4) the RTL files it builds on,
# $(5) what the RTL is, $(6) the bench's lines to show. The rule fails when
# the build fails, the bench stops or it prints no BENCH PASS.
define unit_bench
@mkdir -p $(1)
@echo "check: building the $(2) bench on $(5)"
@$(UNIT_VERILATOR) --top-module $(2)_tb --Mdir $(1)/obj -o $(2)_tb \
  $(3) $(4) tests/$(2)_tb.sv > $(1)/build.log 2>&1 \
  || { echo "check: the bench build failed, see $(1)/build.log"; exit 1; }
@log=$(1)/run.log; \
timeout 60 $(1)/obj/$(2)_tb > $$log 2>&1 || { echo "check: the bench stopped, see $$log"; exit 1; }; \
grep -h '$(6)\|error\|^BENCH' $$log; \
grep -q '^BENCH PASS' $$log || { echo "check: no BENCH PASS in $$log"; exit 1; }
endef

# One broken copy of a unit bench's RTL: $(1) the bench's folder, $(2) its
# name (tests/$(2)_tb.sv), $(3) the models and $(4) the RTL files it builds
# on, $(5) the RTL file that tests/cases/$(2)_$*.sed breaks, $(6) the error
# that the bench must print, $(7) what is broken. The rule fails when the sed
# changes nothing, the build fails, the bench passes or it fails otherwise.
define unit_reject
@mkdir -p $(1)/reject-$*
@sed -f tests/cases/$(2)_$*.sed rtl/$(5).sv > $(1)/reject-$*/$(5).sv
@if cmp -s rtl/$(5).sv $(1)/reject-$*/$(5).sv; then \
  echo "check: tests/cases/$(2)_$*.sed changed nothing in rtl/$(5).sv"; exit 1; fi
@echo "check: $(2) bench on $(7) broken by $*"
@$(UNIT_VERILATOR) --top-module $(2)_tb --Mdir $(1)/reject-$*/obj -o $(2)_tb $(3) \
  $(subst rtl/$(5).sv,$(1)/reject-$*/$(5).sv,$(4)) \
  tests/$(2)_tb.sv > $(1)/reject-$*/build.log 2>&1 \
  || { echo "check: the build failed, see $(1)/reject-$*/build.log"; exit 1; }
@log=$(1)/reject-$*/run.log; \
timeout 60 $(1)/reject-$*/obj/$(2)_tb > $$log 2>&1 || true; \
if grep -q '^BENCH PASS' $$log; then echo "check: the bench passed $(7) broken by $*"; exit 1; fi; \
grep -m 2 '$(6)' $$log || { echo "check: $* failed for another reason"; tail -n 5 $$log; exit 1; }
@echo "check: the bench rejects $(7) broken by $*"
endef

# Shard root gate bench

SHARD_GATE_TESTS = $(BUILD)/shard_gate
SHARD_GATE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/shard.json"))["files"]))')
SHARD_GATE_MODELS = sim/fakeram7_64x256.sv tests/power/ICGx1_ASAP7_75t_R.sv

.PHONY: check-shard-gate check-shard-gate-rejects

# One shard's root gate: open through reset, at every transfer and resync pulse and while work is held, and
# closed from the first edge at which the ports show the shard idle
check-shard-gate:
	$(call unit_bench,$(SHARD_GATE_TESTS),shard_gate,$(SHARD_GATE_MODELS),$(SHARD_GATE_FILES),the shard's RTL,root gate)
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
	$(call unit_reject,$(SHARD_GATE_TESTS),shard_gate,$(SHARD_GATE_MODELS),$(SHARD_GATE_FILES),$(SHARD_GATE_FILE_$*),error: .*root gate,a shard)

# Scan port bench

SCAN_PORTS_TESTS = $(BUILD)/scan_ports
SCAN_PORTS_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dragontail.json"))["files"]))')
SCAN_PORTS_MODELS = sim/fakeram7_64x256.sv tests/power/ICGx1_ASAP7_75t_R.sv

.PHONY: check-scan-ports check-scan-ports-rejects

# All 40 scan outputs of the RTL top low at every edge, in function and in test mode
check-scan-ports:
	$(call unit_bench,$(SCAN_PORTS_TESTS),scan_ports,$(SCAN_PORTS_MODELS),$(SCAN_PORTS_FILES),the top's RTL,scan_ports_tb:)
	@echo "check: the top's scan outputs stay low in the RTL"

# The bench must reject a shard and a top whose RTL drives its scan outputs high.
SCAN_PORTS_REJECTS = shard_high top_high
SCAN_PORTS_FILE_shard_high = shard
SCAN_PORTS_FILE_top_high = dragontail

check-scan-ports-rejects: $(addprefix check-scan-ports-reject-,$(SCAN_PORTS_REJECTS))
	@echo "check: the scan port bench rejects every scan output driven high"

check-scan-ports-reject-%:
	$(call unit_reject,$(SCAN_PORTS_TESTS),scan_ports,$(SCAN_PORTS_MODELS),$(SCAN_PORTS_FILES),$(SCAN_PORTS_FILE_$*),error: scan_out is,RTL)
