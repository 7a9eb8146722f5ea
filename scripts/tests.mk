# Scan flush and four-state reset tests

SCAN_TESTS = build/scantest
SCAN_CELLS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_REJECTS = cut enable
SCAN_SIMULATOR = verilator

.PHONY: check-scan-shard check-scan-dragontail check-scan-rejects check-xreset check-xreset-rejects check-xreset-gates
.PHONY: check-xreset-gates-rejects

# Scan flush through every chain of a level's final netlist
# The top links the shard's netlist under each of its eight copies.
check-scan-shard:
	@echo "check: scan flush of build/shard/final.v"
	@bash tests/scan/flush.sh shard --simulator $(SCAN_SIMULATOR) --out $(SCAN_TESTS)/shard

check-scan-dragontail:
	@echo "check: scan flush of build/dragontail/final.v with build/shard/final.v in every shard"
	@bash tests/scan/flush.sh dragontail --simulator $(SCAN_SIMULATOR) --out $(SCAN_TESTS)/dragontail

# Scan flush as steps of make signoff, logged beside its other steps
# The shard is also flushed in Icarus, whose cell models keep X and Z. The
# top's Icarus flush takes about three hours, so the top's runs only in
# Verilator, which is two-state.
.PHONY: signoff-scan-shard signoff-scan-dragontail signoff-scan-four-state-shard
signoff-scan-shard signoff-scan-dragontail: signoff-scan-%:
	$(call signoff_step,scan_flush-$*,bash tests/scan/flush.sh $* --simulator $(SCAN_SIMULATOR) --out $(SCAN_TESTS)/$*)
signoff-scan-four-state-shard:
	$(call signoff_step,scan_flush_four_state-shard,bash tests/scan/flush.sh shard --simulator iverilog --out $(SCAN_TESTS)/shard-four-state)

# The flush must reject a cut chain and a flop whose scan enable is tied low,
# both on shard chain 2, and still pass chain 3 beside them.
check-scan-rejects: $(addprefix check-scan-reject-,$(SCAN_REJECTS))
	@echo "check: the flush rejects every broken chain"

check-scan-reject-%:
	@mkdir -p $(SCAN_TESTS)/reject-$*
	@test -s build/shard/final.v || { echo "check: build/shard/final.v is missing"; exit 1; }
	@echo "check: breaking shard chain 2 by $*"
	@python3 tests/cases/scan_broken_chain.py --mode $* --netlist build/shard/final.v \
	  --models "$(SCAN_CELLS)/asap7sc7p5t_*_RVT_TT_*.v" --models $(SCAN_CELLS)/empty.v \
	  --models sim/fakeram7_64x256.sv --out $(SCAN_TESTS)/reject-$*/shard.v
	@if bash tests/scan/flush.sh shard --simulator $(SCAN_SIMULATOR) --netlist $(SCAN_TESTS)/reject-$*/shard.v \
	  --out $(SCAN_TESTS)/reject-$*/run > $(SCAN_TESTS)/reject-$*/flush.log 2>&1; then \
	  echo "check: the flush passed a chain broken by $*"; exit 1; fi
	@log=$(SCAN_TESTS)/reject-$*/flush.log; \
	grep -q '^FLUSH FAIL' $$log || { echo "check: no FLUSH FAIL in $$log"; tail -n 5 $$log; exit 1; }; \
	grep -E '^flush: chain  2 .*FAIL$$' $$log || { echo "check: chain 2 did not fail, see $$log"; exit 1; }; \
	grep -qE '^flush: chain  3 .*PASS$$' $$log || { echo "check: chain 3 beside it did not pass, see $$log"; exit 1; }; \
	if [ $* = cut ]; then \
	  grep -E '^trace: chain  2 FAIL' $$log || { echo "check: the trace missed the cut, see $$log"; exit 1; }; \
	else \
	  grep -E '^trace: chain  2 .*flops' $$log || { echo "check: the trace of chain 2 should pass, see $$log"; exit 1; }; \
	fi
	@echo "check: the flush rejects shard chain 2 broken by $*"

