# TOOLS
# The router runs the stock flow's scripts in place of openroad, which only
# draws the pictures from the DEF that the router writes.
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SIM_EXE ?= poppy
VIEW_EXE ?= openroad

SYNTH_EFFORT ?= medium
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Arguments that every call of the stock flow gets, and those of a call that
# draws a picture. The router's tree builder spends skew on timing unless
# -max_skew (ps) bounds it; the flow adds this to the tree's arguments.
CTS_TOOL_OPTIONS := -max_skew 30
# The router's repair also buffers nets against switching neighbours, which
# no limit of the specification asks for. At the top, where most signal
# wires run over the slices, that put 23,616 buffers into the column and
# global routing overflowed, so a hook turns those cures off at the top
# before global routing. The setting stays in the database for the later
# stages.
GRT_HOOK_rxp_top := $(PROJECT_ROOT)/tools/hooks/noise_cures_off.tcl
# The slice's abstract closes every layer in use over the whole slice. With
# the real shapes kept within 1 um of the edges (-edge_detail 1.0 and
# -bloat_factor 1), the wires that join the pins came out as obstructions
# over the pins, and 128 pins had no access point (DRT-0073).
ABSTRACT_LEF_OPTIONS := -bloat_occupied_layers
# The routed repairs give hold delay only to the ends that miss their margin,
# and the port repair lets setup repair spend area on its few ends; both are
# the router's own options, which this hook sets.
REPAIR_OPTIONS_TCL := $(PROJECT_ROOT)/tools/hooks/repair_options.tcl
FLOW_TOOL_ARGS = OPENROAD_EXE=$(shell command -v $(PNR_EXE)) CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)" \
  ABSTRACT_LEF_OPTIONS="$(ABSTRACT_LEF_OPTIONS)" $(if $(GRT_HOOK_$(1)),PRE_GLOBAL_ROUTE_TCL=$(GRT_HOOK_$(1))) \
  REPAIR_OPTIONS_TCL=$(REPAIR_OPTIONS_TCL)
VIEW_TOOL_ARGS = OPENROAD_EXE=$(shell command -v $(VIEW_EXE))

# SYNTHESIS
# $(1) is the level. The libraries and LEFs are those of the flow's slow
# corner, read back from the stock flow so that both agree. Synthesis reads a
# copy of the RTL, from which the equivalence check later builds its
# reference, so that an edit in between cannot part the two. A netlist that
# synthesis finished replaces every result of the layout, so that no stage of
# an older run is left; a failed synthesis leaves them as they were.
define synthesis_rule
$(eval $(call stamp_rule,synth_$(1),$(RTL_$(1)) $(PROJECT_ROOT)/constraints/$(1).sdc $(PROJECT_ROOT)/tools/synth.tcl \
  $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/asap7.mk))
