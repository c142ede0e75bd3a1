# Formal proofs of the clock divider

FORMAL_BUILD := $(BUILD)/formal
FORMAL_SBY := tests/formal/lbc_divider.sby
FORMAL_TASKS := ratio2 ratio4
SBY ?= sby

.PHONY: formal formal-selftest

# run the tasks one after the other
# Each prove task runs its base case and induction side by side, so running
# the tasks in sequence keeps the job to two processes.
formal:
	@mkdir -p $(FORMAL_BUILD)
	@failed=0; \
	for task in $(FORMAL_TASKS); do \
	  workdir=$(FORMAL_BUILD)/lbc_divider_$$task; \
	  echo "formal $$task: proving in $$workdir"; \
	  rm -rf $$workdir; \
	  start=$$(date +%s.%N); \
	  $(SBY) -f -j 2 -d $$workdir $(FORMAL_SBY) $$task > $(FORMAL_BUILD)/lbc_divider_$$task.log 2>&1; \
	  code=$$?; \
	  end=$$(date +%s.%N); \
	  status=$$(cut -d" " -f1 $$workdir/status 2>/dev/null); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  if [ $$code -eq 0 ] && [ "$$status" = PASS ] && grep -q "successful proof" $$workdir/logfile.txt; then \
	    printf "formal %-14s PASS %6.1f s\n" $$task $$seconds; \
	  else \
	    printf "formal %-14s FAIL %6.1f s  status %s\n" $$task $$seconds "$${status:-none}"; \
	    tail -n 8 $(FORMAL_BUILD)/lbc_divider_$$task.log; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "FORMAL PASS"; else echo "FORMAL FAIL"; fi; \
	exit $$failed

# prove a divider whose reload shortens a period
# The task passes only when the base case finds a counterexample to the
# period check, with its trace written.
formal-selftest:
	@mkdir -p $(FORMAL_BUILD)
	@workdir=$(FORMAL_BUILD)/lbc_divider_ratio2_broken; \
	echo "formal ratio2_broken: proving in $$workdir, a counterexample is expected"; \
	rm -rf $$workdir; \
	start=$$(date +%s.%N); \
	$(SBY) -f -j 2 -d $$workdir $(FORMAL_SBY) ratio2_broken > $(FORMAL_BUILD)/lbc_divider_ratio2_broken.log 2>&1; \
	code=$$?; \
	end=$$(date +%s.%N); \
	status=$$(cut -d" " -f1 $$workdir/status 2>/dev/null); \
	seconds=$$(echo "$$end - $$start" | bc); \
	if [ $$code -eq 0 ] && [ "$$status" = FAIL ] && [ -s $$workdir/engine_0/trace.vcd ] \
	   && grep -q "failed assertion lbc_divider_props.period_check" $$workdir/logfile.txt; then \
	  printf "formal %-14s FAIL as expected %6.1f s\n" ratio2_broken $$seconds; \
	  grep -h "counterexample trace \[basecase\]\|failed assertion" $$workdir/logfile.txt | head -n 2 | sed "s/.*summary: */  /"; \
	  echo "FORMAL SELFTEST PASS"; \
	else \
	  printf "formal %-14s status %s, no counterexample to the period check %6.1f s\n" ratio2_broken "$${status:-none}" $$seconds; \
	  tail -n 8 $(FORMAL_BUILD)/lbc_divider_ratio2_broken.log; \
	  echo "FORMAL SELFTEST FAIL"; \
	  exit 1; \
	fi
