# Sign-off of both levels: the command, then the own scripts

SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_LOGS = $(BUILD)/scripts/signoff
SIGNOFF_RECORD ?=
SIGNOFF_PENDING ?= signoff/own-pending
STA ?= sta

.PHONY: signoff-lbc_port signoff-lbc_top flat-sessions flat-timing flat-clocks latency-report \
  signoff-selftest flat-timing-selftest flat-clocks-selftest latency-report-selftest

# Sign-off command, one level
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv.
define signoff_level
signoff-$(1):
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(THREADS) $(SIGNOFF_RECORD)
endef

$(foreach block,lbc_port lbc_top,$(eval $(call signoff_level,$(block))))

# Flat timing sessions
# Each mode and corner gets a session of its own, because a generated
# clock's latency mixes corners when several are loaded.
FLAT_BUILD = $(BUILD)/scripts/flat
FLAT_TOP_NETLIST ?= $(BUILD)/lbc_top/6_final.v
FLAT_PORT_NETLIST ?= $(BUILD)/lbc_port/6_final.v
FLAT_TOP_SPEF ?= $(BUILD)/lbc_top/6_final.spef
FLAT_PORT_SPEF ?= $(BUILD)/lbc_port/6_final.spef
FLAT_TOP_ESTIMATED ?= 0
FLAT_SESSIONS := func_ss func_ff shift_ss shift_ff

# Run one session: $(1) mode, $(2) corner, $(3) report folder, $(4) SDC or
# empty for the mode's own, $(5) more settings
flat_session = env MODE=$(1) CORNER=$(2) REPORT_DIR=$(3) SDC=$(4) THREADS=$(THREADS) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  TOP_SPEF=$(FLAT_TOP_SPEF) PORT_SPEF=$(FLAT_PORT_SPEF) TOP_ESTIMATED=$(FLAT_TOP_ESTIMATED) $(5) \
  $(STA) -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl

