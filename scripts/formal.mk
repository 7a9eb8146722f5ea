# Shard equivalence proofs

FORMAL_TESTS ?= $(BUILD)/formal
FORMAL_SBY = tests/formal/shard_v8.sby

# A mutant must differ from rtl/issue.sv in line 142 alone.
define formal_one_line
delta=$$(diff rtl/issue.sv $(1) || true); \
[ "$$(printf '%s\n' "$$delta" | grep -c '^[<>]')" = 2 ] && printf '%s\n' "$$delta" | grep -q '^142c142$$' \
  || { echo "check: $(1) does not change exactly line 142 of rtl/issue.sv"; exit 1; }
endef

.PHONY: check-v8-proof check-v8-proof-rejects

# Mutant V8 of rtl/issue.sv line 142: a read slot counts as free in reset
check-v8-proof:
	@mkdir -p $(FORMAL_TESTS)
	@echo "check: writing mutant V8 of rtl/issue.sv line 142"
	@sed '142s/assign slot_free = !rst && /assign slot_free = /' rtl/issue.sv > $(FORMAL_TESTS)/issue_v8.sv
	@$(call formal_one_line,$(FORMAL_TESTS)/issue_v8.sv)
	@echo "check: proving the shard's ports equal with mutant V8"
	@SHARD_MUTANT=$(abspath $(FORMAL_TESTS)/issue_v8.sv) sby -f -d $(FORMAL_TESTS)/v8_proof $(FORMAL_SBY) proof \
	  > $(FORMAL_TESTS)/v8_proof.log 2>&1 || true
	@log=$(FORMAL_TESTS)/v8_proof.log; \
	grep -E 'summary|DONE' $$log | tail -n 8; \
	grep -q 'DONE (PASS, rc=0)' $$log || { echo "check: no proof of mutant V8, see $$log"; exit 1; }
	@echo "check: the shard's ports are equal with mutant V8 in every reachable state"

# The same proof must fail on a mutant of the same line that reads on a
# write-back edge.
check-v8-proof-rejects:
	@mkdir -p $(FORMAL_TESTS)
	@echo "check: writing a mutant of rtl/issue.sv line 142 that ignores write_valid"
	@sed '142s/ && !write_valid;/;/' rtl/issue.sv > $(FORMAL_TESTS)/issue_v8_reject.sv
	@$(call formal_one_line,$(FORMAL_TESTS)/issue_v8_reject.sv)
	@echo "check: running the V8 proof on it"
	@SHARD_MUTANT=$(abspath $(FORMAL_TESTS)/issue_v8_reject.sv) sby -f -d $(FORMAL_TESTS)/v8_reject $(FORMAL_SBY) rejects \
	  > $(FORMAL_TESTS)/v8_reject.log 2>&1 || true
	@log=$(FORMAL_TESTS)/v8_reject.log; \
	grep -E 'summary|DONE' $$log | tail -n 8; \
	grep -q 'DONE (FAIL, rc=2)' $$log || { echo "check: the proof did not fail on the mutant, see $$log"; exit 1; }; \
	grep -q 'counterexample trace' $$log || { echo "check: the failure has no counterexample, see $$log"; exit 1; }
	@echo "check: the V8 proof rejects the mutant with a counterexample"
