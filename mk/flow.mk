# Physical flow: synthesis, floorplan, placement and block views

FLOW_VTS ?= LVT RVT
FLOW_PERIOD_PS ?= 888.9
OPENROAD ?= openroad
YOSYS ?= yosys

RTL_FILES := rtl/lbc_pkg.sv $(filter-out rtl/lbc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The partition's synthesis reads only the files of its own hierarchy, so a
# change in the top's RTL leaves the hardened partition as it is. A file
# missing here stops its elaboration.
RTL_FILES_lbc_port := rtl/lbc_pkg.sv rtl/lbc_clock_gate.sv rtl/lbc_divider.sv rtl/lbc_port.sv $(sort $(wildcard rtl/lbc_port_*.sv))
RTL_FILES_lbc_top := $(RTL_FILES)
FLOW_LIB := $(sort $(wildcard flow/lib/*.tcl))

# Stage keys
# A stage is redone only when the content of its inputs changes: its stamp
# is named after a hash of those files, its settings and the key of the
# stage before it, so file dates never matter.
content_key = $(shell { echo '$(2)'; sha256sum $(1); } | sha256sum | cut -c1-16)

key_synth_lbc_port := $(call content_key,$(RTL_FILES_lbc_port) flow/synth.tcl $(FLOW_LIB),lbc_port $(FLOW_VTS) $(FLOW_PERIOD_PS))
key_synth_lbc_top := $(call content_key,$(RTL_FILES_lbc_top) flow/synth.tcl $(FLOW_LIB),lbc_top lbc_port $(FLOW_VTS) $(FLOW_PERIOD_PS))
block_files = $(addprefix flow/$(1)/,$(2))
block_sdc = constraints/$(1).func.sdc constraints/$(1).shift.sdc constraints/lbc_common.sdc
key_floorplan_lbc_port := $(call content_key,flow/floorplan.tcl $(FLOW_LIB) $(call block_files,lbc_port,setup.tcl floorplan.tcl clock.tcl) $(call block_sdc,lbc_port),$(key_synth_lbc_port))
key_place_lbc_port := $(call content_key,flow/place.tcl flow/lbc_port/eco.tcl,$(key_floorplan_lbc_port))
key_views_lbc_port := $(call content_key,flow/views.tcl,$(key_place_lbc_port))
# Keys of the tree and routing stages; $(2) holds the keys of other inputs
stage_keys = $(eval key_cts_$(1) := $(call content_key,flow/cts.tcl flow/hold.tcl $(wildcard flow/$(1)/cts.tcl) scripts/report_clocks.tcl,$(strip $(key_place_$(1)) $(2)))) \
  $(eval key_grt_$(1) := $(call content_key,flow/grt.tcl $(wildcard flow/$(1)/route.tcl flow/$(1)/grt_repair.tcl) scripts/report_clocks.tcl,$(key_cts_$(1)))) \
  $(eval key_route_$(1) := $(call content_key,flow/route.tcl flow/eco.tcl scripts/report_clocks.tcl,$(key_grt_$(1))))
$(call stage_keys,lbc_port,)
key_views_route_lbc_port := $(call content_key,flow/views.tcl,$(key_route_lbc_port))
# The top is built on the routed partition's views from its floorplan on,
# since the layout keeps the abstract that the floorplan reads.
key_floorplan_lbc_top := $(call content_key,flow/floorplan.tcl $(FLOW_LIB) $(call block_files,lbc_top,setup.tcl floorplan.tcl clock.tcl) $(call block_sdc,lbc_top),$(key_synth_lbc_top) $(key_views_route_lbc_port))
key_place_lbc_top := $(call content_key,flow/place.tcl flow/lbc_top/eco.tcl,$(key_floorplan_lbc_top))
$(call stage_keys,lbc_top,)

# Stage rule: $(1) block, $(2) stage, $(3) output, $(4) stage it follows,
# $(5) command
# A stamp whose output is gone no longer counts.
define flow_stage
stamp_$(2)_$(1) := $(BUILD)/$(1)/stamps/$(2).$(key_$(2)_$(1))
ifeq ($$(wildcard $(BUILD)/$(1)/$(3)),)
$$(shell rm -f $$(stamp_$(2)_$(1)))
endif
.PHONY: $(2)-$(1)
$(2)-$(1): $$(stamp_$(2)_$(1))
$$(stamp_$(2)_$(1)): | $(4)
	@mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/reports
	@echo "Running $(2) of $(1)"
	@/usr/bin/time -f "$(2) $(1) %e s" -o $(BUILD)/$(1)/reports/$(2).time $(5) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1)/$(2).log; echo "$(2) of $(1) failed, see $(BUILD)/$(1)/$(2).log"; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2).time
	@rm -f $(BUILD)/$(1)/stamps/$(2).*
	@touch $$@
endef

flow_env = BLOCK=$(1) OUT=$(BUILD)/$(1) THREADS=$(THREADS)
synth_command = env $(call flow_env,$(1)) VTS="$(FLOW_VTS)" PERIOD_PS=$(FLOW_PERIOD_PS) BLACKBOXES="$(2)" RTL_FILES="$(RTL_FILES_$(1))" $(YOSYS) -c flow/synth.tcl
openroad_command = env $(call flow_env,$(1)) $(2) $(OPENROAD) -no_init -exit flow/$(3).tcl
views_command = sh -c '$(call openroad_command,$(1),CORNER=ss $(2),views) && $(call openroad_command,$(1),CORNER=tt $(2),views) && $(call openroad_command,$(1),CORNER=ff $(2),views)$(3)'
# The routed partition also gets views of the shift mode, for the top's
# shift sessions; they read the parasitics that the functional views wrote.
shift_views = && $(call openroad_command,$(1),MODE=shift CORNER=ss $(2),views) && $(call openroad_command,$(1),MODE=shift CORNER=tt $(2),views) && $(call openroad_command,$(1),MODE=shift CORNER=ff $(2),views)
report_command = $(OPENROAD) -no_init -exit scripts/report_clocks.tcl
stage_reports = env $(call flow_env,$(1)) $(4) STAGE=$(2) PARASITICS=$(3) CORNER=ss $(report_command) \
  && env $(call flow_env,$(1)) $(4) STAGE=$(2) PARASITICS=$(3) CORNER=ff $(report_command)

# Clock tree, then hold repair at each corner alone, in both modes, then
# reports by corner
# $(2) holds settings for every session, such as the partition's views.
# The top balances its tree on global-route parasitics, on which the
# placement estimate's hold misses are not real, so it repairs hold only in
# the global route stage.
cts_command = sh -c '$(call openroad_command,$(1),$(2),cts) $(call cts_hold_$(1),$(2)) \
  && $(call stage_reports,$(1),4_cts,placement,$(2))'
cts_hold_lbc_port = && $(call openroad_command,lbc_port,$(1) CORNER=ff INPUT=4_1_cts OUTPUT=4_2_hold,hold) \
  && $(call openroad_command,lbc_port,$(1) CORNER=ss INPUT=4_2_hold OUTPUT=4_cts,hold) \
  && $(call openroad_command,lbc_port,$(1) MODE=shift CORNER=ff INPUT=4_cts OUTPUT=4_cts,hold) \
  && $(call openroad_command,lbc_port,$(1) MODE=shift CORNER=ss INPUT=4_cts OUTPUT=4_cts,hold)
cts_hold_lbc_top = && cp $(BUILD)/lbc_top/4_1_cts.odb $(BUILD)/lbc_top/4_cts.odb
grt_command = sh -c '$(call openroad_command,$(1),$(2),grt) $(call grt_hold_$(1),$(2)) && $(call stage_reports,$(1),5_1_grt,global_routing,$(2))'
# The top repairs hold at global route, a corner and a mode at a time,
# with the functional mode at FF, which has the most misses, last.
grt_hold_lbc_top = && $(call openroad_command,lbc_top,$(1) HOLD_CORNER=ss INPUT=5_1_grt,grt) \
  && $(call openroad_command,lbc_top,$(1) MODE=shift HOLD_CORNER=ss INPUT=5_1_grt,grt) \
  && $(call openroad_command,lbc_top,$(1) MODE=shift HOLD_CORNER=ff INPUT=5_1_grt,grt) \
  && $(call openroad_command,lbc_top,$(1) HOLD_CORNER=ff INPUT=5_1_grt,grt)
# An ECO round (flow/eco.tcl) that exits with status 3 found a pin without
# access in detailed routing and runs again, up to five times.
eco_round = { $(1); status=$$$$?; for attempt in 2 3 4 5; do [ $$$$status -eq 3 ] || break; $(1); status=$$$$?; done; [ $$$$status -eq 0 ]; }
# The partition's route stage ends with hold rounds at FF on the routed
# level's extracted parasitics, in mode shift and then in mode func, the
# last routing again in detail if a round changed anything. The tree stage
# repairs hold with a margin of 5 ps on placement estimates, which about
# one endpoint in a hundred loses in routing (flow/hold.tcl).
route_hold_lbc_port = && rm -f $(BUILD)/lbc_port/reports/5_route.clear_*.txt \
  && env $(call flow_env,lbc_port) $(1) STAGE=5_route PARASITICS=extracted CORNER=ff $(report_command) \
  && $(call openroad_command,lbc_port,$(1) MODE=shift CORNER=ff REPAIR=hold INPUT=5_route SPEF=5_route_ff.spef OUTPUT=5_route ROUTE=0,eco) \
  && $(call eco_round,$(call openroad_command,lbc_port,$(1) CORNER=ff REPAIR=hold INPUT=5_route SPEF=5_route_ff.spef OUTPUT=5_route ROUTE=1,eco))
route_command = sh -c '$(call openroad_command,$(1),$(2) $(route_env_$(1)),route) $(call route_hold_$(1),$(2)) && $(call stage_reports,$(1),5_route,extracted,$(2))'
# The top's router stops after 20 iterations: in the first routing of the
# SRAM-aligned floorplan its count fell to about 65 by the tenth and then
# moved between 63 and 110 up to the 26th. What remains goes to the ECO
# rounds and the record.
route_env_lbc_top := ROUTE_ITERATIONS=20

# The top's stages see the routed partition's views.
stage_env_lbc_port :=
stage_env_lbc_top := PARTITION_VIEWS=$(BUILD)/lbc_port/5_route

$(eval $(call flow_stage,lbc_port,synth,1_synth.v,,$(call synth_command,lbc_port,)))
$(eval $(call flow_stage,lbc_port,floorplan,2_floorplan.odb,$(stamp_synth_lbc_port),$(call openroad_command,lbc_port,,floorplan)))
$(eval $(call flow_stage,lbc_port,place,3_place.odb,$(stamp_floorplan_lbc_port),$(call openroad_command,lbc_port,,place)))
$(eval $(call flow_stage,lbc_port,views,lbc_port_FF.lib,$(stamp_place_lbc_port),$(call views_command,lbc_port,)))
$(eval $(call flow_stage,lbc_top,synth,1_synth.v,,$(call synth_command,lbc_top,lbc_port)))

# Clock tree and routing of both levels
# The top waits for the routed partition's views from its floorplan on.
define route_stages
$(eval $(call flow_stage,$(1),cts,4_cts.odb,$(stamp_place_$(1)) $(2),$(call cts_command,$(1),$(stage_env_$(1)))))
$(eval $(call flow_stage,$(1),grt,5_1_grt.odb,$(stamp_cts_$(1)),$(call grt_command,$(1),$(stage_env_$(1)))))
$(eval $(call flow_stage,$(1),route,5_route.odb,$(stamp_grt_$(1)),$(call route_command,$(1),$(stage_env_$(1)))))
endef
$(eval $(call route_stages,lbc_port,))
$(eval $(call flow_stage,lbc_port,views_route,5_route/lbc_port_shift_FF.lib,$(stamp_route_lbc_port),$(call views_command,lbc_port,SOURCE=5_route,$(call shift_views,lbc_port,SOURCE=5_route))))
$(eval $(call flow_stage,lbc_top,floorplan,2_floorplan.odb,$(stamp_synth_lbc_top) $(stamp_views_route_lbc_port),$(call openroad_command,lbc_top,$(stage_env_lbc_top),floorplan)))
$(eval $(call flow_stage,lbc_top,place,3_place.odb,$(stamp_floorplan_lbc_top),$(call openroad_command,lbc_top,$(stage_env_lbc_top),place)))
$(eval $(call route_stages,lbc_top,))

# ECO rounds on the routed top, each on the routed level's extracted
# parasitics at one corner: setup with slew and capacitance at SS, hold in
# shift mode at SS and FF, then hold at FF, which routes the level again in
# detail. A last round repairs slew
# and capacitance on the parasitics extracted after that route, upsizes the
# buffers and inverters that still drive a pin over the slew limit (clock
# pins over 60 ps at SS), repairs setup at SS again without removing hold
# buffers, and routes again only where it changed something.
key_eco_lbc_top := $(call content_key,flow/eco.tcl $(wildcard flow/lbc_top/eco_repair.tcl) scripts/report_clocks.tcl,$(key_route_lbc_top))
eco_command = sh -c 'rm -f $(BUILD)/$(1)/reports/5_eco.clear_*.txt \
  && $(call openroad_command,$(1),$(2) CORNER=ss REPAIR=setup INPUT=5_route SPEF=5_route_ss.spef OUTPUT=5_eco ROUTE=0,eco) \
  && $(call openroad_command,$(1),$(2) MODE=shift CORNER=ss REPAIR=hold INPUT=5_eco SPEF=5_route_ss.spef OUTPUT=5_eco ROUTE=0,eco) \
  && $(call openroad_command,$(1),$(2) MODE=shift CORNER=ff REPAIR=hold INPUT=5_eco SPEF=5_route_ff.spef OUTPUT=5_eco ROUTE=0,eco) \
  && $(call eco_round,$(call openroad_command,$(1),$(2) $(route_env_$(1)) CORNER=ff REPAIR=hold INPUT=5_eco SPEF=5_route_ff.spef OUTPUT=5_eco ROUTE=1,eco)) \
  && env $(call flow_env,$(1)) $(2) STAGE=5_eco PARASITICS=extracted CORNER=ss $(report_command) \
  && $(call eco_round,$(call openroad_command,$(1),$(2) $(route_env_$(1)) CORNER=ss REPAIR=last CLOCK_SLEW_PS=60 DATA_SLEW_PS=320 INPUT=5_eco SPEF=5_eco_ss.spef OUTPUT=5_eco ROUTE=1,eco)) \
  && $(call stage_reports,$(1),5_eco,extracted,$(2))'
$(eval $(call flow_stage,lbc_top,eco,5_eco.odb,$(stamp_route_lbc_top),$(call eco_command,lbc_top,$(stage_env_lbc_top))))

# A hold round at FF after the ECO's last round
# The leaf buffers that the last round puts beside far clock pins delay
# their registers, and in route-top4 that left 3 hold misses at FF, up to
# -16.4 ps. This round repairs them on the parasitics extracted after that
# round and routes again.
key_eco_hold_lbc_top := $(call content_key,flow/eco.tcl $(wildcard flow/lbc_top/eco_repair.tcl) scripts/report_clocks.tcl,$(key_eco_lbc_top) hold ff)
eco_hold_command = sh -c 'rm -f $(BUILD)/$(1)/reports/5_eco_hold.clear_*.txt \
  && $(call eco_round,$(call openroad_command,$(1),$(2) $(route_env_$(1)) CORNER=ff REPAIR=hold INPUT=5_eco SPEF=5_eco_ff.spef OUTPUT=5_eco_hold ROUTE=1,eco)) \
  && $(call stage_reports,$(1),5_eco_hold,extracted,$(2))'
$(eval $(call flow_stage,lbc_top,eco_hold,5_eco_hold.odb,$(stamp_eco_lbc_top),$(call eco_hold_command,lbc_top,$(stage_env_lbc_top))))

# A clock ECO after the hold round
# The tree stage balances the radio_time registers' branch against the
# capture gate on placement estimates, and the routed branch can come out
# faster (flow/lbc_top/clock_eco.tcl). This stage delays that branch on the
# routed database, repairs hold at FF in mode shift and then in mode func,
# and routes again.
key_eco_clock_lbc_top := $(call content_key,flow/lbc_top/clock_eco.tcl flow/eco.tcl $(wildcard flow/lbc_top/eco_repair.tcl) scripts/report_clocks.tcl,$(key_eco_hold_lbc_top))
eco_clock_command = sh -c 'rm -f $(BUILD)/$(1)/reports/5_eco_clock.clear_*.txt \
  && $(call openroad_command,$(1),$(2) INPUT=5_eco_hold SPEF=5_eco_hold_ss.spef OUTPUT=5_eco_clock,lbc_top/clock_eco) \
  && $(call openroad_command,$(1),$(2) MODE=shift CORNER=ff REPAIR=hold INPUT=5_eco_clock SPEF=5_eco_hold_ff.spef OUTPUT=5_eco_clock ROUTE=0,eco) \
  && $(call eco_round,$(call openroad_command,$(1),$(2) $(route_env_$(1)) CORNER=ff REPAIR=hold INPUT=5_eco_clock SPEF=5_eco_hold_ff.spef OUTPUT=5_eco_clock ROUTE=1,eco)) \
  && $(call stage_reports,$(1),5_eco_clock,extracted,$(2))'
$(eval $(call flow_stage,lbc_top,eco_clock,5_eco_clock.odb,$(stamp_eco_hold_lbc_top),$(call eco_clock_command,lbc_top,$(stage_env_lbc_top))))

# Layout pictures of the placed levels
define flow_image
.PHONY: image-$(1)
image-$(1): place-$(1)
	env OUT=$(BUILD)/$(1) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -gui flow/image.tcl > $(BUILD)/$(1)/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/image.log; exit 1; }
	@test -s $(BUILD)/$(1)/3_place.png || { tail -20 $(BUILD)/$(1)/image.log; echo "No picture written"; exit 1; }
	@echo "Picture in $(BUILD)/$(1)/3_place.png"
endef

# Floorplan and scan targets on the placed database
define flow_check
.PHONY: check-floorplan-$(1)
check-floorplan-$(1): place-$(1)
	env BLOCK=$(1) OUT=$(BUILD)/$(1) $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
endef

$(foreach block,lbc_port lbc_top,$(eval $(call flow_image,$(block)))$(eval $(call flow_check,$(block))))

# The check must fail on a copy of the placed partition with one rx_ pin
# moved to the east edge.
.PHONY: check-floorplan-selftest
check-floorplan-selftest: place-lbc_port
	env BLOCK=lbc_port OUT=$(BUILD)/lbc_port CASE_OUT=$(BUILD)/lbc_port/selftest.odb \
	  $(OPENROAD) -no_init -exit tests/cases/floorplan_pin_on_wrong_edge.tcl > $(BUILD)/lbc_port/selftest.log 2>&1
	@if env BLOCK=lbc_port OUT=$(BUILD)/lbc_port ODB=$(BUILD)/lbc_port/selftest.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/lbc_port/selftest_check.log 2>&1; then \
	  echo "FAIL: check_floorplan passed a pin on the wrong edge"; exit 1; \
	elif grep -Eq "^FAIL +pin_sides" $(BUILD)/lbc_port/selftest_check.log; then \
	  grep -E "^FAIL +pin_sides" $(BUILD)/lbc_port/selftest_check.log; \
	  echo "PASS: check_floorplan caught the misplaced pin"; \
	else \
	  tail -20 $(BUILD)/lbc_port/selftest_check.log; echo "FAIL: check_floorplan failed for another reason"; exit 1; \
	fi