# Four-state reset of the RTL top, in each release order and with axi_clk stopped
# from power-up, then every power-up state of the divider in a cycle model
XRESET_RUNS = default $(addprefix tests/cases/xreset_,$(addsuffix .args,axi_first together valids_held \
  frozen_core_first frozen_axi_first frozen_together state_reopen state_stopped))
check-xreset:
	@mkdir -p $(SCAN_TESTS)
	@echo "check: four-state reset simulation of the RTL"
	@status=0; \
	bash tests/xreset/run.sh $(addprefix --plusargs ,$(XRESET_RUNS)) --out $(SCAN_TESTS)/xreset || status=1; \
	echo "check: power-up states of the divider and the slave"; \
	python3 tests/xreset/power_up.py || status=1; \
	exit $$status

# Four-state reset of the netlists, where an unknown value is not resolved as
# kindly as in RTL. Each netlist in XRESET_NETLISTS must exist.
XRESET_NETLISTS = synth final
XRESET_GATE_RUNS = default $(addprefix tests/cases/xreset_,$(addsuffix .args,frozen_core_first frozen_axi_first frozen_together))
check-xreset-gates:
	@status=0; \
	for netlist in $(XRESET_NETLISTS); do \
	  echo "check: four-state reset simulation of the $$netlist netlists in $(BUILD)"; \
	  bash tests/xreset/run.sh --gates --netlist $$netlist $(addprefix --plusargs ,$(XRESET_GATE_RUNS)) \
	    --out $(SCAN_TESTS)/xreset-gates-$$netlist || status=1; \
	done; \
	exit $$status

# The reset check must reject resets far below their minimum lengths, a
# missing core reset, a flag left out of the AXI slave's reset, the port clear
# left out, asserted late or released early, and the settle mask on the
# slave's controls to the core left out or cut to five edges. The cycle model
# must count the states that the design without the clear or without the mask
# leaves unsafe.
XRESET_REJECT = \
	if bash tests/xreset/run.sh $(2) --out $(SCAN_TESTS)/xreset-$(1) > $(SCAN_TESTS)/xreset-$(1).log 2>&1; then \
	  echo "check: the reset check passed $(1)"; exit 1; fi; \
	grep -m 3 -E '$(strip $(3))' $(SCAN_TESTS)/xreset-$(1).log || { \
	  echo "check: $(1) failed for another reason"; tail -n 5 $(SCAN_TESTS)/xreset-$(1).log; exit 1; }
