# Kit-update ECO targets

# The update, written from the installed kit
KIT_UPDATE_DIR := $(abspath $(BUILD))/kit_update
KIT_UPDATE_RULES = $(KIT_UPDATE_DIR)/rcx_patterns.rules
KIT_UPDATE_RC = $(KIT_UPDATE_DIR)/setRC.tcl
KIT_UPDATE_BANNED = $(KIT_UPDATE_DIR)/banned.txt

.PHONY: kit-update-rc
kit-update-rc:
	@mkdir -p $(KIT_UPDATE_DIR)
	$(PYTHON) scripts/kit_update_rc.py -o $(KIT_UPDATE_DIR)
	$(PYTHON) scripts/banned_cells.py -o $(KIT_UPDATE_BANNED)

# Run a step of level $(1) in the ECO's own flow variant, with the update's wires
eco_flow = $(call layout_flow,$(1)) FLOW_VARIANT=kit_update RCX_RULES=$(KIT_UPDATE_RULES) \
  LAYER_PARASITICS_FILE=$(KIT_UPDATE_RC) $(KIT_UPDATE_VARIABLES_$(1))
eco_results_of = $(LAYOUT_ROOT)/$(1)/results/asap7/$(1)/kit_update

# Margins of the ECO's repair, in ps
# The top keeps more setup in hand, since flat timing read its paths into a slice
# 6.4 ps worse than its own timing on the slice's views did.
KIT_UPDATE_VARIABLES_rdc_slice = KIT_UPDATE_SETUP_MARGIN=10 KIT_UPDATE_HOLD_MARGIN=4
KIT_UPDATE_VARIABLES_rdc_top = KIT_UPDATE_SETUP_MARGIN=15 KIT_UPDATE_HOLD_MARGIN=10 \
  SLICE_VIEWS=$(call eco_results_of,rdc_slice) ADDITIONAL_GDS=$(LAYOUT_ROOT)/rdc_slice/kit_update/final.gds

# Apply the ECO to level $(1)'s frozen routed database, repair the slews that are left,
# then fill, report and write its GDS
# The frozen database is copied, never changed, so that the original release stays whole.
eco_level = mkdir -p $(call eco_results_of,$(1)) $(LAYOUT_ROOT)/$(1)/kit_update && \
  cp $(call results_of,$(1))/6_final.odb $(call eco_results_of,$(1))/5_eco_start.odb && \
  cp $(call results_of,$(1))/6_final.sdc $(call eco_results_of,$(1))/5_eco_start.sdc && \
  flock $(LAYOUT_ROOT)/placement.lock $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/kit_update.tcl \
    RUN_LOG_NAME_STEM=5_eco KIT_UPDATE_BANNED=$(KIT_UPDATE_BANNED) ROUTE_REPAIR_ROUNDS=$(ROUTE_ECO_ROUNDS) && \
  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_slew.tcl RUN_LOG_NAME_STEM=5_eco_slew \
    ROUTE_REPAIR_ROUNDS=$(ROUTE_ECO_ROUNDS) && \
  $(call eco_flow,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc && \
  $(call eco_flow,$(1)) GDS_ALLOW_EMPTY='fake.*' do-finish do-gds && \
  $(call eco_flow,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl RUN_LOG_NAME_STEM=6_final_report \
    STAGE_DB=6_final.odb && \
  QT_QPA_PLATFORM=offscreen $(call eco_flow,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
    RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=6_final_picture \
    PICTURE_DEF=$(call eco_results_of,$(1))/6_final.def PICTURE=$(PICTURE_DIR)/$(1)_kit_update.png && \
  cp $(call eco_results_of,$(1))/6_final.def $(LAYOUT_ROOT)/$(1)/kit_update/final.def && \
  cp $(call eco_results_of,$(1))/6_final.gds $(LAYOUT_ROOT)/$(1)/kit_update/final.gds

KIT_UPDATE_INPUTS = $(KIT_UPDATE_RULES) $(KIT_UPDATE_RC) $(KIT_UPDATE_BANNED) flow/kit_update.mk \
  flow/common/kit_update.tcl flow/common/route_repair.tcl flow/common/route_slew.tcl flow/common/stage_report.tcl \
  tools/repair_settings.tcl

# Write the ECO slice's views, one corner a session
eco_slice_views = $(foreach corner,slow typical fast,$(call eco_flow,rdc_slice) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(corner) CORNERS=$(corner) \
    VIEW_STAGE=6_final && ) \
  cp $(addprefix $(call eco_results_of,rdc_slice)/rdc_slice,.lef _slow.lib _typical.lib _fast.lib .v \
    _slow.spef _typical.spef _fast.spef) $(LAYOUT_ROOT)/rdc_slice/kit_update

.PHONY: eco-slice eco-views-slice eco-top eco
eco-slice: final-slice kit-update-rc
	$(call layout_stage,$(SLICE_LAYOUT)/kit_update.sum,$(SLICE_LAYOUT)/final.sum $(SLICE_ROUTE_INPUTS) \
	  $(KIT_UPDATE_INPUTS),$(call eco_level,rdc_slice))

eco-views-slice: eco-slice
	$(call layout_stage,$(SLICE_LAYOUT)/kit_update_views.sum,$(SLICE_LAYOUT)/kit_update.sum flow/common/views.tcl,\
	  $(eco_slice_views))

eco-top: final-top eco-views-slice
	$(call layout_stage,$(TOP_LAYOUT)/kit_update.sum,$(TOP_LAYOUT)/final.sum $(SLICE_LAYOUT)/kit_update_views.sum \
	  $(TOP_ROUTE_INPUTS) $(KIT_UPDATE_INPUTS),$(call eco_level,rdc_top))

eco: eco-top

# Hand-off set of the kit update, beside the original release's
.PHONY: handoff-eco-slice handoff-eco-top handoff-eco check-handoff-eco
handoff-eco-slice: eco-views-slice
	@test -f $(SLICE_LAYOUT)/kit_update_views.sum || { echo "handoff: the slice has no ECO views"; exit 1; }
	$(call handoff_slice,kit_update,$(SLICE_LAYOUT)/kit_update,rdc_slice_eco)

handoff-eco-top: eco-top
	@test -f $(TOP_LAYOUT)/kit_update.sum || { echo "handoff: the top has no ECO layout"; exit 1; }
	$(call handoff_top,kit_update,$(TOP_LAYOUT)/kit_update,$(call eco_results_of,rdc_top),rdc_top_eco)

handoff-eco: handoff-eco-slice handoff-eco-top
	$(call handoff_notes,kit_update,rdc_slice_eco rdc_top_eco)

check-handoff-eco:
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)/kit_update
