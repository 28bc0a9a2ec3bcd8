# Layout stages of the partition and the top

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
LAYOUT_BUILD ?= $(FLOW_ROOT)/build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# the router runs a script as $(call pnr_command,SCRIPT,LOG), which the tools' make include gives
pnr_command ?= $(error pnr_command, the router's command line, is not set)
PYTHON ?= python3
IMAGE_TOOL ?= openroad
# the open timer that sign-off uses, which the final stage's slew guard asks
STA_TOOL ?= openroad
LAYOUT_STAGES := floorplan pdn scan_swap place_global scan_stitch place_detail

# inputs from synthesis and constraints
NETLIST_bank_group ?= $(LAYOUT_BUILD)/bank_group/synth/pbuf_bank_group.v
NETLIST_slice ?= $(LAYOUT_BUILD)/slice/synth/pbuf_slice.v
SDC_bank_group ?= $(FLOW_ROOT)/constraints/bank_group_func.sdc
SDC_slice ?= $(FLOW_ROOT)/constraints/slice_func.sdc

# macros of each level
BANK_GROUP_ABSTRACT := $(LAYOUT_BUILD)/bank_group/abstract
MACRO_LEFS_bank_group := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LIBS_bank_group := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
MACRO_LEFS_slice := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_GROUP_ABSTRACT)/pbuf_bank_group.lef
MACRO_LIBS_slice := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_GROUP_ABSTRACT)/pbuf_bank_group_ss.lib

# content stamps of a level's inputs: a stage reruns only when the content of an input changes
stamp = $(LAYOUT_BUILD)/$(1)/stamps/$(subst /,+,$(2)).md5
stamps = $(foreach file,$(2),$(call stamp,$(1),$(file)))

define content_stamp
$(call stamp,$(1),$(2)): $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum < $$< | cmp -s - $$@ || md5sum < $$< > $$@
endef

.PHONY: FORCE
FORCE:

# stage script of a level: its own folder first
stage_script = $(firstword $(wildcard $(FLOW_DIR)/$(1)/$(2).tcl) $(FLOW_DIR)/$(2).tcl)
stage_extra_floorplan := $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/settings/outline.tcl
stage_extra_scan_stitch := $(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/floorplan.py
# inputs of one level's stage alone: the partition's grid, which its global route builds again with late pairs
stage_extra_bank_group_pdn := $(FLOW_DIR)/bank_group/grid.tcl
stage_extra_bank_group_route_global := $(FLOW_DIR)/bank_group/grid.tcl

# level, stage, previous stage
define layout_stage
$(1)_$(2)_inputs := $(call stage_script,$(1),$(2)) $(stage_extra_$(2)) $(stage_extra_$(1)_$(2)) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/read_lefs.tcl \
  $(FLOW_DIR)/settings/$(1).tcl $(FLOW_DIR)/settings/common.tcl $$(SDC_$(1)) $$(MACRO_LEFS_$(1)) $$(MACRO_LIBS_$(1)) \
  $(if $(3),$(LAYOUT_BUILD)/$(1)/$(3).odb,$$(NETLIST_$(1)))
$(LAYOUT_BUILD)/$(1)/$(2).odb: $$(call stamps,$(1),$$($(1)_$(2)_inputs))
	@mkdir -p $$(@D)
	@echo "layout: $(1) $(2)"
	@cd $$(@D) && start=$$$$(date +%s%N) && \
	  { env FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$$(@D) FLOW_SETTINGS=$(FLOW_DIR)/settings/$(1).tcl \
	    FLOW_NETLIST=$$(NETLIST_$(1)) FLOW_SDC=$$(SDC_$(1)) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON="$(PYTHON)" FLOW_STA_TOOL=$(STA_TOOL) \
	    FLOW_MACRO_LEFS="$$(MACRO_LEFS_$(1))" FLOW_MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
	    $(if $(3),FLOW_INPUT=$(LAYOUT_BUILD)/$(1)/$(3).odb) \
	    $$(call pnr_command,$(call stage_script,$(1),$(2)),$(2).log) > /dev/null 2>&1 || { tail -25 $(2).log; false; }; } && \
	  echo "runtime $$$$(( ($$$$(date +%s%N) - start) / 1000000 )) ms" > $(2).time
	@! grep -E '\[WARNING STA-[0-9]+\] .*not found|\[WARNING STA-0473\]' $$(@D)/$(2).log \
	  || { echo "layout: $(1) $(2): a constraint matches nothing"; rm -f $$@; false; }
	@grep -h '^stage \|^floorplan:\|^scan_\|^place_\|^route_eco:' $$(@D)/$(2).log || true; cat $$(@D)/$(2).time
.PHONY: $(1)-$(2)
$(1)-$(2): $(LAYOUT_BUILD)/$(1)/$(2).odb
endef

LAYOUT_LEVELS := bank_group slice
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),floorplan,)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),pdn,floorplan)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),scan_swap,pdn)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),place_global,scan_swap)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),scan_stitch,place_global)))
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_stage,$(level),place_detail,scan_stitch)))

