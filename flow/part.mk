# Layout stages of the partition

PART_FLOW := $(FLOW_DIR)/$(PART_DESIGN)
PART_STAMPS := $(PART_BUILD)/stamps
PART_SETUP := $(FLOW_DIR)/common.tcl $(PART_FLOW)/setup.tcl $(SDC_$(PART_DESIGN))
PART_FINAL := $(addprefix $(PART_BUILD)/6_final,.odb .def .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))
PART_HANDOFF := $(PART_VIEW_FILES) $(PART_BUILD)/6_final.v $(foreach corner,$(VIEW_CORNERS),$(PART_BUILD)/6_final_$(corner).spef)
KLAYOUT ?= klayout

# Views come from the furthest stage built, or the one named
# (make part-views PART_VIEW_STAGE=3_place)
# A run that builds the final stage takes it too, because the views' stamp
# gets its inputs when make reads this file, before that stage exists.
PART_VIEW_STAGE ?= $(if $(wildcard $(PART_BUILD)/6_final.odb)$(filter part-final part-gds,$(MAKECMDGOALS)),6_final,3_place)

# A stage runs again when the content of its inputs changes. Each stamp sets
# its own settings, since a target's settings pass to its prerequisites.
# $(call part_stage,STAMP,SCRIPT,INPUTS,TARGETS)
define part_stage
$(PART_STAMPS)/$(1): private STAMP_SETTINGS =
$(PART_STAMPS)/$(1): $(3) $(PART_SETUP) $(PART_FLOW)/$(2).tcl FORCE
	$$(update_stamp)

$(4) &: $(PART_STAMPS)/$(1)
	$$(call run_stage,$(PART_DESIGN),$(PART_DESIGN)/$(2),$(basename $(notdir $(firstword $(4)))))
	$$(call record_outputs,$(PART_STAMPS)/$(1),$(4))
endef

$(eval $(call part_stage,floorplan,floorplan,$(PART_BUILD)/1_synth.v $(PART_FLOW)/pdn.tcl,$(PART_BUILD)/2_floorplan.odb))
$(eval $(call part_stage,place,place,$(PART_BUILD)/2_floorplan.odb,$(PART_BUILD)/3_place.odb))
$(eval $(call part_stage,cts,cts,$(PART_BUILD)/3_place.odb $(PART_FLOW)/clock.tcl,$(PART_BUILD)/4_cts.odb))
$(eval $(call part_stage,route,route,$(PART_BUILD)/4_cts.odb,$(PART_BUILD)/5_route.odb))
$(eval $(call part_stage,final,final,$(PART_BUILD)/5_route.odb,$(PART_FINAL)))

# Merge the cells' layout into the routed partition
$(PART_STAMPS)/gds: private STAMP_SETTINGS =
$(PART_STAMPS)/gds: $(PART_BUILD)/6_final.def $(PART_FLOW)/gds.py $(wildcard $(PLATFORM_DIR)/gds/*.gds) \
    $(PLATFORM_DIR)/KLayout/asap7.lyt FORCE
	$(update_stamp)

$(PART_BUILD)/6_final.gds: $(PART_STAMPS)/gds
	$(KLAYOUT) -zz -r $(PART_FLOW)/gds.py -rd def=$(PART_BUILD)/6_final.def -rd out=$@ \
	  -rd platform=$(PLATFORM_DIR) -rd design=$(PART_DESIGN) 2>&1 | tee $(PART_BUILD)/6_final_gds.log
	$(call record_outputs,$<,$@)

# Write each corner's view in a session of its own, the LEF with the slow one
$(PART_STAMPS)/views: private STAMP_SETTINGS = $(PART_VIEW_STAGE)
$(PART_STAMPS)/views: $(PART_BUILD)/$(PART_VIEW_STAGE).odb $(PART_SETUP) $(PART_FLOW)/views.tcl \
    $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(filter %.spef,$(PART_FINAL))) FORCE
	$(update_stamp)

$(PART_BUILD)/$(PART_DESIGN).lef: $(PART_BUILD)/$(PART_DESIGN)_ss.lib

$(PART_BUILD)/$(PART_DESIGN)_%.lib: $(PART_STAMPS)/views
	$(call run_stage,$(PART_DESIGN),$(PART_DESIGN)/views,views_$*,CORNER=$* VIEW_STAGE=$(PART_VIEW_STAGE))
	$(call record_outputs,$<,$@ $(if $(filter ss,$*),$(PART_BUILD)/$(PART_DESIGN).lef))

.PHONY: part-cts part-route part-final part-gds
part-cts: $(PART_BUILD)/4_cts.odb
part-route: $(PART_BUILD)/5_route.odb
part-final: $(PART_FINAL)
part-gds: $(PART_BUILD)/6_final.gds
part-views: $(if $(filter 6_final,$(PART_VIEW_STAGE)),$(PART_HANDOFF),$(PART_VIEW_FILES))

# Draw the routed partition, small enough for a page
$(PART_BUILD)/6_final.png: $(PART_BUILD)/6_final.def $(FLOW_DIR)/image.tcl
	$(call draw,$(PART_DESIGN),STAGE=6_final IMAGE_WIDTH=900)

.PHONY: part-pictures
part-pictures: $(PART_BUILD)/6_final.png
