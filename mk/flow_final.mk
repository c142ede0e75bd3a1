# Final stage: fill, final database, netlist, parasitics and GDS

GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef

# Stage keys
# The top's key carries the partition's, since its GDS holds the
# partition's layout.
key_final_lbc_port := $(call content_key,flow/final.tcl scripts/write_gds.py,$(key_route_lbc_port))
key_final_lbc_top := $(call content_key,flow/final.tcl scripts/write_gds.py,$(key_eco_clock_lbc_top) $(key_final_lbc_port))

# Final database and views in OpenROAD, then the stream in KLayout
# The SRAM macros have no layout in the kit and stay empty cells.
gds_command = $(GDS_PYTHON) scripts/write_gds.py --def $(BUILD)/$(1)/6_final.def --top $(1) --out $(BUILD)/$(1)/6_final.gds --allow-empty "fakeregfile_.*" $(2)
final_command = sh -c '$(call openroad_command,$(1),$(stage_env_$(1)) $(final_env_$(1)),final) && $(call gds_command,$(1),$(2))'
# The top's final stage starts from its clock ECO.
final_env_lbc_top := ROUTED=5_eco_clock

top_gds_inputs := --lef $(KIT_LEF_DIR)/fakeregfile_128x64.lef $(KIT_LEF_DIR)/fakeregfile_64x64.lef $(BUILD)/lbc_port/5_route/lbc_port.lef \
  --block lbc_port=$(BUILD)/lbc_port/6_final.gds

$(eval $(call flow_stage,lbc_port,final,6_final.gds,$(stamp_route_lbc_port),$(call final_command,lbc_port,)))
$(eval $(call flow_stage,lbc_top,final,6_final.gds,$(stamp_eco_clock_lbc_top) $(stamp_final_lbc_port),$(call final_command,lbc_top,$(top_gds_inputs))))
