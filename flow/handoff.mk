# Top views and hand-off of both revisions

TOP_VIEW_THREADS := 4
TOP_VIEW_INPUTS := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef
top_view_files = $(1)/$(TOP_DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(1)/$(TOP_DESIGN)_$(corner).lib)
TOP_VIEW_FILES := $(call top_view_files,$(TOP_BUILD))
ECO_TOP_VIEW_FILES := $(call top_view_files,$(ECO_TOP))
ECO_PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(ECO_LAYOUT)/$(PART_DESIGN)_$(corner).lib)

# Stop on a file that a stage reads but never builds, $(call require_files,FILES,HINT)
define require_files
	@for file in $(1); do [ -s $$file ] || { echo "missing $$file: $(2)"; exit 1; }; done
endef

# Write one corner's top views, $(call write_top_views,CORNER,PARTITION VIEWS,FOLDER)
define write_top_views
	@mkdir -p $(3)
	CORNER=$(1) PART_VIEWS=$(2) VIEW_DIR=$(3) BUILD_DIR=$(BUILD_DIR) SDC_FILE=$(SDC_$(TOP_DESIGN)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) $(PNR_FLAGS) -threads $(TOP_VIEW_THREADS) \
	  -log $(3)/views_$(1).log $(TOP_FLOW)/views.tcl
	$(call record_outputs,$(3)/stamps/views,$(3)/$(TOP_DESIGN)_$(1).lib $(if $(filter ss,$(1)),$(3)/$(TOP_DESIGN).lef))
endef

# Base top views. The top's final files and the partition's views are hashed
# into the stamp but have no rule here, so that the views never start a
# layout run of either level.
$(TOP_STAMPS)/views: private STAMP_SETTINGS = $(PART_BUILD)
$(TOP_STAMPS)/views: private STAMP_FILES = $(TOP_VIEW_INPUTS) $(PART_LIBS)
$(TOP_STAMPS)/views: $(TOP_SETUP) $(TOP_FLOW)/views.tcl FORCE
	$(call require_files,$(TOP_VIEW_INPUTS) $(PART_LIBS),build the base top and partition first)
	$(update_stamp)

$(TOP_BUILD)/$(TOP_DESIGN).lef: $(TOP_BUILD)/$(TOP_DESIGN)_ss.lib

$(TOP_BUILD)/$(TOP_DESIGN)_%.lib: $(TOP_STAMPS)/views
	$(call write_top_views,$*,$(PART_BUILD),$(TOP_BUILD))

# Time the frozen base top with the ECO partition's views
ECO_TOP_STAMPS := $(ECO_TOP)/stamps

$(ECO_TOP_STAMPS)/views: private STAMP_SETTINGS = $(ECO_LAYOUT)
$(ECO_TOP_STAMPS)/views: private STAMP_FILES = $(TOP_VIEW_INPUTS) $(ECO_PART_LIBS)
$(ECO_TOP_STAMPS)/views: $(TOP_SETUP) $(TOP_FLOW)/views.tcl FORCE
	$(call require_files,$(TOP_VIEW_INPUTS) $(ECO_PART_LIBS),build the base top and make part-eco-views first)
	$(update_stamp)

$(ECO_TOP)/$(TOP_DESIGN).lef: $(ECO_TOP)/$(TOP_DESIGN)_ss.lib

$(ECO_TOP)/$(TOP_DESIGN)_%.lib: $(ECO_TOP_STAMPS)/views
	$(call write_top_views,$*,$(ECO_LAYOUT),$(ECO_TOP))

.PHONY: top-views top-eco-views
top-views: $(TOP_VIEW_FILES)
top-eco-views: $(ECO_TOP_VIEW_FILES)

# Hand-off files, each as REVISION|LEVEL|KIND|SOURCE|NAME|STAMP, where STAMP
# is the stamp of the stage that wrote SOURCE, or - for a file of the
# repository
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift

# $(call part_items,REVISION,FOLDER,STAMPS)
part_items = \
  $(1)|$(PART_DESIGN)|gds|$(2)/6_final.gds|$(PART_DESIGN).gds|$(3)/gds \
  $(1)|$(PART_DESIGN)|lef|$(2)/$(PART_DESIGN).lef|$(PART_DESIGN).lef|$(3)/views \
  $(foreach corner,$(VIEW_CORNERS),\
    $(1)|$(PART_DESIGN)|liberty|$(2)/$(PART_DESIGN)_$(corner).lib|$(PART_DESIGN)_$(corner).lib|$(3)/views) \
  $(1)|$(PART_DESIGN)|netlist|$(2)/6_final.v|$(PART_DESIGN).v|$(3)/final \
  $(foreach corner,$(VIEW_CORNERS),\
    $(1)|$(PART_DESIGN)|spef|$(2)/6_final_$(corner).spef|$(PART_DESIGN)_$(corner).spef|$(3)/final) \
  $(foreach mode,$(HANDOFF_MODES),\
    $(1)|$(PART_DESIGN)|sdc|constraints/$(PART_DESIGN)/$(mode).sdc|$(PART_DESIGN)_$(mode).sdc|-)