check-xreset-rejects:
	@mkdir -p $(SCAN_TESTS)
	@echo "check: four-state reset against tests/cases/xreset_short_reset.args"
	@$(call XRESET_REJECT,short,--plusargs tests/cases/xreset_short_reset.args,^xreset: in_ready is x at the end of the core reset)
	@echo "check: four-state reset against tests/cases/xreset_no_core_reset.args"
	@$(call XRESET_REJECT,none,--plusargs tests/cases/xreset_no_core_reset.args,^xreset: in_ready .*unknown as late as)
	@echo "check: four-state reset against tests/cases/xreset_unreset_flag.sed on rtl/axi_regs.sv"
	@$(call XRESET_REJECT,flag,--edit tests/cases/xreset_unreset_flag.sed --file rtl/axi_regs.sv,^xreset: s_axi_wready .*unknown as late as)
	@echo "check: four-state reset against tests/cases/xreset_no_clear.sed on rtl/axi_regs.sv"
	@$(call XRESET_REJECT,no-clear,--edit tests/cases/xreset_no_clear.sed --file rtl/axi_regs.sv,\
	  ^xreset: s_axi_awready is 1 at cycle [0-9]+ in ready high. fall before an axi_clk edge. 0 cycles after)
	@echo "check: four-state reset against tests/cases/xreset_clear_late.sed on rtl/reset_sync.sv"
	@$(call XRESET_REJECT,clear-late,--edit tests/cases/xreset_clear_late.sed --file rtl/reset_sync.sv,\
	  ^xreset: s_axi_awready is 1 at cycle [0-9]+ in ready high. fall before a plain clk edge. 0 cycles after)
	@echo "check: four-state reset against tests/cases/xreset_clear_early.sed on rtl/reset_sync.sv, axi_clk stopped"
	@$(call XRESET_REJECT,clear-early,--edit tests/cases/xreset_clear_early.sed --file rtl/reset_sync.sv \
	  --plusargs tests/cases/xreset_frozen_axi_first.args,^xreset: s_axi_awready is x at cycle [0-9]+ in power-up. before axi_clk edge 3 after)
	@echo "check: four-state reset against tests/cases/xreset_no_settle.sed on rtl/dragontail.sv, axi_clk stopped"
	@$(call XRESET_REJECT,no-settle,--edit tests/cases/xreset_no_settle.sed --file rtl/dragontail.sv \
	  --plusargs tests/cases/xreset_frozen_core_first.args,^xreset: read of 0x010 returned 0x00000002 00 at cycle [0-9]+. expected 0x00000000)
	@echo "check: four-state reset against tests/cases/xreset_settle_short.sed on rtl/clock_reset.sv, axi_clk stopped"
	@$(call XRESET_REJECT,settle-short,--edit tests/cases/xreset_settle_short.sed --file rtl/clock_reset.sv \
	  --plusargs tests/cases/xreset_frozen_together.args,^xreset: read of 0x010 returned 0x0000000[1-9a-f] 00 at cycle [0-9]+. expected 0x00000000)
	@echo "check: power-up states of the design without the port clear"
	@if python3 tests/xreset/power_up.py --no-clear > $(SCAN_TESTS)/xreset-model.log 2>&1; then \
	  echo "check: the cycle model passed the design without the clear"; exit 1; fi
	@grep -E '^power_up: release order (axi|both): (4 of 8388608 states open a port|42 of 8388608 states reset the slave)' \
	  $(SCAN_TESTS)/xreset-model.log | grep -c . | grep -qx 4 || { \
	  echo "check: the cycle model did not count 4 and 42 states in both orders"; cat $(SCAN_TESTS)/xreset-model.log; exit 1; }
	@grep -E '^power_up: release order (axi|both): (4|42) of' $(SCAN_TESTS)/xreset-model.log
	@echo "check: power-up states of the design without the settle mask"
	@if python3 tests/xreset/power_up.py --no-settle > $(SCAN_TESTS)/xreset-model-settle.log 2>&1; then \
	  echo "check: the cycle model passed the design without the mask"; exit 1; fi
	@counted=$$(grep -E '^power_up: release order [a-z]+: [1-9][0-9]* of' $(SCAN_TESTS)/xreset-model-settle.log); \
	echo "$$counted"; \
	expected=$$(echo "$$counted" | grep -cE '^power_up: release order (core|both): 4 of 8388608 states let the core see'); \
	[ "$$expected" = 2 ] && [ "$$(echo "$$counted" | grep -c .)" = 2 ] || { \
	  echo "check: the cycle model did not count 4 states in the core-first and together orders alone"; \
	  cat $(SCAN_TESTS)/xreset-model-settle.log; exit 1; }
	@echo "check: the reset check rejects every bad case"

# The netlist run must reject the top synthesized without the port clear or
# without the settle mask.
check-xreset-gates-rejects:
	@mkdir -p $(SCAN_TESTS)
	@echo "check: four-state reset of the synthesized top against tests/cases/xreset_no_clear.sed on rtl/axi_regs.sv"
	@$(call XRESET_REJECT,gates-no-clear,--gates --netlist synth --edit tests/cases/xreset_no_clear.sed --file rtl/axi_regs.sv,\
	  ^xreset: s_axi_awready is 1 at cycle [0-9]+ in ready high. fall before an axi_clk edge. 0 cycles after)
	@echo "check: four-state reset of the synthesized top against tests/cases/xreset_no_settle.sed on rtl/dragontail.sv"
	@$(call XRESET_REJECT,gates-no-settle,--gates --netlist synth --edit tests/cases/xreset_no_settle.sed --file rtl/dragontail.sv \
	  --plusargs tests/cases/xreset_frozen_core_first.args,^xreset: read of 0x010 returned 0x[0-9a-fx]{8} 00 at cycle [0-9]+. expected 0x00000000)
	@echo "check: the netlist run rejects the top without the port clear or the settle mask"

