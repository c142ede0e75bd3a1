# Own sign-off checks: four-state start-up, scan shift and SLVT share

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_BLOCKS := lbc_port lbc_top
OWN_PYTHON ?= python3

# Databases by level
# Each check builds its level through CHECK_FLOW and reads the database of
# CHECK_STAGE; point both at the last stage once the flow routes. SCAN_DB or
# SLVT_DB set on the command line serves a single-level target.
CHECK_STAGE ?= 3_place
CHECK_FLOW ?= place
SCAN_DB ?= $(BUILD)/$(1)/$(CHECK_STAGE).odb
SLVT_DB ?= $(BUILD)/$(1)/$(CHECK_STAGE).odb
PARTITION_DB ?= $(BUILD)/lbc_port/$(CHECK_STAGE).odb

.PHONY: own-checks own-checks-selftest fourstate fourstate-selftest scan-shift-selftest slvt-selftest

own-checks: fourstate $(addprefix scan-shift-,$(CHECK_BLOCKS)) $(addprefix slvt-,$(CHECK_BLOCKS))
	@echo "OWN CHECKS PASS"

own-checks-selftest: fourstate-selftest scan-shift-selftest slvt-selftest
	@echo "OWN CHECKS SELFTEST PASS"

# Four-state start-up simulation