# The recipe fails only when a session ends without its verdict, so that
# flat-timing and flat-clocks can judge the rest.
flat-sessions:
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/*.log $(FLAT_BUILD)/*.status $(FLAT_BUILD)/*.txt
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%_*}; corner=$${session#*_}; \
	  echo "flat: session $$mode $$corner, log in $(FLAT_BUILD)/$$session.log"; \
	  { $(call flat_session,$$mode,$$corner,$(FLAT_BUILD),,); echo $$? > $(FLAT_BUILD)/$$session.status; } 2>&1 \
	    | tee $(FLAT_BUILD)/$$session.log | grep -v "^Warning"; \
	  if ! grep -q "^FLAT TIMING \(PASS\|FAIL\) " $(FLAT_BUILD)/$$session.log; then \
	    echo "flat: session $$mode $$corner ended without a verdict (status $$(cat $(FLAT_BUILD)/$$session.status))"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# FLAT_REUSE=1 judges the logs of the last flat-sessions without running it.
flat-timing: $(if $(FLAT_REUSE),,flat-sessions)
	@failed=0; \
	echo "Flat timing across the hierarchy (ps)"; \
	printf "%-6s %-6s %-6s %-12s %10s %10s %8s  %s\n" mode corner check group wns_ps tns_ps failing verdict; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_BUILD)/$$session.log; \
	  grep -E "^(func|shift) +(ss|ff) +(setup|hold) +all " $$log 2>/dev/null || { echo "$$session: no slack table in $$log"; failed=1; }; \
	  grep -q "^FLAT TIMING PASS " $$log 2>/dev/null || failed=1; \
	  status=$$(cat $(FLAT_BUILD)/$$session.status 2>/dev/null); \
	  case "$$status" in 0|1) ;; *) echo "$$session: the session crashed (status $${status:-none})"; failed=1;; esac; \
	done; \
	grep -h "^FLAT TIMING\|note:" $(FLAT_BUILD)/*.log 2>/dev/null | sort -u; \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; \
	echo "FLAT TIMING PASS"

flat-clocks: $(if $(FLAT_REUSE),,flat-sessions)
	@failed=0; \
	for corner in ss ff; do \
	  log=$(FLAT_BUILD)/func_$$corner.log; \
	  cat $(FLAT_BUILD)/clocks_$$corner.txt 2>/dev/null || { echo "func $$corner: no clock report"; failed=1; }; \
	  echo; \
	  grep -q "^FLAT CLOCKS PASS " $$log 2>/dev/null || failed=1; \
	done; \
	grep -h "^FLAT CLOCKS" $(FLAT_BUILD)/func_*.log 2>/dev/null; \
	if [ $$failed -ne 0 ]; then echo "FLAT CLOCKS FAIL"; exit 1; fi; \
	echo "FLAT CLOCKS PASS"

# Latency per port from the workload run of the top's sign-off, on the RTL
# and on the final netlist
LATENCY_LOGS ?= $(SIGNOFF_OUT)/lbc_top/bench/run.test=workload.log \
  $(sort $(wildcard $(SIGNOFF_OUT)/lbc_top/gatesim/final/run.test=workload.*.log))

latency-report:
	$(OWN_PYTHON) scripts/latency_report.py $(LATENCY_LOGS)

# Whole sign-off
# Every step runs, except that nothing is judged on a layout that failed
# to build. A step of the own scripts that fails and is listed under its
# own name in signoff/own-pending counts as open.
SIGNOFF_STEPS := final-lbc_port final-lbc_top handoff-views signoff-lbc_port signoff-lbc_top own-checks \
  flat-sessions flat-timing flat-clocks latency-report
SIGNOFF_STEP_SETTINGS := CHECK_STAGE=6_final CHECK_FLOW=final FLAT_REUSE=1

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status $(SIGNOFF_LOGS)/summary.txt
	@built=1; \
	for step in $(SIGNOFF_STEPS); do \
	  log=$(SIGNOFF_LOGS)/$$step.log; \
	  if [ $$built -eq 0 ]; then \
	    echo "$$step FAIL not run, since the layout did not build" >> $(SIGNOFF_LOGS)/summary.txt; \
	    continue; \
	  fi; \
	  echo "signoff: step $$step, log in $$log"; \
	  { $(MAKE) --no-print-directory $$step $(SIGNOFF_STEP_SETTINGS); echo $$? > $(SIGNOFF_LOGS)/$$step.status; } 2>&1 | tee $$log; \
	  status=$$(cat $(SIGNOFF_LOGS)/$$step.status); \
	  case $$step in \
	    final-*) verdict=$$([ "$$status" = 0 ] && echo PASS || echo FAIL); [ "$$status" = 0 ] || built=0 ;; \
	    signoff-*) verdict=$$(grep -o "^SIGNOFF [A-Z]*" $$log | tail -1 | cut -d' ' -f2); \
	      case "$$verdict" in PASS|OPEN) ;; *) verdict=FAIL ;; esac ;; \
	    *) if [ "$$status" = 0 ]; then verdict=PASS; \
	      elif awk -v key=$$step '$$1 == key { found = 1 } END { exit !found }' $(SIGNOFF_PENDING); then verdict=OPEN; \
	      else verdict=FAIL; fi ;; \
	  esac; \
	  echo "$$step $$verdict status $$status" >> $(SIGNOFF_LOGS)/summary.txt; \
	done; \
	echo; echo "Sign-off summary"; \
	awk '{ printf "%-24s %-5s %s\n", $$1, $$2, substr($$0, index($$0, $$3)) }' $(SIGNOFF_LOGS)/summary.txt; \
	if grep -q "^[^ ]* FAIL" $(SIGNOFF_LOGS)/summary.txt; then echo "MAKE SIGNOFF FAIL"; exit 1; fi; \
	if grep -q "^[^ ]* OPEN" $(SIGNOFF_LOGS)/summary.txt; then echo "MAKE SIGNOFF OPEN, not signed off"; exit 0; fi; \
	echo "MAKE SIGNOFF PASS"

# Self tests of the own scripts
# Each must fail on its bad input with the expected message.
SELFTEST_BUILD = $(BUILD)/scripts/selftest
SIGNOFF_SELFTESTS := own-checks-selftest flat-timing-selftest flat-clocks-selftest latency-report-selftest handoff-selftest

signoff-selftest:
	@mkdir -p $(SELFTEST_BUILD)
	@rm -f $(SELFTEST_BUILD)/summary.txt
	@for selftest in $(SIGNOFF_SELFTESTS); do \
	  echo "selftest: $$selftest"; \
	  if $(MAKE) --no-print-directory $$selftest; then \
	    echo "$$selftest PASS" >> $(SELFTEST_BUILD)/summary.txt; \
	  else \
	    echo "$$selftest FAIL" >> $(SELFTEST_BUILD)/summary.txt; \
	  fi; \
	done; \
	echo; cat $(SELFTEST_BUILD)/summary.txt; \
	if grep -q " FAIL$$" $(SELFTEST_BUILD)/summary.txt; then echo "SIGNOFF SELFTEST FAIL"; exit 1; fi; \
	echo "SIGNOFF SELFTEST PASS"

# Run a bad case and expect a failed exit and every given pattern in its log:
# $(1) case name, $(2) command, $(3) patterns
define expect_failure
	@mkdir -p $(SELFTEST_BUILD)
	@echo "selftest $(1): running"
	@{ $(2); echo $$? > $(SELFTEST_BUILD)/$(1).status; } > $(SELFTEST_BUILD)/$(1).log 2>&1; \
	status=$$(cat $(SELFTEST_BUILD)/$(1).status); \
	if [ "$$status" = 0 ]; then \
	  echo "selftest $(1): FAIL, the bad input passed"; exit 1; \
	fi; \
	for pattern in $(3); do \
	  if ! grep -q -- "$$pattern" $(SELFTEST_BUILD)/$(1).log; then \
	    grep -v "^Warning" $(SELFTEST_BUILD)/$(1).log | tail -15; \
	    echo "selftest $(1): FAIL, failed (status $$status) without '$$pattern'"; exit 1; \
	  fi; \
	  grep -m1 -- "$$pattern" $(SELFTEST_BUILD)/$(1).log; \
	done; \
	echo "selftest $(1): caught (status $$status)"
endef

# Bad cases of the flat sessions
flat_case = $(call flat_session,func,ss,$(SELFTEST_BUILD)/$(1),$(2),$(3))
missing_spef_case := $(call flat_case,flat_missing_spef,,TOP_SPEF=tests/cases/no_such_parasitics.spef)
unmatched_port_case := $(call flat_case,flat_unmatched_port,tests/cases/flat_unmatched_port.sdc,)
rx_budget_case := $(call flat_case,flat_rx_budget_over,tests/cases/flat_rx_budget_over.sdc,)
late_clock_case := $(call flat_case,flat_clk_p2_late,tests/cases/flat_clk_p2_late.sdc,)

flat-timing-selftest:
	$(call expect_failure,flat_missing_spef,$(missing_spef_case),"FAIL top_spef tests/cases/no_such_parasitics.spef is missing or empty" "^FLAT TIMING FAIL flat func ss")
	$(call expect_failure,flat_unmatched_port,$(unmatched_port_case),"port 'rx4_valid' not found" "FAIL reading the constraints gave 1 warnings" "^FLAT TIMING FAIL flat func ss")
	$(call expect_failure,flat_rx_budget_over,$(rx_budget_case),"^func   ss     setup  all .* FAIL" "^ *-[0-9.]*  clk_p2_0   rx0_data\[17\] " "^FLAT TIMING FAIL flat func ss")
	@echo "FLAT TIMING SELFTEST PASS"

flat-clocks-selftest:
	$(call expect_failure,flat_clk_p2_late,$(late_clock_case),"^clk_core clk_p2   all .* FAIL" "^FLAT CLOCKS FAIL flat func ss")
	@echo "FLAT CLOCKS SELFTEST PASS"

latency-report-selftest:
	@mkdir -p $(SELFTEST_BUILD)
	@echo "selftest latency_fixed: running"
	@$(OWN_PYTHON) scripts/latency_report.py tests/cases/latency_fixed.txt > $(SELFTEST_BUILD)/latency_fixed.log 2>&1 \
	  || { cat $(SELFTEST_BUILD)/latency_fixed.log; echo "selftest latency_fixed: FAIL, a fixed latency of 11 cycles did not pass"; exit 1; }
	@echo "selftest latency_fixed: passed, as it should"
	$(call expect_failure,latency_spread,$(OWN_PYTHON) scripts/latency_report.py tests/cases/latency_spread.txt,"port2 .*FAIL (spread)" "^LATENCY FAIL")
	$(call expect_failure,latency_missing_port,$(OWN_PYTHON) scripts/latency_report.py tests/cases/latency_missing_port.txt,"port3 .*FAIL (no per-port latency figure)" "^LATENCY FAIL")
	$(call expect_failure,latency_over_limit,$(OWN_PYTHON) scripts/latency_report.py tests/cases/latency_over_limit.txt,"port1 .*FAIL (over 12)" "^LATENCY FAIL")
	@echo "LATENCY SELFTEST PASS"
