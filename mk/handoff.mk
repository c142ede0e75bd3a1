# Hand-off views and reports of the built levels

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_COMMIT ?= handoff

# Constraints of each level and mode, written whole from the final database
handoff_sdc = env BLOCK=$(1) OUT=$(BUILD)/$(1) MODE=$(2) SDC_OUT=$(BUILD)/$(1)/handoff_$(2).sdc $(stage_env_$(1)) \
  $(OPENROAD) -no_init -exit scripts/handoff_sdc.tcl > $(BUILD)/$(1)/handoff_$(2).log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/handoff_$(2).log; echo "HANDOFF FAIL: constraints of $(1) in mode $(2)"; exit 1; }

# The text views alone: the sign-off runs compare the committed ones in
# handoff/ with these ([[rebuilt]]), so make signoff writes them first.
.PHONY: handoff-views
handoff-views:
	$(call handoff_sdc,lbc_port,func)
	$(call handoff_sdc,lbc_port,shift)
	$(call handoff_sdc,lbc_top,func)
	$(call handoff_sdc,lbc_top,shift)
	$(OWN_PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF_OUT) --views-only

# The views and reports come from the databases and the sign-off run in
# the build folder; run make signoff first.
.PHONY: handoff
handoff: handoff-views
	$(OWN_PYTHON) scripts/handoff.py --build $(BUILD) --out $(HANDOFF_OUT) --commit $(HANDOFF_COMMIT) --signoff $(SIGNOFF_OUT)

# The hand-off must fail on a build folder without the final databases.
.PHONY: handoff-selftest
handoff-selftest:
	$(call expect_failure,handoff_missing_database,$(OWN_PYTHON) scripts/handoff.py --build tests/cases/no_such_build --out $(SELFTEST_BUILD)/handoff --commit $(SELFTEST_BUILD)/handoff_commit --signoff $(SIGNOFF_OUT),"FAIL tests/cases/no_such_build/lbc_port/handoff_func.sdc is missing or empty" "^HANDOFF FAIL")
	@echo "HANDOFF SELFTEST PASS"
