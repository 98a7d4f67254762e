PROJECT_ROOT := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD := $(PROJECT_ROOT)/build

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES ?= 8
PYTHON ?= python3
# The viewer leaves out cells smaller than a pixel, so pictures are drawn
# three times as wide and then reduced.
IMAGE_SHRINK ?= magick

.PHONY: all
all: slice-place

# LEVELS AND SOURCES
# Each level's RTL is the file list of its design description, which sign-off
# reads too.
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
RTL_rxp_slice := $(call design_files,rxp_slice)
RTL_rxp_top := $(call design_files,rxp_top)
MACROS_rxp_slice := fakeregfile_128x64 fakeram_256x64
MACROS_rxp_top := fakeram7_256x256 fakeram7_64x256
BLOCKS_rxp_top := rxp_slice
CLOCKS_rxp_slice := clk
CLOCKS_rxp_top := clk, tck

work = $(BUILD)/$(1)
results = $(BUILD)/$(1)/results/asap7/$(1)/base
reports = $(BUILD)/$(1)/reports/asap7/$(1)/base
logs = $(BUILD)/$(1)/logs/asap7/$(1)/base

# The stock flow, for one level. It never synthesizes: the netlist and SDC
# that it would make are passed as old files. It runs one step at a time
# even under make -j, because some of its files come out of another step's
# recipe with no rule of their own.
flow = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile -f $(PROJECT_ROOT)/flow/print.mk \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk WORK_HOME=$(call work,$(1)) \
  NUM_CORES=$(NUM_CORES) RTL_FILES="$(addprefix $(PROJECT_ROOT)/,$(RTL_$(1)))" $(FLOW_TOOL_ARGS) \
  -o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc
flow_value = $(call flow,$(1)) -s print-value VALUE_NAMES="$(2)"

# CONTENT STAMPS
# A stage depends on stamps of its sources, not on the sources themselves. A
# stamp is rewritten only when the content of its files changes, so an edit
# reruns the stage and a newer date alone (a fresh checkout, a copy) does
# not. $(1) names the stamp, $(2) lists its files.
STAMPS := $(BUILD)/stamps
stamp = $(STAMPS)/$(1).sha
define stamp_rule
$(call stamp,$(1)): stamps-force
	@mkdir -p $(STAMPS)
	@cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(2)) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: stamps-force
stamps-force:

include tools/tools.mk
-include model/murphi/model.mk
-include tests/tests.mk
-include tests/trace/trace.mk
-include tests/formal/formal.mk
include signoff.mk
-include checks.mk
include eco/eco.mk
-include tests/look/look.mk
-include tests/ring_index/ring_index.mk

# FLOORPLAN PLAN
# The top's plan places the slice by the size of its abstract.
ABSTRACT_rxp_top := $(call results,rxp_slice)/rxp_slice.lef
define plan_rule
$(call work,$(1))/floorplan/floorplan.mk: $(call stamp,plan) $(ABSTRACT_$(1))
	$(PYTHON) $(PROJECT_ROOT)/flow/floorplan.py $(1) $(addprefix --lef-dir ,$(dir $(ABSTRACT_$(1)))) \
	  --out $(call work,$(1))/floorplan/new
	for file in floorplan.mk floorplan.tcl; do \
	  cmp -s $(call work,$(1))/floorplan/new/$$$$file $(call work,$(1))/floorplan/$$$$file \
	    || cp $(call work,$(1))/floorplan/new/$$$$file $(call work,$(1))/floorplan/$$$$file; \
	done
endef
$(eval $(call stamp_rule,plan,$(PROJECT_ROOT)/flow/floorplan.py))

# SLICE ABSTRACT
# One session for each corner, from the stage named here: the routed slice,
# with its extracted parasitics. The slice's insertion delay at the slow
# corner goes with it, for the top's clock tree.
SLICE_ABSTRACT_SOURCE ?= 6_final
$(eval $(call stamp_rule,abstract,$(PROJECT_ROOT)/flow/write_abstract.tcl $(PROJECT_ROOT)/flow/clock_map.tcl))
$(call results,rxp_slice)/rxp_slice.lef: $(call results,rxp_slice)/$(SLICE_ABSTRACT_SOURCE).odb $(call stamp,abstract)
	for corner in slow typ fast; do \
	  $(call flow,rxp_slice) RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(SLICE_ABSTRACT_SOURCE) CORNERS=$$corner \
	    CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/rxp_slice.sdc run > /dev/null || exit 1; \
	done
	$(call flow,rxp_slice) RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_map.tcl RUN_LOG_NAME_STEM=abstract_clock_map \
	  CHECK_STAGE=$(SLICE_ABSTRACT_SOURCE) CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/rxp_slice.sdc \
	  CLOCK_MAP_FILE=$(call work,rxp_slice)/clock_map_$(SLICE_ABSTRACT_SOURCE).tsv \
	  CLOCK_INSERTION_FILE=$(call results,rxp_slice)/rxp_slice_clock_insertion.txt run | grep "^clock map: insertion"