# partition abstract for the top: LEF and one timing view a session, from the placed database
ABSTRACT_CORNERS := ss tt ff
ABSTRACT_INPUTS := $(FLOW_DIR)/bank_group/abstract.tcl $(FLOW_DIR)/load.tcl $(FLOW_DIR)/read_lefs.tcl $(FLOW_DIR)/settings/bank_group.tcl $(FLOW_DIR)/settings/common.tcl \
  $(SDC_bank_group) $(LAYOUT_BUILD)/bank_group/place_detail.odb

# the views take no driving cell, which would be counted into every arc
$(BANK_GROUP_ABSTRACT)/views.sdc: $(call stamp,bank_group,$(SDC_bank_group))
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $(SDC_bank_group) > $@

$(BANK_GROUP_ABSTRACT)/pbuf_bank_group_%.lib: $(call stamps,bank_group,$(ABSTRACT_INPUTS)) $(BANK_GROUP_ABSTRACT)/views.sdc
	@mkdir -p $(@D)
	@echo "layout: bank_group abstract $*"
	@cd $(@D) && env FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(@D) FLOW_SETTINGS=$(FLOW_DIR)/settings/bank_group.tcl \
	  FLOW_SDC=$(BANK_GROUP_ABSTRACT)/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CORNER=$* \
	  FLOW_MACRO_LEFS="$(MACRO_LEFS_bank_group)" FLOW_MACRO_LIBS="$(MACRO_LIBS_bank_group)" \
	  FLOW_INPUT=$(LAYOUT_BUILD)/bank_group/place_detail.odb \
	  $(call pnr_command,$(FLOW_DIR)/bank_group/abstract.tcl,abstract_$*.log) > /dev/null 2>&1 \
	  || (tail -25 abstract_$*.log; exit 1)
$(BANK_GROUP_ABSTRACT)/pbuf_bank_group.lef: $(BANK_GROUP_ABSTRACT)/pbuf_bank_group_ss.lib

.PHONY: bank_group-abstract
bank_group-abstract: $(foreach corner,$(ABSTRACT_CORNERS),$(BANK_GROUP_ABSTRACT)/pbuf_bank_group_$(corner).lib)

# pictures of the placed levels
# The drawing is made full size in the build folder, and the copy kept in runs/ is cut to 1600 pixels and 64
# colours to keep the repository small. $(call draw_layout,FOLDER,DEF,MACRO_LEFS,PICTURE)
define draw_layout
	cd $(1) && env QT_QPA_PLATFORM=offscreen FLOW_DEF=$(2) FLOW_MACRO_LEFS="$(3)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_IMAGE=$(1)/picture.png $(IMAGE_TOOL) -exit $(FLOW_DIR)/picture.tcl > picture.log 2>&1 \
	  || (tail -25 picture.log; exit 1)
	convert $(1)/picture.png -resize '1600x>' -colors 64 $(4)
endef

.PRECIOUS: runs/%.png
runs/%.png: $(LAYOUT_BUILD)/%/place_detail.odb
	$(call draw_layout,$(LAYOUT_BUILD)/$*,$(LAYOUT_BUILD)/$*/place_detail.def,$(MACRO_LEFS_$*),$(FLOW_ROOT)/$@)
$(foreach level,$(LAYOUT_LEVELS),$(eval runs/$(level).png: $(call stamps,$(level),$(FLOW_DIR)/picture.tcl $(FLOW_DIR)/read_lefs.tcl)))

