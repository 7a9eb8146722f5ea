# Scan flush and four-state reset tests

SCAN_TESTS = build/scantest
SCAN_CELLS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
SCAN_REJECTS = cut enable

.PHONY: check-scan-shard check-scan-dragontail check-scan-rejects check-xreset check-xreset-rejects check-xreset-gates

# Scan flush through every chain of a placed level
# The top links the shard's netlist under each of its eight copies.
check-scan-shard:
	@echo "check: scan flush of build/shard/5_place.v"
	@bash tests/scan/flush.sh shard --out $(SCAN_TESTS)/shard

check-scan-dragontail:
	@echo "check: scan flush of build/dragontail/5_place.v with build/shard/5_place.v in every shard"
	@bash tests/scan/flush.sh dragontail --out $(SCAN_TESTS)/dragontail

# The flush must reject a cut chain and a flop whose scan enable is tied low,
# both on shard chain 2, and still pass chain 3 beside them.
check-scan-rejects: $(addprefix check-scan-reject-,$(SCAN_REJECTS))
	@echo "check: the flush rejects every broken chain"

check-scan-reject-%:
	@mkdir -p $(SCAN_TESTS)/reject-$*
	@test -s build/shard/5_place.v || { echo "check: build/shard/5_place.v is missing"; exit 1; }
	@echo "check: breaking shard chain 2 by $*"
	@python3 tests/cases/scan_broken_chain.py --mode $* --netlist build/shard/5_place.v \
	  --models "$(SCAN_CELLS)/asap7sc7p5t_*_RVT_TT_*.v" --models $(SCAN_CELLS)/empty.v \
	  --models sim/fakeram7_64x256.sv --out $(SCAN_TESTS)/reject-$*/shard.v
	@if bash tests/scan/flush.sh shard --netlist $(SCAN_TESTS)/reject-$*/shard.v \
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

# Four-state reset of the RTL top
check-xreset:
	@echo "check: four-state reset simulation of the RTL"
	@bash tests/xreset/run.sh --out $(SCAN_TESTS)/xreset

# Four-state reset of the synthesized netlists, where an unknown value is not
# resolved as kindly as in RTL
check-xreset-gates:
	@echo "check: four-state reset simulation of $(BUILD)/dragontail/1_synth.v and $(BUILD)/shard/1_synth.v"
	@bash tests/xreset/run.sh --gates --out $(SCAN_TESTS)/xreset-gates

# The reset check must reject resets far below their minimum lengths, a
# missing core reset, and a flag left out of the AXI slave's reset.
check-xreset-rejects:
	@mkdir -p $(SCAN_TESTS)
	@echo "check: four-state reset against tests/cases/xreset_short_reset.args"
	@if bash tests/xreset/run.sh --plusargs tests/cases/xreset_short_reset.args \
	  --out $(SCAN_TESTS)/xreset-short > $(SCAN_TESTS)/xreset-short.log 2>&1; then \
	  echo "check: the reset check passed a one-cycle reset"; exit 1; fi
	@grep '^xreset: in_ready is x at the end of the core reset' $(SCAN_TESTS)/xreset-short.log || { \
	  echo "check: the one-cycle reset failed for another reason"; tail -n 5 $(SCAN_TESTS)/xreset-short.log; exit 1; }
	@echo "check: four-state reset against tests/cases/xreset_no_core_reset.args"
	@if bash tests/xreset/run.sh --plusargs tests/cases/xreset_no_core_reset.args \
	  --out $(SCAN_TESTS)/xreset-none > $(SCAN_TESTS)/xreset-none.log 2>&1; then \
	  echo "check: the reset check passed without a core reset"; exit 1; fi
	@grep '^xreset: in_ready .*unknown as late as' $(SCAN_TESTS)/xreset-none.log || { \
	  echo "check: the missing core reset failed for another reason"; tail -n 5 $(SCAN_TESTS)/xreset-none.log; exit 1; }
	@echo "check: four-state reset against tests/cases/xreset_unreset_flag.sed on rtl/axi_regs.sv"
	@if bash tests/xreset/run.sh --edit tests/cases/xreset_unreset_flag.sed --file rtl/axi_regs.sv \
	  --out $(SCAN_TESTS)/xreset-flag > $(SCAN_TESTS)/xreset-flag.log 2>&1; then \
	  echo "check: the reset check passed an unreset flag"; exit 1; fi
	@grep '^xreset: s_axi_wready .*unknown as late as' $(SCAN_TESTS)/xreset-flag.log || { \
	  echo "check: the unreset flag failed for another reason"; tail -n 5 $(SCAN_TESTS)/xreset-flag.log; exit 1; }
	@echo "check: the reset check rejects every bad case"