# HARDENED BLOCKS
# A block's GDS gets its via cells renamed with the block's name, so that
# the top's GDS merge cannot join one of them with a via of the same name
# that the top generates with other shapes (flow/prefix_vias.py).
BLOCK_rxp_slice := 1
$(eval $(call stamp_rule,gds_names,$(PROJECT_ROOT)/flow/prefix_vias.py))

# PORT REPAIR
# The top's routed and filled database is repaired once more in sign-off's
# modes before its final reports and GDS, one session for each step named
# here as mode:corner:check:margin:port[:parasitics[:setup]]: the margin of
# every end and a stricter hold budget of the output ports (ps); the
# parasitics that the session times (own: the router's extraction; def:
# sign-off's reading of the layout; flat: the same with the port budgets of
# the own check flat-timing, flow/port_eco.tcl); and, where both corners
# are loaded (both), the setup slack that hold repair keeps at the slow one.
# The setup steps come first, since their repairs speed up input paths. The
# first hold steps time the router's extraction, and a setup step on the
# flow's own constraints (mode flow), which the final stage's check reads,
# mends what they took. The last two repair hold where sign-off and the own
# check read it, with setup guarded for the flow's 28 ps of extra input
# budget and for the router's extraction, which reads those paths better:
# cp_valid's path to u_prefetch.completed, both hold- and setup-critical,
# came to -2.3 ps in the flow's final check with a guard of 60 ps. The func
# step mends the inputs that sign-off read short of hold at FF (top run 50:
# 433 ends, cp_valid to u_cp_stage.out_valid -24.3 ps); its 4 ps of margin
# cover the own check's reading into the slices' netlists, 1.1 ps worse on
# scan_in[7]. The shift step mends the outputs that the own check read short
# there (767 ends, hw_queue[6] -34.9 ps).
PORT_ECO_rxp_top := func:slow:setup:5:0 shift:slow:setup:5:0 shift:fast:hold:0:15 func:fast:hold:2:0 flow:slow:setup:2:0 func:both:hold:4:0:def:70 shift:both:hold:2:0:flat:60
# A gate on a failing path from a slice's pin to a port that stands more
# than this (um) off the straight line between the two is moved onto it.
PORT_ECO_DETOUR := 10
$(eval $(call stamp_rule,port_eco,$(PROJECT_ROOT)/flow/port_eco.tcl $(PROJECT_ROOT)/flow/extract_def.tcl $(PROJECT_ROOT)/flow/cut_resistance.tcl $(REPAIR_OPTIONS_TCL)))
# The steps themselves are settings of this file, so they get a stamp of
# their own.
$(STAMPS)/port_eco_steps.txt: stamps-force
	@mkdir -p $(STAMPS)
	@echo "$(foreach level,rxp_slice rxp_top,$(level): $(PORT_ECO_$(level))) detour $(PORT_ECO_DETOUR)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
define port_eco
rm -f $(call results,$(1))/6_*
	$(call flow,$(1)) $(call results,$(1))/6_1_fill.odb $(call results,$(1))/6_1_fill.sdc
	$(call port_eco_steps,$(1),$(call results,$(1)),$(call flow,$(1)),$(PORT_ECO_$(1)))
endef

# The steps $(4) on the database 6_1_fill.odb in the folder $(2), each a
# session of the flow call $(3)
define port_eco_steps
for step in $(4); do \
	  set -- $$$$(echo $$$$step | tr : ' '); \
	  sdc=$(PROJECT_ROOT)/constraints/$(1)_$$$$1.sdc; test $$$$1 = flow && sdc=$(PROJECT_ROOT)/constraints/$(1).sdc; \
	  corners=$$$$2; test $$$$2 = both && corners="slow fast"; \
	  name=$$$$1_$$$$2_$$$$3; test "$$$${6:-own}" = own || name=$$$${name}_$$$$6; \
	  env ECO_NAME=$$$$name ECO_SDC=$$$$sdc ECO_CHECK=$$$$3 ECO_MARGIN=$$$$4 ECO_PORT_HOLD=$$$$5 ECO_DETOUR=$(PORT_ECO_DETOUR) \
	    ECO_PARASITICS=$$$${6:-own} ECO_SETUP_MARGIN=$$$${7:-0} \
	    ECO_INPUT=$(2)/6_1_fill.odb ECO_OUTPUT=$(2)/6_1_fill_eco.odb \
	    $(3) CORNERS="$$$$corners" RUN_SCRIPT=$(PROJECT_ROOT)/flow/port_eco.tcl RUN_LOG_NAME_STEM=6_eco_$$$$name run \
	    | grep -E '^(\[INFO FLW-09[89]|\[ERROR|  +-?[0-9])' || exit 1; \
	  test -s $(2)/6_1_fill_eco.odb || exit 1; \
	  mv $(2)/6_1_fill_eco.odb $(2)/6_1_fill.odb; \
	done
