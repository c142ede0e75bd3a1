# Testbench on the RTL

TB_BUILD := $(BUILD)/tb
TB_PYTHON ?= python3
TB_PERIOD_NS ?= 0.8889
TB_JOBS ?= 4

# the design's file list when design.json has one, else the package first and the rest of rtl/
TB_RTL_FILES := $(shell $(TB_PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(TB_RTL_FILES)),)
TB_RTL_FILES := rtl/lbc_pkg.sv $(filter-out rtl/lbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
TB_RTL_FILES += $(filter-out $(TB_RTL_FILES),$(sort $(wildcard rtl/macros/*.sv)))
TB_FILES := tb/cells/ICGx1_ASAP7_75t_R.sv tb/lbc_tb.sv

# a run is named after its plusargs: reset_1 is +test=reset +seed=1
TB_RUNS := workload mixed correlate sameflow reset_1 reset_2 phase events broken registers
tb_plusargs = $(if $(findstring _,$(1)),+test=$(word 1,$(subst _, ,$(1))) +seed=$(word 2,$(subst _, ,$(1))),+test=$(1))

.PHONY: vectors bench $(addprefix bench-,$(TB_RUNS))

vectors:
	$(TB_PYTHON) model/lbc_model.py --self-test
	$(TB_PYTHON) model/gen_vectors.py

$(TB_BUILD)/Vlbc_tb: $(TB_RTL_FILES) $(TB_FILES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lbc_tb -Mdir $(TB_BUILD) -o Vlbc_tb $(TB_RTL_FILES) $(TB_FILES) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/build.log; exit 1)

# each run from the project root, with its own log; Verilator's own report lines start with '- '
$(addprefix bench-,$(TB_RUNS)): bench-%: $(TB_BUILD)/Vlbc_tb
	@start=$$(date +%s.%N); \
	$(TB_BUILD)/Vlbc_tb $(call tb_plusargs,$*) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	if [ "$$(grep -v '^- ' $(TB_BUILD)/$*.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(TB_BUILD)/$*.log; then \
	  printf "%-10s PASS %6.1f s\n" $* $$(echo "$$end - $$start" | bc); \
	else \
	  printf "%-10s FAIL %6.1f s  %s\n" $* $$(echo "$$end - $$start" | bc) "$$(grep -m1 'BENCH FAIL' $(TB_BUILD)/$*.log)"; \
	  exit 1; \
	fi

bench: $(TB_BUILD)/Vlbc_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	grep -h "^FIGURE" $(TB_BUILD)/workload.log 2>/dev/null || true; \
	exit $$failed