# floorplan and scan targets of the placed levels
.PHONY: layout-bank_group layout-slice floorplan-check floorplan-check-slice
layout-bank_group: bank_group-place_detail
layout-slice: slice-place_detail
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call check_floorplan,LEVEL,DEF,MACRO_LEFS)
check_floorplan = $(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(2) --settings $(FLOW_DIR)/settings/$(1).tcl \
  --lef $(CELL_LEFS) $(3) --limits $(FLOW_ROOT)/signoff/$(1).limits.toml
floorplan-check: $(LAYOUT_BUILD)/bank_group/place_detail.odb
	$(call check_floorplan,bank_group,$(LAYOUT_BUILD)/bank_group/place_detail.def,$(MACRO_LEFS_bank_group))
floorplan-check-slice: $(LAYOUT_BUILD)/slice/place_detail.odb
	$(call check_floorplan,slice,$(LAYOUT_BUILD)/slice/place_detail.def,$(MACRO_LEFS_slice))

# the same targets on the routed levels, where utilization counts every buffer that the layout added
.PHONY: floorplan-check-routed floorplan-check-slice-routed
floorplan-check-routed: $(LAYOUT_BUILD)/bank_group/final.odb
	$(call check_floorplan,bank_group,$(LAYOUT_BUILD)/bank_group/final.def,$(MACRO_LEFS_bank_group))
floorplan-check-slice-routed: $(LAYOUT_BUILD)/slice/final.odb
	$(call check_floorplan,slice,$(LAYOUT_BUILD)/slice/final.def,$(SLICE_VIEW_LEFS))

# the check must fail on a layout that breaks eight of its targets
FLOORPLAN_CASE := $(FLOW_ROOT)/tests/cases/floorplan_bad
.PHONY: floorplan-check-case
floorplan-check-case:
	@mkdir -p $(LAYOUT_BUILD)/bank_group
	@status=0; $(PYTHON) $(FLOW_DIR)/check_floorplan.py --def $(FLOORPLAN_CASE)/layout.def \
	  --settings $(FLOORPLAN_CASE)/settings.tcl --lef $(CELL_LEFS) $(MACRO_LEFS_bank_group) \
	  --limits $(FLOW_ROOT)/signoff/bank_group.limits.toml > $(LAYOUT_BUILD)/bank_group/floorplan_case.out || status=$$?; test $$status -eq 1
	@cat $(LAYOUT_BUILD)/bank_group/floorplan_case.out
	@grep -q '^check_floorplan: 8 failed' $(LAYOUT_BUILD)/bank_group/floorplan_case.out

$(foreach level,$(LAYOUT_LEVELS),$(foreach file,$(sort $(foreach stage,$(LAYOUT_STAGES),$($(level)_$(stage)_inputs))),\
  $(eval $(call content_stamp,$(level),$(file)))))
$(foreach file,$(filter-out $(sort $(foreach stage,$(LAYOUT_STAGES),$(bank_group_$(stage)_inputs))),$(ABSTRACT_INPUTS)),\
  $(eval $(call content_stamp,bank_group,$(file))))
# scripts that make no stage but the GDS, the views and the pictures, by content as the stages' inputs
STAMPED_SCRIPTS_bank_group := $(FLOW_DIR)/merge_gds.py $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/bank_group/views.tcl
STAMPED_SCRIPTS_slice := $(FLOW_DIR)/merge_gds.py $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/slice/views.tcl
$(foreach level,$(LAYOUT_LEVELS),$(foreach file,$(STAMPED_SCRIPTS_$(level)),$(eval $(call content_stamp,$(level),$(file)))))

# the stages must stop on a constraint that matches nothing
SDC_CASE := $(FLOW_ROOT)/tests/cases/sdc_matches_nothing.sdc
SDC_CASE_BUILD := $(LAYOUT_BUILD)/sdc_case
.PHONY: sdc-check-case
sdc-check-case: $(NETLIST_bank_group)
	@mkdir -p $(SDC_CASE_BUILD)
	@cat $(SDC_bank_group) $(SDC_CASE) > $(SDC_CASE_BUILD)/bank_group_func.sdc
	@! $(MAKE) --no-print-directory LAYOUT_BUILD=$(SDC_CASE_BUILD) SDC_bank_group=$(SDC_CASE_BUILD)/bank_group_func.sdc \
	  NETLIST_bank_group=$(NETLIST_bank_group) $(SDC_CASE_BUILD)/bank_group/floorplan.odb > $(SDC_CASE_BUILD)/out.txt 2>&1
	@grep 'a constraint matches nothing' $(SDC_CASE_BUILD)/out.txt

# partition from the clock tree to routing and the final database
ROUTE_STAGES := cts route_global route_detail final
$(foreach stage,$(ROUTE_STAGES),$(eval stage_extra_$(stage) := $(FLOW_DIR)/load_corners.tcl))
stage_extra_final += $(FLOW_DIR)/vt_recover.tcl $(FLOW_DIR)/slew_guard.tcl $(FLOW_DIR)/slew_check.tcl
$(eval $(call layout_stage,bank_group,cts,place_detail))
$(eval $(call layout_stage,bank_group,route_global,cts))
$(eval $(call layout_stage,bank_group,route_detail,route_global))
$(eval $(call layout_stage,bank_group,final,route_detail))
$(foreach file,$(filter-out $(sort $(foreach stage,$(LAYOUT_STAGES),$(bank_group_$(stage)_inputs)) $(ABSTRACT_INPUTS)),\
  $(sort $(foreach stage,$(ROUTE_STAGES),$(bank_group_$(stage)_inputs)))),$(eval $(call content_stamp,bank_group,$(file))))

# final views of the partition: GDS with the cells' and macros' layouts, LEF, and Liberty and SPEF a corner
FINAL_DIR := $(LAYOUT_BUILD)/bank_group
FINAL_VIEWS := $(FINAL_DIR)/views
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# the banks have no layout in the platform, so they stay black boxes with their LEF pins
MACRO_GDS_bank_group ?=
MACRO_EMPTY_bank_group := fakeram_256x128

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.odb $(call stamp,bank_group,$(FLOW_DIR)/merge_gds.py)
	@echo "layout: bank_group gds"
	@$(PYTHON) $(FLOW_DIR)/merge_gds.py --def $(FINAL_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_bank_group) \
	  --gds $(CELL_GDS) $(MACRO_GDS_bank_group) --black-box $(MACRO_EMPTY_bank_group) --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -25 $(FINAL_DIR)/gds.log; false; }
	@tail -3 $(FINAL_DIR)/gds.log