# Merge output stage and error capture unit benches
MERGE_TESTS = $(BUILD)/merge_output
MERGE_SEEDS = 1 2 3
MERGE_REJECTS = fill_when_free resync_keeps_both resync_drops_port write_on_port read_slot_stuck count_kept_in_reset
UNIT_VERILATOR = verilator --binary --timing --assert -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps
READY_GATE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dragontail.json"))["files"]))')

.PHONY: check-merge-output check-merge-output-rejects check-merge-order-reject check-error-capture check-error-capture-rejects
.PHONY: check-ready-gates check-ready-gates-rejects

# Merge output stage against its port model, three seeds
check-merge-output:
	@mkdir -p $(MERGE_TESTS)
	@echo "check: building the merge output bench on rtl/merge.sv"
	@$(UNIT_VERILATOR) --top-module merge_output_tb --Mdir $(MERGE_TESTS)/merge -o merge_output_tb \
	  rtl/dragontail_pkg.sv rtl/merge.sv tests/merge_output_tb.sv > $(MERGE_TESTS)/merge_build.log 2>&1 \
	  || { echo "check: the bench build failed, see $(MERGE_TESTS)/merge_build.log"; exit 1; }
	@for seed in $(MERGE_SEEDS); do \
	  log=$(MERGE_TESTS)/merge_seed$$seed.log; \
	  echo "check: merge output bench, seed $$seed"; \
	  timeout 120 $(MERGE_TESTS)/merge/merge_output_tb +seed=$$seed > $$log 2>&1 \
	    || { echo "check: the bench stopped, see $$log"; grep -m 5 -i 'error' $$log; exit 1; }; \
	  grep -q '^BENCH PASS' $$log || { echo "check: no BENCH PASS in $$log"; grep -m 5 'error' $$log; exit 1; }; \
	  grep -h 'stall at the first record: the stage\|age of the second entry: the stage\|long age jump: the stage\|resync: two held\|^BENCH PASS' $$log; \
	done
	@echo "check: the merge output stage passes on every seed"

# The bench must reject each broken copy of the merge, either by its port
# model or by an assertion in the merge.
check-merge-output-rejects: $(addprefix check-merge-output-reject-,$(MERGE_REJECTS)) check-merge-order-reject
	@echo "check: the merge output bench rejects every broken merge"

# The merge's order assertion, which measures tags behind the newest tag,
# must be the first to fire on a merge that orders its fronts as plain
# unsigned tags and so sends records out of order across the tag's wrap.
check-merge-order-reject:
	@mkdir -p $(MERGE_TESTS)/reject-order
	@sed -f tests/cases/merge_output_order_unsigned.sed rtl/merge.sv > $(MERGE_TESTS)/reject-order/merge.sv
	@if cmp -s rtl/merge.sv $(MERGE_TESTS)/reject-order/merge.sv; then \
	  echo "check: tests/cases/merge_output_order_unsigned.sed changed nothing in rtl/merge.sv"; exit 1; fi
	@echo "check: merge output bench on a merge that orders by unsigned tags"
	@$(UNIT_VERILATOR) --top-module merge_output_tb --Mdir $(MERGE_TESTS)/reject-order/obj -o merge_output_tb \
	  rtl/dragontail_pkg.sv $(MERGE_TESTS)/reject-order/merge.sv tests/merge_output_tb.sv \
	  > $(MERGE_TESTS)/reject-order/build.log 2>&1 \
	  || { echo "check: the build failed, see $(MERGE_TESTS)/reject-order/build.log"; exit 1; }
	@log=$(MERGE_TESTS)/reject-order/run.log; \
	timeout 120 $(MERGE_TESTS)/reject-order/obj/merge_output_tb +seed=1 > $$log 2>&1 || true; \
	if grep -q '^BENCH PASS' $$log; then echo "check: the bench passed a merge that orders by unsigned tags"; exit 1; fi; \
	first=$$(grep -m 1 'error: \|Assertion failed' $$log); echo "$$first"; \
	echo "$$first" | grep -q 'Assertion failed in merge_output_tb.dut.feed_order' \
	  || { echo "check: the order assertion was not the first to fire, see $$log"; exit 1; }
	@echo "check: the merge's order assertion rejects the merge that orders by unsigned tags"