FOURSTATE_BUILD = $(CHECKS_BUILD)/fourstate
FOURSTATE_RTL := rtl/lbc_pkg.sv $(filter-out rtl/lbc_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(sort $(wildcard rtl/macros/*.sv))
FOURSTATE_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv tests/fourstate/lbc_fourstate_tb.sv
FOURSTATE_TIMEOUT ?= 120
FOURSTATE_BROKEN := rtl/lbc_axi_slave.sv tests/cases/lbc_axi_slave_rvalid_no_reset.sv

# Compile and run the bench on $(2), named $(1); the status file holds
# vvp's exit status, and is missing when Icarus is absent or the compile
# fails.
define fourstate_simulate
	@mkdir -p $(FOURSTATE_BUILD)
	@rm -f $(FOURSTATE_BUILD)/$(1).status $(FOURSTATE_BUILD)/$(1).log
	@echo "fourstate $(1): compiling the RTL with Icarus"
	@if ! command -v iverilog > /dev/null 2>&1 || ! command -v vvp > /dev/null 2>&1; then \
	  echo "fourstate $(1): Icarus Verilog is not installed" | tee $(FOURSTATE_BUILD)/$(1).log; \
	elif ! iverilog -g2012 -o $(FOURSTATE_BUILD)/$(1).vvp -s lbc_fourstate_tb $(2) $(FOURSTATE_FILES) \
	    > $(FOURSTATE_BUILD)/$(1).compile.log 2>&1; then \
	  grep -v "sorry: constant selects" $(FOURSTATE_BUILD)/$(1).compile.log | tail -20; \
	  echo "fourstate $(1): compile failed, see $(FOURSTATE_BUILD)/$(1).compile.log" | tee $(FOURSTATE_BUILD)/$(1).log; \
	else \
	  start=$$(date +%s.%N); \
	  { timeout $(FOURSTATE_TIMEOUT) vvp -n $(FOURSTATE_BUILD)/$(1).vvp; echo $$? > $(FOURSTATE_BUILD)/$(1).status; } 2>&1 \
	    | tee $(FOURSTATE_BUILD)/$(1).log; \
	  printf "fourstate $(1): simulated in %.1f s\n" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	fi
endef

fourstate:
	$(call fourstate_simulate,rtl,$(FOURSTATE_RTL))
	@status=$$(cat $(FOURSTATE_BUILD)/rtl.status 2> /dev/null); \
	if [ "$$status" = 0 ] && grep -q "^FOURSTATE PASS$$" $(FOURSTATE_BUILD)/rtl.log \
	   && ! grep -q "^FOURSTATE FAIL" $(FOURSTATE_BUILD)/rtl.log; then \
	  echo "fourstate: PASS, log in $(FOURSTATE_BUILD)/rtl.log"; \
	else \
	  echo "fourstate: FAIL (status $${status:-none}), log in $(FOURSTATE_BUILD)/rtl.log"; exit 1; \
	fi

# The bench must fail on an AXI slave whose axi_rvalid has lost its reset.
fourstate-selftest:
	$(call fourstate_simulate,selftest,$(subst $(word 1,$(FOURSTATE_BROKEN)),$(word 2,$(FOURSTATE_BROKEN)),$(FOURSTATE_RTL)))
	@status=$$(cat $(FOURSTATE_BUILD)/selftest.status 2> /dev/null); \
	if [ -n "$$status" ] && [ "$$status" != 0 ] && grep -q "^FOURSTATE FAIL" $(FOURSTATE_BUILD)/selftest.log \
	   && grep -q "unknown control output:.* axi_rvalid" $(FOURSTATE_BUILD)/selftest.log; then \
	  echo "fourstate selftest: the bench caught the unknown axi_rvalid"; \
	  echo "FOURSTATE SELFTEST PASS"; \
	else \
	  echo "fourstate selftest: the broken AXI slave was not caught (status $${status:-none})"; \
	  echo "FOURSTATE SELFTEST FAIL"; exit 1; \
	fi

# Scan shift simulation through every chain
# The top reads the routed partition's views, as its flow stages do; the
# placement views are not built by make signoff.

SCAN_BUILD = $(CHECKS_BUILD)/scan

define scan_shift
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(if $(CHECK_FLOW),$(CHECK_FLOW)-$(1))
	env $$(stage_env_$(1)) $(OWN_PYTHON) tests/scan/scan_shift.py --block $(1) --db $$(call SCAN_DB,$(1)) --out $(BUILD)/$(1) \
	  --partition-db $$(PARTITION_DB) --partition-out $(BUILD)/lbc_port --work $(SCAN_BUILD)/$(1)
endef

$(foreach block,$(CHECK_BLOCKS),$(eval $(call scan_shift,$(block))))

# The check must fail on a copy of the placed partition whose chains 0 and
# 1 have two stages swapped, in the trace and in the simulation.
scan-shift-selftest: $(if $(CHECK_FLOW),$(CHECK_FLOW)-lbc_port)
	@mkdir -p $(SCAN_BUILD)/selftest
	@echo "scan selftest: tracing the good partition"
	@env BLOCK=lbc_port OUT=$(BUILD)/lbc_port SCAN_DB=$(call SCAN_DB,lbc_port) WORK=$(SCAN_BUILD)/selftest \
	  openroad -no_init -exit tests/scan/scan_netlist.tcl > $(SCAN_BUILD)/selftest/trace.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/selftest/trace.log; echo "SCAN SHIFT SELFTEST FAIL"; exit 1; }
	@env SCAN_DB=$(call SCAN_DB,lbc_port) CHAINS=$(SCAN_BUILD)/selftest/lbc_port.chains CASE_OUT=$(SCAN_BUILD)/selftest/crossed.odb \
	  openroad -no_init -exit tests/cases/scan_chains_crossed.tcl > $(SCAN_BUILD)/selftest/case.log 2>&1 \
	  || { tail -20 $(SCAN_BUILD)/selftest/case.log; echo "SCAN SHIFT SELFTEST FAIL"; exit 1; }
	@grep "^Swapped" $(SCAN_BUILD)/selftest/case.log
	@{ $(OWN_PYTHON) tests/scan/scan_shift.py --block lbc_port --db $(SCAN_BUILD)/selftest/crossed.odb --out $(BUILD)/lbc_port \
	    --work $(SCAN_BUILD)/selftest/run; echo $$? > $(SCAN_BUILD)/selftest/run.status; } 2>&1 | tee $(SCAN_BUILD)/selftest/run.log
	@if [ "$$(cat $(SCAN_BUILD)/selftest/run.status)" = 1 ] && grep -q "^SCAN SHIFT FAIL" $(SCAN_BUILD)/selftest/run.log \
	   && grep -q "FAIL chain 0 from scan_in\[0\] ends at scan_out\[1\]" $(SCAN_BUILD)/selftest/run.log \
	   && grep -q "FAIL chain 0: scan_out\[0\] differs.*gives scan_in\[1\]" $(SCAN_BUILD)/selftest/run.log; then \
	  echo "scan selftest: the trace and the simulation both caught the crossed chains"; \
	else \
	  echo "scan selftest: failed for another reason, see $(SCAN_BUILD)/selftest/run.log"; \
	  echo "SCAN SHIFT SELFTEST FAIL"; exit 1; \
	fi
	@echo "scan selftest: top shift constraints that leave the resets free"
	@{ $(OWN_PYTHON) tests/scan/scan_shift.py --block lbc_top --db $(SCAN_BUILD)/selftest/crossed.odb --out $(BUILD)/lbc_top \
	    --sdc tests/cases/shift_resets_free.sdc --work $(SCAN_BUILD)/selftest/protocol; \
	  echo $$? > $(SCAN_BUILD)/selftest/protocol.status; } 2>&1 | tee $(SCAN_BUILD)/selftest/protocol.log
	@if [ "$$(cat $(SCAN_BUILD)/selftest/protocol.status)" = 1 ] \
	   && grep -q "FAIL tests/cases/shift_resets_free.sdc does not hold rst_n at 1 during shift" $(SCAN_BUILD)/selftest/protocol.log; then \
	  echo "scan selftest: the protocol check caught the free resets"; \
	  echo "SCAN SHIFT SELFTEST PASS"; \
	else \
	  echo "scan selftest: the protocol check did not fail as it should, see $(SCAN_BUILD)/selftest/protocol.log"; \
	  echo "SCAN SHIFT SELFTEST FAIL"; exit 1; \
	fi

# SLVT share of the cells

SLVT_BUILD = $(CHECKS_BUILD)/slvt
SLVT_LIMIT ?= 32

define slvt_share
.PHONY: slvt-$(1)
slvt-$(1): $(if $(CHECK_FLOW),$(CHECK_FLOW)-$(1))
	@mkdir -p $(SLVT_BUILD)
	@env SLVT_DB=$$(call SLVT_DB,$(1)) SLVT_PARTITION_DB=$$(PARTITION_DB) SLVT_LIMIT=$(SLVT_LIMIT) \
	  openroad -no_init -exit scripts/slvt_share.tcl > $(SLVT_BUILD)/$(1).log 2>&1; \
	status=$$$$?; \
	grep "^slvt\|^SLVT" $(SLVT_BUILD)/$(1).log; \
	if [ $$$$status -ne 0 ] || ! grep -q "^SLVT PASS" $(SLVT_BUILD)/$(1).log; then \
	  tail -5 $(SLVT_BUILD)/$(1).log; echo "slvt $(1): FAIL (status $$$$status)"; exit 1; \
	fi
endef

$(foreach block,$(CHECK_BLOCKS),$(eval $(call slvt_share,$(block))))

# The check must fail on a copy of the placed partition with two of every
# five cells swapped to SLVT.
slvt-selftest: $(if $(CHECK_FLOW),$(CHECK_FLOW)-lbc_port)
	@mkdir -p $(SLVT_BUILD)
	@env SLVT_DB=$(call SLVT_DB,lbc_port) CASE_OUT=$(SLVT_BUILD)/swapped.odb \
	  openroad -no_init -exit tests/cases/slvt_swapped.tcl > $(SLVT_BUILD)/case.log 2>&1 \
	  || { tail -20 $(SLVT_BUILD)/case.log; echo "SLVT SELFTEST FAIL"; exit 1; }
	@grep "^Swapped" $(SLVT_BUILD)/case.log
	@if env SLVT_DB=$(SLVT_BUILD)/swapped.odb SLVT_LIMIT=$(SLVT_LIMIT) openroad -no_init -exit scripts/slvt_share.tcl \
	    > $(SLVT_BUILD)/selftest.log 2>&1; then \
	  grep "^slvt" $(SLVT_BUILD)/selftest.log; echo "SLVT SELFTEST FAIL"; exit 1; \
	fi
	@grep "^slvt\|^SLVT" $(SLVT_BUILD)/selftest.log
	@if grep -q "^slvt: FAIL lbc_port own cells" $(SLVT_BUILD)/selftest.log; then \
	  echo "SLVT SELFTEST PASS"; \
	else \
	  echo "slvt selftest: failed for another reason"; echo "SLVT SELFTEST FAIL"; exit 1; \
	fi