$(FINAL_VIEWS)/pbuf_bank_group_%.lib: $(FINAL_DIR)/final.odb $(call stamp,bank_group,$(FLOW_DIR)/bank_group/views.tcl) \
  $(BANK_GROUP_ABSTRACT)/views.sdc
	@mkdir -p $(@D)
	@echo "layout: bank_group views $*"
	@cd $(@D) && env FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(@D) FLOW_SETTINGS=$(FLOW_DIR)/settings/bank_group.tcl \
	  FLOW_SDC=$(BANK_GROUP_ABSTRACT)/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CORNER=$* \
	  FLOW_MACRO_LEFS="$(MACRO_LEFS_bank_group)" FLOW_MACRO_LIBS="$(MACRO_LIBS_bank_group)" \
	  FLOW_INPUT=$(FINAL_DIR)/final.odb \
	  $(call pnr_command,$(FLOW_DIR)/bank_group/views.tcl,views_$*.log) > /dev/null 2>&1 \
	  || (tail -25 views_$*.log; exit 1)
$(FINAL_VIEWS)/pbuf_bank_group_%.spef: $(FINAL_VIEWS)/pbuf_bank_group_%.lib ;
$(FINAL_VIEWS)/pbuf_bank_group.lef: $(FINAL_VIEWS)/pbuf_bank_group_ss.lib ;

.PHONY: bank_group-final
bank_group-final: $(FINAL_DIR)/final.gds $(FINAL_VIEWS)/pbuf_bank_group.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(FINAL_VIEWS)/pbuf_bank_group_$(corner).lib $(FINAL_VIEWS)/pbuf_bank_group_$(corner).spef)

