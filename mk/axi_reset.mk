# Register path across the AXI reset

AXI_RESET_BUILD = $(BUILD)/axi_reset
AXI_RESET_RTL ?= rtl
AXI_RESET_JOBS ?= 4
AXI_RESET_PERIOD_NS ?= 0.8889
AXI_RESET_TIMEOUT ?= 60

# the package first, then the rest of the RTL folder and its macros
AXI_RESET_RTL_FILES = $(AXI_RESET_RTL)/lbc_pkg.sv \
  $(filter-out $(AXI_RESET_RTL)/lbc_pkg.sv,$(sort $(wildcard $(AXI_RESET_RTL)/*.sv))) \
  $(sort $(wildcard $(AXI_RESET_RTL)/macros/*.sv))
AXI_RESET_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv tests/axi_reset/lbc_axi_reset_tb.sv

# a run is named after its test and the edge before which rst_axi_n falls
AXI_RESET_RUNS := stale_read-1 stale_read-2 stale_write-1 stale_write-2 \
  stale_at_edges_read-3 stale_at_edges_write-3 \
  no_transfer_write-3 no_transfer_write-4 no_transfer_sync-1 no_transfer_sync-2 \
  no_transfer_lookup-3 no_transfer_read-3

.PHONY: axi-reset axi-reset-force

# Record the RTL folder, so that a build from another folder is never reused.
# The file keeps its date while the folder stays the same.
$(AXI_RESET_BUILD)/rtl_folder: axi-reset-force
	@mkdir -p $(@D)
	@echo "$(abspath $(AXI_RESET_RTL))" | cmp -s - $@ || echo "$(abspath $(AXI_RESET_RTL))" > $@

$(AXI_RESET_BUILD)/Vlbc_axi_reset_tb: $(AXI_RESET_RTL_FILES) $(AXI_RESET_FILES) $(AXI_RESET_BUILD)/rtl_folder
	@mkdir -p $(AXI_RESET_BUILD)
	@echo "axi-reset: building with the RTL of $(AXI_RESET_RTL)"
	verilator --binary --timing -j $(AXI_RESET_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lbc_axi_reset_tb -Mdir $(AXI_RESET_BUILD) -o Vlbc_axi_reset_tb \
	  $(AXI_RESET_RTL_FILES) $(AXI_RESET_FILES) > $(AXI_RESET_BUILD)/build.log 2>&1 \
	  || (tail -40 $(AXI_RESET_BUILD)/build.log; exit 1)

# run every case from the project root, each with its own log
axi-reset: $(AXI_RESET_BUILD)/Vlbc_axi_reset_tb
	@failed=0; \
	for run in $(AXI_RESET_RUNS); do \
	  test=$${run%-*}; fall=$${run##*-}; \
	  log=$(AXI_RESET_BUILD)/$$run.log; \
	  start=$$(date +%s.%N); \
	  timeout $(AXI_RESET_TIMEOUT) $(AXI_RESET_BUILD)/Vlbc_axi_reset_tb +test=$$test +fall=$$fall \
	    +period_ns=$(AXI_RESET_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$status = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf "%-22s PASS %5.2f s\n" $$run $$(echo "$$end - $$start" | bc); \
	  else \
	    printf "%-22s FAIL %5.2f s  %s\n" $$run $$(echo "$$end - $$start" | bc) \
	      "$$(grep -m1 'BENCH FAIL' $$log || echo "exit status $$status, no BENCH FAIL line")"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