check-merge-output-reject-%:
	@mkdir -p $(MERGE_TESTS)/reject-$*
	@sed -f tests/cases/merge_output_$*.sed rtl/merge.sv > $(MERGE_TESTS)/reject-$*/merge.sv
	@if cmp -s rtl/merge.sv $(MERGE_TESTS)/reject-$*/merge.sv; then \
	  echo "check: tests/cases/merge_output_$*.sed changed nothing in rtl/merge.sv"; exit 1; fi
	@echo "check: merge output bench on a merge broken by $*"
	@$(UNIT_VERILATOR) --top-module merge_output_tb --Mdir $(MERGE_TESTS)/reject-$*/obj -o merge_output_tb \
	  rtl/dragontail_pkg.sv $(MERGE_TESTS)/reject-$*/merge.sv tests/merge_output_tb.sv \
	  > $(MERGE_TESTS)/reject-$*/build.log 2>&1 \
	  || { echo "check: the build failed, see $(MERGE_TESTS)/reject-$*/build.log"; exit 1; }
	@log=$(MERGE_TESTS)/reject-$*/run.log; \
	timeout 120 $(MERGE_TESTS)/reject-$*/obj/merge_output_tb +seed=1 > $$log 2>&1 || true; \
	if grep -q '^BENCH PASS' $$log; then echo "check: the bench passed a merge broken by $*"; exit 1; fi; \
	grep -m 1 '^\[.*error: \|Assertion failed' $$log || { echo "check: $* failed for another reason"; tail -n 5 $$log; exit 1; }
	@echo "check: the bench rejects the merge broken by $*"

# Error capture against the interface's ERROR_INFO and ERROR_CLEAR rules
check-error-capture:
	@mkdir -p $(MERGE_TESTS)
	@echo "check: building the error capture bench on rtl/counters.sv"
	@$(UNIT_VERILATOR) --top-module error_capture_tb --Mdir $(MERGE_TESTS)/capture -o error_capture_tb \
	  rtl/counters.sv tests/error_capture_tb.sv > $(MERGE_TESTS)/capture_build.log 2>&1 \
	  || { echo "check: the bench build failed, see $(MERGE_TESTS)/capture_build.log"; exit 1; }
	@log=$(MERGE_TESTS)/capture.log; \
	timeout 60 $(MERGE_TESTS)/capture/error_capture_tb > $$log 2>&1 || { echo "check: the bench stopped, see $$log"; exit 1; }; \
	grep 'case fail\|^BENCH' $$log; \
	grep -q '^BENCH PASS' $$log || { echo "check: no BENCH PASS in $$log"; exit 1; }
	@echo "check: the error capture passes"

# A capture that takes every rejection must show the second of two rejections
# on consecutive edges.
check-error-capture-rejects:
	@mkdir -p $(MERGE_TESTS)/reject-capture
	@sed -f tests/cases/error_capture_every_rejection.sed rtl/counters.sv > $(MERGE_TESTS)/reject-capture/counters.sv
	@if cmp -s rtl/counters.sv $(MERGE_TESTS)/reject-capture/counters.sv; then \
	  echo "check: tests/cases/error_capture_every_rejection.sed changed nothing in rtl/counters.sv"; exit 1; fi
	@echo "check: error capture bench on a capture that takes every rejection"
	@$(UNIT_VERILATOR) --top-module error_capture_tb --Mdir $(MERGE_TESTS)/reject-capture/obj -o error_capture_tb \
	  $(MERGE_TESTS)/reject-capture/counters.sv tests/error_capture_tb.sv > $(MERGE_TESTS)/reject-capture/build.log 2>&1 \
	  || { echo "check: the build failed, see $(MERGE_TESTS)/reject-capture/build.log"; exit 1; }
	@log=$(MERGE_TESTS)/reject-capture/run.log; \
	timeout 60 $(MERGE_TESTS)/reject-capture/obj/error_capture_tb > $$log 2>&1 || true; \
	if grep -q '^BENCH PASS' $$log; then echo "check: the bench passed a capture of every rejection"; exit 1; fi; \
	grep -m 1 'two rejections on consecutive edges: ERROR_INFO [0-9a-f]* ERROR_SEQ 12,' $$log \
	  || { echo "check: the second rejection was not seen, see $$log"; exit 1; }
	@echo "check: the bench rejects a capture of every rejection"