endef

# LAYOUT THROUGH PLACEMENT
# Any change upstream reruns the flow from the netlist, so that no stage is
# left from an older run. The scripts of the checks, pictures and abstract
# are not part of the layout.
FLOW_SOURCES := $(filter-out %/check_placed.tcl %/check_clocked.tcl %/clock_map.tcl %/save_image.tcl %/write_abstract.tcl \
  %/write_netlist.tcl %/port_eco.tcl %/extract_def.tcl %/cut_resistance.tcl %/eco_patch.tcl %/eco_finish.tcl, \
  $(wildcard $(PROJECT_ROOT)/flow/*.tcl $(PROJECT_ROOT)/flow/*.mk))
define layout_rule
$(call results,$(1))/3_3_place_gp.odb: $(call results,$(1))/1_2_yosys.v $(call work,$(1))/floorplan/floorplan.mk \
    $(call stamp,layout_$(1))
	rm -f $(call results,$(1))/[2-6]_* $(call results,$(1))/1_synth.*
	$(call flow,$(1)) $(call results,$(1))/3_3_place_gp.odb

$(call results,$(1))/3_place.odb: $(call results,$(1))/3_3_place_gp.odb
	$(call flow,$(1)) $(call results,$(1))/3_place.odb

$(call results,$(1))/3_3_place_gp.v: $(call work,$(1))/checked_3_3_place_gp

# Clock tree, global and detailed routing, and the final stage with its GDS,
# each from the stage before
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb
	$(call flow,$(1)) $$@

$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb
	$(call flow,$(1)) $$@

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	$(call flow,$(1)) $$@

$(call results,$(1))/6_final.gds: $(call results,$(1))/5_route.odb $(if $(BLOCK_$(1)),$(call stamp,gds_names)) \
    $(if $(PORT_ECO_$(1)),$(call stamp,port_eco) $(STAMPS)/port_eco_steps.txt)
	$(if $(PORT_ECO_$(1)),$(call port_eco,$(1)))
	$(call flow,$(1)) $$@
	$(if $(BLOCK_$(1)),$(PYTHON) $(PROJECT_ROOT)/flow/prefix_vias.py $$@ $(1)_)

$(call results,$(1))/6_final.odb $(call results,$(1))/6_final.def: $(call results,$(1))/6_final.gds ;

# Constraints, macros, supplies and the floorplan, held after global placement
$(call work,$(1))/checked_3_3_place_gp: $(call results,$(1))/3_3_place_gp.odb $(call stamp,checks)
	$(call flow,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check \
	  CHECK_STAGE=3_3_place_gp CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc run
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py $(1) $(call results,$(1))/3_3_place_gp.def \
	  $(addprefix --lef-dir ,$(dir $(ABSTRACT_$(1)))) --config $(PROJECT_ROOT)/flow/$(1)/config.mk --limits $(PROJECT_ROOT)/signoff/$(1).limits.toml
	touch $$@

# Timing of the detailed placement, and its picture
$(call work,$(1))/checked_3_place: $(call results,$(1))/3_place.odb $(call stamp,checks)
	$(call flow,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_placed.tcl RUN_LOG_NAME_STEM=3_check \
	  CHECK_STAGE=3_place CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc run
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py $(1) $(call results,$(1))/3_place.def --placed \
	  $(addprefix --lef-dir ,$(dir $(ABSTRACT_$(1)))) --config $(PROJECT_ROOT)/flow/$(1)/config.mk --limits $(PROJECT_ROOT)/signoff/$(1).limits.toml
	QT_QPA_PLATFORM=offscreen $(call flow,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_image CHECK_STAGE=3_place IMAGE_WIDTH=1200 IMAGE_FILE=$(call work,$(1))/3_place_full.png \
	  $(VIEW_TOOL_ARGS) run
	$(IMAGE_SHRINK) $(call work,$(1))/3_place_full.png -resize 400x -colors 64 $(call work,$(1))/3_place.png
	touch $$@
endef

# Timing with the tree and the stage's parasitics, hold-buffer area, and the
# router's overflow and violations where the stage has them. $(1) is the
# level, $(2) the stage and $(3) the file that the stage ends with.
define clocked_check_rule
$(call work,$(1))/checked_$(2): $(call results,$(1))/$(3) $(call stamp,checks)
	$(call flow,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_clocked.tcl RUN_LOG_NAME_STEM=$(2)_check \
	  CHECK_STAGE=$(2) CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/$(1).sdc run
	touch $$@
endef

$(foreach level,rxp_slice rxp_top,$(eval $(call stamp_rule,layout_$(level),$(FLOW_SOURCES) \
  $(wildcard $(PROJECT_ROOT)/flow/$(level)/*) $(wildcard $(PROJECT_ROOT)/tools/hooks/*.tcl))))
$(eval $(call stamp_rule,checks,$(addprefix $(PROJECT_ROOT)/,flow/check_placed.tcl flow/check_clocked.tcl \
  flow/save_image.tcl scripts/check_floorplan.py)))
$(foreach level,rxp_slice rxp_top,$(eval $(call plan_rule,$(level))))
$(foreach level,rxp_slice rxp_top,$(eval $(call synthesis_rule,$(level))))
$(foreach level,rxp_slice rxp_top,$(eval $(call layout_rule,$(level))))
$(foreach level,rxp_slice rxp_top,$(eval $(call equivalence_rule,$(level),3_3_place_gp)))
$(foreach level,rxp_slice rxp_top,$(eval $(call clocked_check_rule,$(level),4_cts,4_cts.odb)))
$(foreach level,rxp_slice rxp_top,$(eval $(call clocked_check_rule,$(level),5_1_grt,5_1_grt.odb)))
$(foreach level,rxp_slice rxp_top,$(eval $(call clocked_check_rule,$(level),5_route,5_route.odb)))
$(foreach level,rxp_slice rxp_top,$(eval $(call clocked_check_rule,$(level),6_final,6_final.gds)))

# FUNCTIONAL ECO
# A change of the top's RTL goes into the released routed top as a patch:
# the patched RTL is synthesized, the compare points whose fan-in differs
# from the release's synthesis get new cones in a copy of the released
# database, and the port repair and final stage run on it in the flow
# variant $(ECO_VARIANT). The slices are not touched. Each step reruns only
# when the content of its inputs changes.
ECO_VARIANT := $(ECO_NAME)
ECO_DIR := $(ECO_SOURCES)
ECO_RESULTS := $(call work,rxp_top)/results/asap7/rxp_top/$(ECO_VARIANT)
ECO_REPORTS := $(call work,rxp_top)/reports/asap7/rxp_top/$(ECO_VARIANT)
ECO_LOGS := $(call work,rxp_top)/logs/asap7/rxp_top/$(ECO_VARIANT)
# The variant starts from the patched database, so the files of the stages
# before it are given as old.
eco_flow = $(call flow,rxp_top) FLOW_VARIANT=$(ECO_VARIANT) \
  $(foreach file,6_1_fill.odb 6_1_fill.sdc 5_route.sdc,-o $(ECO_RESULTS)/$(file))
# New leaf buffers of the clock tree take at most this many sinks, and are
# of the kind of the full leaf beside them, or of the release's commonest
# leaf buffer under a new clock gate.
ECO_LEAF_SINKS := 40
ECO_LEAF_BUFFER := BUFx12f_ASAP7_75t_L
# New cells are spread to this density around the cones that they replace.
# A patch of more gates than ECO_FULL_ROUTE is routed anew as a whole.
ECO_PLACE_DENSITY := 0.5
ECO_FULL_ROUTE := 3000

$(eval $(call stamp_rule,eco_cones,$(PROJECT_ROOT)/scripts/eco_cones.py $(PROJECT_ROOT)/scripts/signoff/netlist.py))
$(eval $(call stamp_rule,eco_patch,$(PROJECT_ROOT)/flow/eco_patch.tcl $(REPAIR_OPTIONS_TCL)))
$(eval $(call stamp_rule,eco_finish,$(PROJECT_ROOT)/flow/eco_finish.tcl))
$(eval $(call stamp_rule,eco_summary,$(PROJECT_ROOT)/scripts/eco_compare.py))

# Written only where their content changes
define content_stamp
cd $(dir $(1)) && sha256sum $(2) > $(notdir $(1)).new
	if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

define eco_rule
$(ECO_DIR)/rtl.done: $(ECO_SOURCES)/patched
	$(call content_stamp,$(ECO_DIR)/rtl.sha,$$$$(cd $(ECO_DIR) && find rtl -type f | sort))
	touch $$@
$(ECO_DIR)/rtl.sha: $(ECO_DIR)/rtl.done ;

$(ECO_DIR)/synth/1_2_yosys.v: $(ECO_DIR)/rtl.sha $(call stamp,synth_rxp_top) $(call work,rxp_top)/floorplan/floorplan.mk \
    $(ABSTRACT_rxp_top)
	$(call synthesis_run,rxp_top,$(ECO_DIR)/synth,$(ECO_DIR))
$(ECO_DIR)/netlist.sha: $(ECO_DIR)/synth/1_2_yosys.v
	$(call content_stamp,$(ECO_DIR)/netlist.sha,synth/1_2_yosys.v)

$(ECO_DIR)/cones/patch.tcl: $(ECO_DIR)/netlist.sha $(call results,rxp_top)/1_2_yosys.v $(call results,rxp_top)/6_final.v \
    $(call stamp,eco_cones)
	mkdir -p $(ECO_DIR)/cones
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_cones.py --top rxp_top --prefix $(ECO_VARIANT)_ \
	  --old $(call results,rxp_top)/1_2_yosys.v --new $(ECO_DIR)/synth/1_2_yosys.v --database $(call results,rxp_top)/6_final.v \
	  $$$$(for lib in $$$$($(call flow_value,rxp_top,SLOW_LIB_FILES)); do echo --lib $$$$lib; done) \
	  --patch $(ECO_DIR)/cones/patch.tcl.new --json $(ECO_DIR)/cones/patch.json --summary $(ECO_DIR)/cones/summary.txt
	if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi

# The patch session, on a copy of the released final database. The final
# stage's check reads the global route's log and the router's report of the
# release, beside those of the patch and the port repair.
$(ECO_RESULTS)/6_eco_patch.odb: $(ECO_DIR)/cones/patch.tcl $(call results,rxp_top)/6_final.odb $(call stamp,eco_patch)
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(call results,rxp_top)/6_final.odb $(ECO_RESULTS)/
	cp $(call reports,rxp_top)/5_route_drc.rpt $(ECO_REPORTS)/
	cp $(call logs,rxp_top)/5_1_grt.log $(ECO_LOGS)/
	env ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_OUTPUT=$(ECO_RESULTS)/6_eco_patch_out.odb ECO_PATCH_TCL=$(ECO_DIR)/cones/patch.tcl \
	  ECO_LEAF_SINKS=$(ECO_LEAF_SINKS) ECO_LEAF_BUFFER=$(ECO_LEAF_BUFFER) ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_FULL_ROUTE=$(ECO_FULL_ROUTE) ECO_DRC_REPORT=$(ECO_REPORTS)/6_eco_patch_drc.rpt \
	  $(eco_flow) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco_patch run \
	  > $(ECO_DIR)/6_eco_patch.log 2>&1 || (grep -E "ERROR|Error" $(ECO_DIR)/6_eco_patch.log | tail -20; exit 1)
	grep -E "^\[INFO FLW-099" $(ECO_DIR)/6_eco_patch.log
	rm -f $(ECO_RESULTS)/6_final.odb
	mv $(ECO_RESULTS)/6_eco_patch_out.odb $$@

# The release's port repair, a last repair of both corners on the flow's
# constraints (flow/eco_finish.tcl), and the final stage
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_eco_patch.odb $(call stamp,port_eco) $(STAMPS)/port_eco_steps.txt \
    $(call stamp,eco_finish)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds $(ECO_LOGS)/6_report.* $(ECO_REPORTS)/6_eco_[fs]*
	cp $(ECO_RESULTS)/6_eco_patch.odb $(ECO_RESULTS)/6_1_fill.odb
	$(call port_eco_steps,rxp_top,$(ECO_RESULTS),$(eco_flow),$(PORT_ECO_rxp_top))
	env ECO_INPUT=$(ECO_RESULTS)/6_1_fill.odb ECO_OUTPUT=$(ECO_RESULTS)/6_1_fill_eco.odb \
	  $(eco_flow) RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco_finish.tcl RUN_LOG_NAME_STEM=6_eco_finish run \
	  > $(ECO_DIR)/6_eco_finish.log 2>&1 || (grep -E "ERROR|Error" $(ECO_DIR)/6_eco_finish.log | tail -20; exit 1)
	grep -E "^\[INFO FLW-096" $(ECO_DIR)/6_eco_finish.log
	mv $(ECO_RESULTS)/6_1_fill_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	$(eco_flow) $$@

$(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_final.gds ;

$(ECO_DIR)/checked_6_final: $(ECO_RESULTS)/6_final.gds $(call stamp,checks)
	$(eco_flow) RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_clocked.tcl RUN_LOG_NAME_STEM=6_final_check \
	  CHECK_STAGE=6_final CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/rxp_top.sdc run > $(ECO_DIR)/6_final_check.log 2>&1; \
	  status=$$$$?; grep -E "^(cells|hold buffers|global route|unrouted|router violations|tns|worst slack|check of|FAULT)" \
	  $(ECO_DIR)/6_final_check.log; exit $$$$status
	touch $$@

$(ECO_DIR)/summary.txt: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/checked_6_final $(call stamp,eco_summary)
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_compare.py $(call results,rxp_top)/6_final.def $(ECO_RESULTS)/6_final.def \
	  --cones $(ECO_DIR)/cones/summary.txt --reports $(call reports,rxp_top) $(ECO_REPORTS) > $$@.new
	mv $$@.new $$@
endef
$(eval $(call eco_rule))
# The top's scan flops take their enable through this buffer pin, which
# sign-off holds low with scan_en.
ECO_SCAN_ENABLE_PINS := scan_en_flops_buffer/A
$(eval $(call eco_equivalence_rule,rxp_top,$(ECO_DIR),$(ECO_RESULTS)/6_final.v,$(ECO_SCAN_ENABLE_PINS)))

# The cells that the patch removed, moved or hung on the clock tree, which
# the ECO's sign-off exempts from its frozen check
$(ECO_DIR)/frozen.toml: $(ECO_RESULTS)/6_final.def $(call results,rxp_top)/6_final.def $(PROJECT_ROOT)/scripts/eco_frozen.py
	$(PYTHON) $(PROJECT_ROOT)/scripts/eco_frozen.py $(call results,rxp_top)/6_final.def $(ECO_RESULTS)/6_final.def --out $@.new
	mv $@.new $@

.PHONY: eco
eco: $(ECO_DIR)/summary.txt $(ECO_DIR)/equiv/6_final.verdict $(ECO_DIR)/frozen.toml
	cat $(ECO_DIR)/summary.txt
	tail -3 $(ECO_DIR)/equiv/6_final/equiv.log

# CLOCK MAP
# Each clock sink's arrival and slew at the slow corner, in ps, with its row, region
# and driving gate, for a stage named by MAP_STAGE (4_cts by default).
MAP_STAGE ?= 4_cts
.PHONY: slice-clock-map top-clock-map
slice-clock-map top-clock-map: %-clock-map:
	$(call flow,rxp_$*) RUN_SCRIPT=$(PROJECT_ROOT)/flow/clock_map.tcl RUN_LOG_NAME_STEM=$(MAP_STAGE)_clock_map \
	  CHECK_STAGE=$(MAP_STAGE) CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/rxp_$*.sdc \
	  CLOCK_MAP_FILE=$(call work,rxp_$*)/clock_map_$(MAP_STAGE).tsv run | grep "^clock map:"

# TARGETS
# Each level from synthesis to its GDS, stage by stage
.PHONY: slice-synth slice-gp slice-equiv slice-place slice-cts slice-grt slice-route slice-final slice-abstract
.PHONY: top-synth top-gp top-equiv top-place top-cts top-grt top-route top-final
slice-synth: $(call results,rxp_slice)/1_2_yosys.v
slice-gp: $(call work,rxp_slice)/checked_3_3_place_gp
slice-equiv: $(call work,rxp_slice)/equiv/3_3_place_gp.verdict
slice-place: $(call work,rxp_slice)/checked_3_place
slice-cts: $(call work,rxp_slice)/checked_4_cts
slice-grt: $(call work,rxp_slice)/checked_5_1_grt
slice-route: $(call work,rxp_slice)/checked_5_route
slice-final: $(call work,rxp_slice)/checked_6_final
slice-abstract: $(call results,rxp_slice)/rxp_slice.lef
top-synth: $(call results,rxp_top)/1_2_yosys.v
top-gp: $(call work,rxp_top)/checked_3_3_place_gp
top-equiv: $(call work,rxp_top)/equiv/3_3_place_gp.verdict
top-place: $(call work,rxp_top)/checked_3_place
top-cts: $(call work,rxp_top)/checked_4_cts
top-grt: $(call work,rxp_top)/checked_5_1_grt
top-route: $(call work,rxp_top)/checked_5_route
top-final: $(call work,rxp_top)/checked_6_final

# SIGN-OFF'S EARLY RUNS
# The slice is judged on its global placement, the top on its netlist.
.PHONY: early-slice early-top
early-slice: $(call work,rxp_slice)/checked_3_3_place_gp
	signoff run signoff/rxp_slice.toml --early build/rxp_slice/results/asap7/rxp_slice/base/3_3_place_gp.def
early-top: $(call results,rxp_top)/1_2_yosys.v
	signoff run signoff/rxp_top.toml --early build/rxp_top/results/asap7/rxp_top/base/1_2_yosys.v

# CHECKS
# Other make includes add their own prerequisites to check.
.PHONY: check flow-check
check: flow-check
flow-check: slice-gp slice-equiv check-floorplan-cases early-slice early-top

# The floorplan check must fail on each case of a bad floorplan.
.PHONY: check-floorplan-cases
check-floorplan-cases: $(call work,rxp_slice)/checked_3_3_place_gp
	sed -f tests/cases/check_floorplan/turned_macro.sed $(call results,rxp_slice)/3_3_place_gp.def \
	  > $(call work,rxp_slice)/turned_macro.def
	! $(PYTHON) scripts/check_floorplan.py rxp_slice $(call work,rxp_slice)/turned_macro.def \
	  --config flow/rxp_slice/config.mk --limits signoff/rxp_slice.limits.toml > $(call work,rxp_slice)/turned_macro.log
	grep -E "^FAIL: macros: .* is R0, the plan has MY" $(call work,rxp_slice)/turned_macro.log
	@echo "check-floorplan-cases: 1 passed, 0 failed"

# The final stage's check must fail on a routed slice whose first signal
# net has lost its wires.
FINAL_CASE_DIR := $(call work,rxp_slice)/cases
.PHONY: check-final-cases
check-final-cases: $(call work,rxp_slice)/checked_6_final
	mkdir -p $(FINAL_CASE_DIR)
	$(call flow,rxp_slice) RUN_SCRIPT=$(PROJECT_ROOT)/tests/cases/check_final/unrouted_net.tcl RUN_LOG_NAME_STEM=case_unrouted \
	  CASE_INPUT=$(call results,rxp_slice)/6_final.odb CASE_OUTPUT=$(FINAL_CASE_DIR)/unrouted.odb run | grep "^case:"
	! $(call flow,rxp_slice) RUN_SCRIPT=$(PROJECT_ROOT)/flow/check_clocked.tcl RUN_LOG_NAME_STEM=case_unrouted_check \
	  CHECK_STAGE=6_final CHECK_DB=$(FINAL_CASE_DIR)/unrouted.odb CONSTRAINTS_SDC=$(PROJECT_ROOT)/constraints/rxp_slice.sdc \
	  run > $(FINAL_CASE_DIR)/unrouted.log 2>&1
	grep -E "^FAULT: net .* has no detailed route" $(FINAL_CASE_DIR)/unrouted.log
	@echo "check-final-cases: 1 passed, 0 failed"

# PICTURES OF THE ROUTED LEVELS
# runs/ keeps a small copy of each.
define picture_rule
$(call work,$(1))/6_final.png: $(call results,$(1))/6_final.gds $(call stamp,checks)
	QT_QPA_PLATFORM=offscreen $(call flow,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_image CHECK_STAGE=6_final IMAGE_WIDTH=1200 IMAGE_FILE=$(call work,$(1))/6_final_full.png \
	  $(VIEW_TOOL_ARGS) run
	$(IMAGE_SHRINK) $(call work,$(1))/6_final_full.png -resize 400x -colors 64 $$@
endef
$(foreach level,rxp_slice rxp_top,$(eval $(call picture_rule,$(level))))

.PHONY: pictures
pictures: $(call work,rxp_slice)/6_final.png $(call work,rxp_top)/6_final.png
	cp $(call work,rxp_slice)/6_final.png runs/rxp_slice_routed.png
	cp $(call work,rxp_top)/6_final.png runs/rxp_top_routed.png

# The ECO'd top's picture
.PHONY: picture-eco
picture-eco: $(ECO_DIR)/6_final.png
	cp $(ECO_DIR)/6_final.png runs/rxp_top_$(ECO_NAME)_routed.png

$(ECO_DIR)/6_final.png: $(ECO_RESULTS)/6_final.gds $(call stamp,checks)
	QT_QPA_PLATFORM=offscreen $(eco_flow) RUN_SCRIPT=$(PROJECT_ROOT)/flow/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_image CHECK_STAGE=6_final IMAGE_WIDTH=1200 IMAGE_FILE=$(ECO_DIR)/6_final_full.png \
	  $(VIEW_TOOL_ARGS) run
	$(IMAGE_SHRINK) $(ECO_DIR)/6_final_full.png -resize 400x -colors 64 $@

# SIGN-OFF OF EVERY LEVEL
# Both levels are built to GDS first, the slice's abstract and the top's
# repairs included; a tree built before is reused through the content
# stamps. The slice goes first, because the top's run asks for the slice's
# whole run on the same GDS. Every step after the build runs, whatever
# failed before it, and the target fails if any did. SIGNOFF_ARGS can add
# --record or --release. Release 1.1's ECO (make eco, signoff/rxp_top_eco1.toml
# and make own-checks-eco1) is not part of this target.
SIGNOFF_ARGS ?=
# Cores of each sign-off run, as the release runs of release 1.0 used at the top
SIGNOFF_JOBS ?= 12
.PHONY: signoff
signoff: slice-final slice-abstract top-final
	@failed=0; \
	for level in rxp_slice rxp_top; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	test $$failed -eq 0

# HAND-OFF VIEWS
# For each level, in build/handoff/<level>: the GDS, the final netlist
# without and with physical-only cells, SPEF of each corner and SDC of each
# mode (each mode's file reads the level's base file beside it), the timing reports of every mode at SS and FF and the IR-drop
# reports of both workloads; for the slice its abstract too (LEF and Liberty
# of each corner). The reports come from the last sign-off run and the own
# checks (make signoff), which must have run on the same layout: a missing
# report stops the target. It takes the final stage whatever the flow's own
# final check says of it, so a layout with open items still hands off.
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT = $(BUILD)/signoff/$(or $(HANDOFF_SIGNOFF_$(1)),$(1))
handoff_results = $(or $(HANDOFF_RESULTS_$(1)),$(call results,$(1)))
handoff_own_checks = $(or $(HANDOFF_OWN_CHECKS_$(1)),$(OWN_CHECK_DIR))
$(ECO_RESULTS)/6_final_physical.v: $(ECO_RESULTS)/6_final.gds $(PROJECT_ROOT)/flow/write_netlist.tcl
	$(eco_flow) RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=6_netlist run > /dev/null
define handoff_rule
$(call results,$(1))/6_final_physical.v: $(call results,$(1))/6_final.gds $(PROJECT_ROOT)/flow/write_netlist.tcl
	$(call flow,$(1)) RUN_SCRIPT=$(PROJECT_ROOT)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=6_netlist run > /dev/null

.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_results,$(1))/6_final_physical.v
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/timing $(HANDOFF)/$(1)/ir $(HANDOFF)/$(1)/sdc
	cp $(addprefix $(call handoff_results,$(1))/,6_final.gds 6_final.v 6_final_physical.v) $(HANDOFF)/$(1)/
	for corner in SS TT FF; do cp $(call SIGNOFF_OUT,$(1))/parasitics/$$$$corner.spef $(HANDOFF)/$(1)/6_final_$$$$corner.spef || exit 1; done
	cp constraints/$(1).sdc $(HANDOFF)/$(1)/sdc/
	for mode in func capture shift; do cp constraints/$(1)_$$$$mode.sdc $(HANDOFF)/$(1)/sdc/ || exit 1; \
	  for corner in SS FF; do for check in setup hold; do \
	    cp $(call SIGNOFF_OUT,$(1))/timing/$$$$mode/$$$$corner/$$$$check.rpt $(HANDOFF)/$(1)/timing/$$$${mode}_$$$${corner}_$$$$check.rpt || exit 1; \
	  done; done; done
	$(PYTHON) -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	  [print(f"{key}\t{value}") for key, value in sorted(figures.items()) if "slack" in key or "clock" in key]' \
	  $(call SIGNOFF_OUT,$(1))/report.json > $(HANDOFF)/$(1)/timing/summary.tsv
	cp $(call SIGNOFF_OUT,$(1))/ir/VDD.voltage.csv $(call SIGNOFF_OUT,$(1))/ir/VSS.voltage.csv $(HANDOFF)/$(1)/ir/
	for net in VDD VSS; do cp $(call SIGNOFF_OUT,$(1))/ir/$$$$net.voltage.csv $(HANDOFF)/$(1)/ir/functional_$$$$net.csv \
	  && cp $(call handoff_own_checks,$(1))/$(1)/shift_ir_$$$$net.csv $(HANDOFF)/$(1)/ir/shift_$$$$net.csv || exit 1; done
	rm -f $(HANDOFF)/$(1)/ir/VDD.voltage.csv $(HANDOFF)/$(1)/ir/VSS.voltage.csv
endef
$(foreach level,rxp_slice rxp_top,$(eval $(call handoff_rule,$(level))))

.PHONY: handoff
handoff: handoff-rxp_slice handoff-rxp_top $(call results,rxp_slice)/rxp_slice.lef
	cp $(addprefix $(call results,rxp_slice)/,rxp_slice.lef rxp_slice_slow.lib rxp_slice_typ.lib rxp_slice_fast.lib) \
	  $(HANDOFF)/rxp_slice/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS

.PHONY: clean-slice clean-top
clean-slice:
	rm -rf $(call work,rxp_slice)
clean-top:
	rm -rf $(call work,rxp_top)
