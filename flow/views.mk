# Hand-off views of both levels, one folder a revision

REV ?= a0
VIEWS_DIR := $(LAYOUT_BUILD)/views/$(REV)
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_LEVELS := bank_group slice

# the top's timing views, parasitics and abstract, one corner a session, as the partition's
SLICE_VIEWS_WORK := $(VIEWS_WORK)/slice
SLICE_VIEW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(FINAL_VIEWS)/pbuf_bank_group_$(1).lib

$(SLICE_VIEWS_WORK)/views.sdc: $(call stamp,slice,$(SDC_slice))
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} !skip {print} skip && !/\\$$/ {skip = 0}' $(SDC_slice) > $@

$(SLICE_VIEWS_WORK)/pbuf_slice_%.lib $(SLICE_VIEWS_WORK)/pbuf_slice_%.spef: $(SLICE_DIR)/final.odb $(FINAL_VIEWS)/pbuf_bank_group_%.lib \
  $(call stamp,slice,$(FLOW_DIR)/slice/views.tcl) $(SLICE_VIEWS_WORK)/views.sdc
	@echo "views: slice $*"
	@cd $(@D) && env FLOW_ROOT=$(FLOW_ROOT) FLOW_BUILD=$(@D) FLOW_SETTINGS=$(FLOW_DIR)/settings/slice.tcl \
	  FLOW_SDC=$(SLICE_VIEWS_WORK)/views.sdc PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CORNER=$* \
	  FLOW_MACRO_LEFS="$(SLICE_VIEW_LEFS)" FLOW_MACRO_LIBS="$(call SLICE_VIEW_MACRO_LIBS,$*)" \
	  FLOW_INPUT=$(SLICE_DIR)/final.odb \
	  $(call pnr_command,$(FLOW_DIR)/slice/views.tcl,views_$*.log) > /dev/null 2>&1 \
	  || (tail -25 views_$*.log; exit 1)
$(SLICE_VIEWS_WORK)/pbuf_slice.lef: $(SLICE_VIEWS_WORK)/pbuf_slice_ss.lib ;

# where each level's views come from
VIEW_GDS_bank_group := $(FINAL_DIR)/final.gds
VIEW_GDS_slice := $(SLICE_DIR)/final.gds
VIEW_ABSTRACT_bank_group := $(FINAL_VIEWS)
VIEW_ABSTRACT_slice := $(SLICE_VIEWS_WORK)

# A copy fails on a missing or empty source, so that no empty view is handed off. $(call view_copy,TARGET,SOURCE)
define view_copy
$(1): $(2)
	@mkdir -p $$(@D)
	@test -s $$< || { echo "views: $$< is missing or empty"; exit 1; }
	cp $$< $$@
endef

# ASAP7 has one set of extraction rules, so the sessions of every corner extract the same wires, and the SS
# session's SPEF is handed off as the level's only extraction corner.
define level_views
VIEW_FILES_$(1) := $(addprefix $(VIEWS_DIR)/$(1)/pbuf_$(1),.gds .lef .v .spef $(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc))
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/pbuf_$(1).gds,$(VIEW_GDS_$(1))))
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/pbuf_$(1).lef,$(VIEW_ABSTRACT_$(1))/pbuf_$(1).lef))
$(eval $(call view_copy,$(VIEWS_DIR)/$(1)/pbuf_$(1).spef,$(VIEW_ABSTRACT_$(1))/pbuf_$(1)_ss.spef))
$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_copy,$(VIEWS_DIR)/$(1)/pbuf_$(1)_$(corner).lib,$(VIEW_ABSTRACT_$(1))/pbuf_$(1)_$(corner).lib)))
$(foreach mode,$(VIEW_MODES),\
  $(eval $(call view_copy,$(VIEWS_DIR)/$(1)/pbuf_$(1)_$(mode).sdc,$(FLOW_ROOT)/constraints/$(1)_$(mode).sdc)))

# netlist with scan chains, from the final database
$(VIEWS_DIR)/$(1)/pbuf_$(1).v: $(LAYOUT_BUILD)/$(1)/final.odb
	@mkdir -p $$(@D) $(VIEWS_WORK)/$(1)
	@echo "views: $(1) netlist"
	@$$(call layout_netlist_command,$$<,$$@,$(VIEWS_WORK)/$(1)/netlist.log) \
	  || { tail -25 $(VIEWS_WORK)/$(1)/netlist.log; false; }
	@test -s $$@ || { echo "views: $$@ is empty"; rm -f $$@; false; }

.PHONY: views-$(1)
views-$(1): $$(VIEW_FILES_$(1))
endef
$(foreach level,$(VIEW_LEVELS),$(eval $(call level_views,$(level))))

# checks and manifest
VIEW_FILES := $(foreach level,$(VIEW_LEVELS),$(VIEW_FILES_$(level)))
.PHONY: views
views: $(VIEWS_DIR)/MANIFEST.txt
$(VIEWS_DIR)/MANIFEST.txt: $(VIEW_FILES) FORCE
	@rm -f $@ $@.new
# abstracts: both supply nets as pins, and every layer up to the level's top routing layer blocked
	@for level in $(VIEW_LEVELS); do \
	  lef=$(VIEWS_DIR)/$$level/pbuf_$$level.lef; \
	  layer=$$(sed -n 's/^set route_layer_max //p' $(FLOW_DIR)/settings/$$level.tcl); \
	  test -n "$$layer" || { echo "views: no top routing layer in the $$level settings"; exit 1; }; \
	  for net in VDD VSS; do \
	    grep -qx "  PIN $$net" $$lef || { echo "views: $$lef has no $$net pin"; exit 1; }; \
	  done; \
	  awk -v layer=$$layer '/^  OBS/ {obs = 1} obs && $$1 == "LAYER" && $$2 == layer {found = 1} END {exit !found}' $$lef \
	    || { echo "views: $$lef does not block $$layer"; exit 1; }; \
	done
# size and SHA-256 of each file
	@commit=$$(git -C $(FLOW_ROOT) describe --always --dirty) || { echo "views: no commit to name"; exit 1; }; \
	cd $(VIEWS_DIR) && { \
	  echo "pbuf_slice hand-off views, revision $(REV), commit $$commit"; \
	  printf '%-36s %12s  %s\n' file bytes sha256; \
	  for file in $(patsubst $(VIEWS_DIR)/%,%,$(VIEW_FILES)); do \
	    test -s $$file || { echo "views: $$file is missing or empty" >&2; exit 1; }; \
	    printf '%-36s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64); \
	  done; } > $@.new
	@mv $@.new $@
	@cat $@
