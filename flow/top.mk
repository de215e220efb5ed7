# Layout stages of the top

TOP_FLOW := $(FLOW_DIR)/$(TOP_DESIGN)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SETUP := $(FLOW_DIR)/common.tcl $(TOP_FLOW)/setup.tcl $(SDC_$(TOP_DESIGN)) $(wildcard $(FLOW_HOOKS)/csir_top_*.tcl)
TOP_FINAL := $(addprefix $(TOP_BUILD)/6_final,.odb .def .v .spef)
KLAYOUT ?= klayout

# The partition's files that each stage reads. They are hashed into the
# stamps but have no rule here, so that a run of the top never starts the
# partition's layout. The floorplan and placement follow the abstract alone,
# the tree and all after it the timing views too.
PART_LEF := $(PART_BUILD)/$(PART_DESIGN).lef
PART_LIBS := $(foreach corner,$(VIEW_CORNERS),$(PART_BUILD)/$(PART_DESIGN)_$(corner).lib)
PART_GDS := $(PART_BUILD)/6_final.gds

# A stage runs again when the content of its inputs changes:
# $(call top_stage,STAMP,SCRIPT,INPUTS,TARGETS,PARTITION FILES)
define top_stage
$(TOP_STAMPS)/$(1): private STAMP_FILES = $(5)
$(TOP_STAMPS)/$(1): $(3) $(TOP_SETUP) $(TOP_FLOW)/$(2).tcl FORCE
	$$(update_stamp)

$(4) &: $(TOP_STAMPS)/$(1)
	$$(call run_stage,$(TOP_DESIGN),$(TOP_DESIGN)/$(2),$(basename $(notdir $(firstword $(4)))))
	$$(call record_outputs,$(TOP_STAMPS)/$(1),$(4))
endef

$(eval $(call top_stage,floorplan,floorplan,$(TOP_BUILD)/1_synth.v $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/repeaters.tcl,\
  $(TOP_BUILD)/2_floorplan.odb,$(PART_LEF)))
$(eval $(call top_stage,place,place,$(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/repeaters.tcl $(TOP_FLOW)/scan.tcl,\
  $(TOP_BUILD)/3_place.odb,$(PART_LEF)))
$(eval $(call top_stage,cts,cts,$(TOP_BUILD)/3_place.odb $(TOP_FLOW)/trunk.tcl $(TOP_FLOW)/scan.tcl,$(TOP_BUILD)/4_cts.odb,$(PART_LIBS)))
$(eval $(call top_stage,route,route,$(TOP_BUILD)/4_cts.odb,$(TOP_BUILD)/5_route.odb,$(PART_LIBS)))
$(eval $(call top_stage,final,final,$(TOP_BUILD)/5_route.odb,$(TOP_FINAL),$(PART_LIBS)))

# Merge the cells' and the partition's layout into the routed top
$(TOP_STAMPS)/gds: private STAMP_FILES = $(PART_GDS)
$(TOP_STAMPS)/gds: $(TOP_BUILD)/6_final.def $(TOP_FLOW)/gds.py $(wildcard $(PLATFORM_DIR)/gds/*.gds) \
    $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(update_stamp)

$(TOP_BUILD)/6_final.gds: $(TOP_STAMPS)/gds
	$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def=$(TOP_BUILD)/6_final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd design=$(TOP_DESIGN) \
	  -rd lefs="$(PART_LEF)" -rd gds="$(PART_GDS)" 2>&1 | tee $(TOP_BUILD)/6_final_gds.log
	$(call record_outputs,$<,$@)

# Draw the routed top whole and its west end, small enough for a page
TOP_PICTURES := $(TOP_BUILD)/6_final.png $(TOP_BUILD)/6_final_west.png

$(TOP_BUILD)/6_final.png: $(TOP_BUILD)/6_final.def $(FLOW_DIR)/image.tcl
	$(call draw,$(TOP_DESIGN),STAGE=6_final IMAGE_WIDTH=1200)

$(TOP_BUILD)/6_final_west.png: $(TOP_BUILD)/6_final.def $(FLOW_DIR)/image.tcl
	$(call draw,$(TOP_DESIGN),STAGE=6_final IMAGE_WIDTH=1200 IMAGE_AREA="0 0 250 156.6" IMAGE_SUFFIX=_west)

.PHONY: top-cts top-route top-final top-gds top-pictures
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-final: $(TOP_FINAL)
top-gds: $(TOP_BUILD)/6_final.gds
top-pictures: $(TOP_PICTURES)