# picture of the routed partition
runs/bank_group_route.png: $(FINAL_DIR)/final.odb $(call stamps,bank_group,$(FLOW_DIR)/picture.tcl $(FLOW_DIR)/read_lefs.tcl)
	$(call draw_layout,$(FINAL_DIR),$(FINAL_DIR)/final.def,$(MACRO_LEFS_bank_group),$(FLOW_ROOT)/$@)

# top from the clock tree to routing and the final database, on the routed partition's views
SLICE_VIEW_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(FINAL_VIEWS)/pbuf_bank_group.lef
SLICE_VIEW_LIBS := $(foreach corner,ss ff,$(FINAL_VIEWS)/pbuf_bank_group_$(corner).lib)
# The top has a routed ECO stage between detailed routing and the final stage (flow/route_eco.tcl).
SLICE_ROUTE_STAGES := $(patsubst route_detail,route_detail route_eco,$(ROUTE_STAGES))
$(foreach stage,$(SLICE_ROUTE_STAGES),$(eval stage_extra_$(stage) := $(FLOW_DIR)/load_corners.tcl $(SLICE_VIEW_LEFS) $(SLICE_VIEW_LIBS)))
stage_extra_final += $(FLOW_DIR)/vt_recover.tcl $(FLOW_DIR)/slew_guard.tcl $(FLOW_DIR)/slew_check.tcl
# the revision's routed patch: hold buffers and faster twins that its flat timing named (flow/eco/)
ECO_slice := $(FLOW_DIR)/eco/slice_$(or $(REV),a0).tcl
stage_extra_route_eco += $(ECO_slice)
$(eval $(call layout_stage,slice,cts,place_detail))
$(eval $(call layout_stage,slice,route_global,cts))
$(eval $(call layout_stage,slice,route_detail,route_global))
$(eval $(call layout_stage,slice,route_eco,route_detail))
$(eval $(call layout_stage,slice,final,route_eco))
SLICE_ROUTE_TARGETS := $(foreach stage,$(SLICE_ROUTE_STAGES),$(LAYOUT_BUILD)/slice/$(stage).odb)
$(SLICE_ROUTE_TARGETS): private MACRO_LEFS_slice := $(SLICE_VIEW_LEFS)
$(SLICE_ROUTE_TARGETS): private MACRO_LIBS_slice := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
$(SLICE_ROUTE_TARGETS): private export FLOW_PARTITION_VIEWS := $(FINAL_VIEWS)
$(SLICE_ROUTE_TARGETS): private export FLOW_ROUTER_SETTINGS := $(ROUTER_SETTINGS_slice)
$(LAYOUT_BUILD)/slice/route_eco.odb: private export FLOW_ECO := $(ECO_slice)
$(foreach file,$(filter-out $(sort $(foreach stage,$(LAYOUT_STAGES),$(slice_$(stage)_inputs))),\
  $(sort $(foreach stage,$(SLICE_ROUTE_STAGES),$(slice_$(stage)_inputs)))),$(eval $(call content_stamp,slice,$(file))))

# GDS of the top: the cells and the routed partitions, with the register files and banks as black boxes
SLICE_DIR := $(LAYOUT_BUILD)/slice
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb $(FINAL_DIR)/final.gds $(call stamp,slice,$(FLOW_DIR)/merge_gds.py)
	@echo "layout: slice gds"
	@$(PYTHON) $(FLOW_DIR)/merge_gds.py --def $(SLICE_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(SLICE_VIEW_LEFS) \
	  --gds $(CELL_GDS) $(FINAL_DIR)/final.gds --black-box fakeregfile_128x64 $(MACRO_EMPTY_bank_group) --out $@ \
	  > $(SLICE_DIR)/gds.log 2>&1 || { tail -25 $(SLICE_DIR)/gds.log; false; }
	@tail -3 $(SLICE_DIR)/gds.log

.PHONY: slice-final
slice-final: $(SLICE_DIR)/final.gds

# picture of the routed top
runs/slice_route.png: $(SLICE_DIR)/final.odb $(call stamps,slice,$(FLOW_DIR)/picture.tcl $(FLOW_DIR)/read_lefs.tcl)
	$(call draw_layout,$(SLICE_DIR),$(SLICE_DIR)/final.def,$(SLICE_VIEW_LEFS),$(FLOW_ROOT)/$@)