# The top's netlist and wiring are those of the base in both revisions.
# $(call top_items,REVISION,VIEW FOLDER,GDS,GDS STAMP)
top_items = \
  $(1)|$(TOP_DESIGN)|gds|$(3)|$(TOP_DESIGN).gds|$(4) \
  $(1)|$(TOP_DESIGN)|lef|$(2)/$(TOP_DESIGN).lef|$(TOP_DESIGN).lef|$(2)/stamps/views \
  $(foreach corner,$(VIEW_CORNERS),\
    $(1)|$(TOP_DESIGN)|liberty|$(2)/$(TOP_DESIGN)_$(corner).lib|$(TOP_DESIGN)_$(corner).lib|$(2)/stamps/views) \
  $(1)|$(TOP_DESIGN)|netlist|$(TOP_BUILD)/6_final.v|$(TOP_DESIGN).v|$(TOP_STAMPS)/final \
  $(1)|$(TOP_DESIGN)|spef|$(TOP_BUILD)/6_final.spef|$(TOP_DESIGN).spef|$(TOP_STAMPS)/final \
  $(foreach mode,$(HANDOFF_MODES),\
    $(1)|$(TOP_DESIGN)|sdc|constraints/$(TOP_DESIGN)/$(mode).sdc|$(TOP_DESIGN)_$(mode).sdc|-)

HANDOFF_ITEMS := \
  $(call part_items,base,$(PART_BUILD),$(PART_STAMPS)) \
  $(call top_items,base,$(TOP_BUILD),$(TOP_BUILD)/6_final.gds,$(TOP_STAMPS)/gds) \
  $(call part_items,eco,$(ECO_LAYOUT),$(ECO_STAMPS)) \
  $(call top_items,eco,$(ECO_TOP),$(ECO_TOP)/6_final.gds,$(ECO_STAMPS)/top_gds) \
  eco|$(PART_DESIGN)|eco_patch|$(ECO_PATCH)|$(notdir $(ECO_PATCH))|- \
  eco|$(PART_DESIGN)|eco_script|$(ECO_LAYOUT)/eco_cones.tcl|eco_cones.tcl|$(ECO_STAMPS)/cones \
  eco|$(PART_DESIGN)|spare_assignment|$(ECO_LAYOUT)/spare_assignment.txt|spare_assignment.txt|$(ECO_STAMPS)/final \
  eco|$(PART_DESIGN)|equivalence|$(ECO_EQUIVALENCE)|equivalence.txt|$(ECO_LAYOUT)/stamps/equiv_final

# Copy every file, after checking that none is missing or empty, and list
# each with its size and checksum. The old hand-off goes first, so that a
# failed run leaves no manifest behind.
.PHONY: handoff
handoff: $(TOP_VIEW_FILES) $(ECO_TOP_VIEW_FILES)
	rm -rf $(HANDOFF_DIR)
	@missing=0; for item in $(foreach item,$(HANDOFF_ITEMS),'$(item)'); do \
	  IFS='|' read -r revision level kind source name stamp <<< "$$item"; \
	  [ -s "$$source" ] || { echo "missing or empty: $$source ($$revision $$level $$kind)"; missing=1; }; \
	done; [ $$missing -eq 0 ] || { echo "handoff: FAIL, files missing"; exit 1; }
	@mkdir -p $(HANDOFF_DIR); rows=$(HANDOFF_DIR)/rows; notes=$(HANDOFF_DIR)/notes; : > $$rows; : > $$notes; \
	count=0; \
	for item in $(foreach item,$(HANDOFF_ITEMS),'$(item)'); do \
	  IFS='|' read -r revision level kind source name stamp <<< "$$item"; \
	  file=$$revision/$$level/$$name; \
	  mkdir -p $(HANDOFF_DIR)/$$revision/$$level; \
	  cp "$$source" $(HANDOFF_DIR)/$$file; \
	  [ -s $(HANDOFF_DIR)/$$file ] || { echo "handoff: FAIL, empty copy $$file"; exit 1; }; \
	  bytes=$$(stat -c %s $(HANDOFF_DIR)/$$file); \
	  sum=$$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	  stage=$$(bash scripts/stage_record.sh state "$$source" "$$stamp"); \
	  case "$$stage" in stale*) echo "$$file $$stage" >> $$notes;; esac; \
	  echo "$$revision $$level $$kind $$file $$bytes $$sum $$source $${stage%%:*}" >> $$rows; \
	  count=$$((count + 1)); \
	  echo "  $$file from $$source, $$bytes bytes, $${stage%%:*}"; \
	done; \
	netlist=$$(sha256sum $(HANDOFF_DIR)/eco/$(PART_DESIGN)/$(PART_DESIGN).v | cut -d' ' -f1); \
	proven=$$(sed -n 's/^netlist sha256: *//p' $(ECO_EQUIVALENCE)); \
	[ "$$proven" = "$$netlist" ] || \
	  echo "eco/$(PART_DESIGN)/equivalence.txt names netlist $${proven:-none}, not the handed-off one" >> $$notes; \
	{ echo "# Hand-off of $(TOP_DESIGN) with $(PART_DESIGN), revisions base and eco"; \
	  echo "# flow scripts at commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	  echo "# stage: current where the file is what its stage wrote for the present inputs, else stale; source for repository files"; \
	  { echo "revision level kind file bytes sha256 source stage"; cat $$rows; } | column -t; \
	  sed 's/^/# warning: /' $$notes; \
	  echo "# $$count files, $$(wc -l < $$notes) warnings"; } > $(HANDOFF_DIR)/MANIFEST.txt; \
	sed 's/^/WARNING: /' $$notes; rm -f $$rows $$notes; \
	echo "handoff: $$count files in $(HANDOFF_DIR), list in $(HANDOFF_DIR)/MANIFEST.txt"