$(call results,$(1))/1_2_yosys.v: $(call stamp,synth_$(1)) $(call work,$(1))/floorplan/floorplan.mk $(ABSTRACT_$(1))
	$(call synthesis_run,$(1),$(call work,$(1))/synth,$(PROJECT_ROOT))
	rm -rf $(call results,$(1)) $(call reports,$(1)) $(call logs,$(1))
	mkdir -p $(call results,$(1)) $(call reports,$(1)) $(call logs,$(1))
	cp $(call work,$(1))/synth/1_2_yosys.v $(call results,$(1))/
	cp $(call work,$(1))/synth/reports/* $(call reports,$(1))/
	cp $(PROJECT_ROOT)/constraints/$(1).sdc $(call results,$(1))/1_2_yosys.sdc
endef

# One synthesis of level $(1) in the folder $(2), from the copy of the RTL
# that lies under the folder $(3) (the project, or a patched copy of it).
define synthesis_run
rm -rf $(2)
	mkdir -p $(2)/stages $(2)/reports $(2)/rtl
	cd $(3) && cp --parents $(RTL_$(1)) $(2)/rtl/
	cd $(2)/rtl && env DESIGN_NAME=$(1) NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIBS="$$$$($(call flow_value,$(1),SLOW_LIB_FILES))" \
	  SYNTH_LEFS="$$$$($(call flow_value,$(1),TECH_LEF SC_LEF ADDITIONAL_LEFS))" \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_VERILOG="$(RTL_$(1))" SYNTH_BLACKBOXES="$(BLOCKS_$(1))" SYNTH_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc \
	  SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2)/reports \
	  SYNTH_NETLIST=$(2)/1_2_yosys.v \
	  $(SYNTH_EXE) --run-record $(2)/1_2_yosys.run.json $(PROJECT_ROOT)/tools/synth.tcl \
	  > $(2)/1_2_yosys.log 2>&1 || (tail -40 $(2)/1_2_yosys.log; exit 1)
	grep -E "FLOW-04|^(cells|registers|area|worst slack)" $(2)/1_2_yosys.log
endef

# EQUIVALENCE
# $(1) is the level and $(2) the stage whose netlist is proved against the
# RTL. The checker refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one folder below. Scan
# is compared in functional mode: scan_en is held low and the scan outputs
# are taken off both designs.
define equivalence_rule
$(call work,$(1))/equiv/$(2).verdict: $(call results,$(1))/$(2).v
	rm -rf $(call work,$(1))/equiv/$(2) && mkdir -p $(call work,$(1))/equiv/$(2)/in
	cd $(call work,$(1))/synth/rtl && $(SYNTH_EXE) ref --top $(1) $$$$(for lib in $$$$($(call flow_value,$(1),SLOW_LIB_FILES)); do echo --lib $$$$lib; done) \
	  --remove-port scan_out -o $(call work,$(1))/equiv/$(2)/in/ref.v $(RTL_$(1)) > $(call work,$(1))/equiv/$(2)/ref.log 2>&1 \
	  || (tail -20 $(call work,$(1))/equiv/$(2)/ref.log; exit 1)
	$(PYTHON) $(PROJECT_ROOT)/scripts/remove_ports.py --top $(1) --port scan_out $(call results,$(1))/$(2).v \
	  > $(call work,$(1))/equiv/$(2)/in/net.v
	cp -r $(call work,$(1))/synth/stages $(call work,$(1))/equiv/$(2)/in/stages
	cd $$$$(realpath $(call work,$(1))/equiv/$(2)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$$($(call flow_value,$(1),SLOW_LIB_FILES) | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(CLOCKS_$(1))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$$$?; tail -15 equiv.log; exit $$$$status
	touch $$@
endef

# EQUIVALENCE OF AN ECO
# The ECO's final netlist $(3) is proved against the synthesis of the patched
# RTL in the folder $(2), in functional mode as above. Both are netlists of
# library cells, so the slices and macros are compared at their pins. The
# checker holds top inputs only, so the buffer pins $(4) (INSTANCE/PIN),
# which the scan swap feeds from another source than scan_en, take scan_en
# in the netlist's copy. Its rule on clock pulses is off, since the top has
# two clocks and clock gates.
define eco_equivalence_rule
$(2)/equiv/6_final.verdict: $(3) $(2)/synth/1_2_yosys.v
	rm -rf $(2)/equiv/6_final && mkdir -p $(2)/equiv/6_final/in
	$(PYTHON) $(PROJECT_ROOT)/scripts/remove_ports.py --top $(1) --port scan_out $(2)/synth/1_2_yosys.v \
	  > $(2)/equiv/6_final/in/ref.v
	$(PYTHON) $(PROJECT_ROOT)/scripts/remove_ports.py --top $(1) --port scan_out $(3) > $(2)/equiv/6_final/in/net.v
	for held in $(4); do \
	  sed -E -i "/ $$$${held%/*} \(/,/\);/ s/\.$$$${held#*/}\([^)]*\)/.$$$${held#*/}(scan_en)/" $(2)/equiv/6_final/in/net.v; \
	done
	cd $$$$(realpath $(2)/equiv/6_final) && { \
	  echo "input_paths: ['in/ref.v', 'in/net.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$$($(call flow_value,$(1),SLOW_LIB_FILES) | sed -e "s/\([^ ]*\)/'\1'/g" -e 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "clock: [$(CLOCKS_$(1))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	} > job.yaml && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$$$?; tail -15 equiv.log; exit $$$$status
	touch $$@
endef
