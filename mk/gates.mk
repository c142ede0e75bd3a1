# Flow gates on deliberately bad inputs

GATE_CASES := unmatched_constraint unconstrained_endpoint illegal_macro unconnected_supply

.PHONY: flow-gates-selftest

# each case in a session of its own, since constraints cannot be unread
flow-gates-selftest: place-lbc_port
	@mkdir -p $(BUILD)/gates
	@failed=0; \
	for gate_case in $(GATE_CASES); do \
	  env CASE=$$gate_case OUT=$(BUILD)/lbc_port THREADS=$(THREADS) $(OPENROAD) -no_init -exit tests/gates/selftest.tcl \
	    > $(BUILD)/gates/$$gate_case.log 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL) " $(BUILD)/gates/$$gate_case.log || { echo "FAIL  $$gate_case: no verdict, see $(BUILD)/gates/$$gate_case.log"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "GATES SELFTEST FAIL"; exit 1; fi; \
	echo "GATES SELFTEST PASS"