# No feed ready reaches a clock gate's enable through logic alone. Nets are
# split to bits first, since a bus would carry one bit's cone to all of it.
check-ready-gates:
	@mkdir -p $(MERGE_TESTS)
	@$(MAKE) --no-print-directory ready-gates READY_GATE_OUT=$(MERGE_TESTS)/ready_gates READY_GATE_MERGE=rtl/merge.sv
	@test ! -s $(MERGE_TESTS)/ready_gates/paths.txt || { \
	  echo "check: a feed ready reaches these gate enables:"; cat $(MERGE_TESTS)/ready_gates/paths.txt; exit 1; }
	@echo "check: no feed ready reaches a clock gate's enable"

check-ready-gates-rejects:
	@mkdir -p $(MERGE_TESTS)/reject-ready
	@sed -f tests/cases/merge_output_ready_to_gate.sed rtl/merge.sv > $(MERGE_TESTS)/reject-ready/merge.sv
	@if cmp -s rtl/merge.sv $(MERGE_TESTS)/reject-ready/merge.sv; then \
	  echo "check: tests/cases/merge_output_ready_to_gate.sed changed nothing in rtl/merge.sv"; exit 1; fi
	@$(MAKE) --no-print-directory ready-gates READY_GATE_OUT=$(MERGE_TESTS)/reject-ready READY_GATE_MERGE=$(MERGE_TESTS)/reject-ready/merge.sv
	@test -s $(MERGE_TESTS)/reject-ready/paths.txt \
	  || { echo "check: the ready reached no gate in a merge whose output gates take it"; exit 1; }
	@echo "check: the search finds $$(wc -l < $(MERGE_TESTS)/reject-ready/paths.txt) gate enables behind a ready"

.PHONY: ready-gates
ready-gates:
	@mkdir -p $(READY_GATE_OUT)
	@echo "check: searching the cones of top_ready, t5_ready and fd_ready with $(READY_GATE_MERGE)"
	@rm -f $(READY_GATE_OUT)/gates.txt $(READY_GATE_OUT)/cone.txt $(READY_GATE_OUT)/paths.txt
	@yosys -p "read_slang $(subst rtl/merge.sv,$(READY_GATE_MERGE),$(READY_GATE_FILES)) sim/fakeram7_64x256.sv \
	  tests/power/ICGx1_ASAP7_75t_R.sv; hierarchy -top dragontail; proc; flatten; opt_clean; splitnets; \
	  tee -o $(READY_GATE_OUT)/gates.txt select -count w:*u_icg.ENA; \
	  tee -o $(READY_GATE_OUT)/cone.txt select -count i:top_ready i:t5_ready i:fd_ready %u %u %coe*; \
	  tee -o $(READY_GATE_OUT)/paths.txt select -list i:top_ready i:t5_ready i:fd_ready %u %u %coe* w:*u_icg.ENA %i" \
	  > $(READY_GATE_OUT)/yosys.log 2>&1 || { echo "check: yosys failed, see $(READY_GATE_OUT)/yosys.log"; exit 1; }
	@gates=$$(sed -n 's/^\([0-9]*\) objects\.$$/\1/p' $(READY_GATE_OUT)/gates.txt); \
	cone=$$(sed -n 's/^\([0-9]*\) objects\.$$/\1/p' $(READY_GATE_OUT)/cone.txt); \
	test -f $(READY_GATE_OUT)/paths.txt && [ "$${gates:-0}" -gt 0 ] && [ "$${cone:-0}" -gt 0 ] \
	  || { echo "check: the search did not run, see $(READY_GATE_OUT)/yosys.log"; exit 1; }; \
	echo "check: $$gates gate enables, $$cone objects in the ready cones, $$(wc -l < $(READY_GATE_OUT)/paths.txt) enables reached"
