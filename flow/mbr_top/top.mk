# read ahead of the Makefile's own settings
BUILD ?= build

# views of a hardened block for the level above, a session for each corner, since
# with several corners loaded every view gets the slow clock-to-output
VIEW_CORNERS := SS FF

define view_rules
$(1)/$(2).lef $(1)/$(2)_SS.lib &: $(3) flow/views.tcl constraints/$(2)_func.sdc
	@mkdir -p $(1)
	LEVEL=$(2) STAGE_IN=$(3) STAGE_SDC=constraints/$(2)_func.sdc VIEW_OUT=$(1) VIEW_CORNER=SS \
	  VIEW_LEF=$(1)/$(2).lef BLOCK_LEFS= BLOCK_LIBS= \
	  $(PNR_RUN) flow/views.tcl > $(1)/views_SS.log 2>&1 || (tail -20 $(1)/views_SS.log; exit 1)

$(1)/$(2)_FF.lib: $(3) flow/views.tcl constraints/$(2)_func.sdc
	@mkdir -p $(1)
	LEVEL=$(2) STAGE_IN=$(3) STAGE_SDC=constraints/$(2)_func.sdc VIEW_OUT=$(1) VIEW_CORNER=FF \
	  VIEW_LEF= BLOCK_LEFS= BLOCK_LIBS= \
	  $(PNR_RUN) flow/views.tcl > $(1)/views_FF.log 2>&1 || (tail -20 $(1)/views_FF.log; exit 1)
endef

# trial views of the placed slice, for the top's floorplan until the slice is routed
TRIAL_VIEWS := $(BUILD)/top_trial/views
$(eval $(call view_rules,$(TRIAL_VIEWS),mbr_slice,$(BUILD)/mbr_slice/place/place.odb))

.PHONY: views-trial
views-trial: $(TRIAL_VIEWS)/mbr_slice.lef $(foreach corner,$(VIEW_CORNERS),$(TRIAL_VIEWS)/mbr_slice_$(corner).lib)

# the top's layout stages read the routed slice's views at the slow corner, and its GDS
# goes into the top's
SLICE_VIEWS ?= $(BUILD)/mbr_slice/views
BLOCK_LEFS_mbr_top = $(SLICE_VIEWS)/mbr_slice.lef
BLOCK_LIBS_mbr_top = $(SLICE_VIEWS)/mbr_slice_SS.lib
BLOCK_GDS_mbr_top = $(BUILD)/mbr_slice/final/final.gds
$(BUILD)/mbr_top/%: BLOCK_LEFS = $(BLOCK_LEFS_mbr_top)
$(BUILD)/mbr_top/%: BLOCK_LIBS = $(BLOCK_LIBS_mbr_top)

# bump feed points for the sign-off's power sources, from the floorplan's M9 straps
$(BUILD)/mbr_top/floorplan/power_sources.toml: $(BUILD)/mbr_top/floorplan/floorplan.odb flow/mbr_top/bumps.tcl flow/mbr_top/settings.tcl
	BUMP_DEF=$(BUILD)/mbr_top/floorplan/floorplan.def BUMP_OUT=$(@D) \
	  $(OPENROAD) -exit flow/mbr_top/bumps.tcl > $(@D)/bumps.log 2>&1 || (tail -5 $(@D)/bumps.log; exit 1)

# delays, register stages and route lengths between the top and each slice, at placement
# and, on extracted wires, on the finished top
define slice_path_rules
$(BUILD)/mbr_top/$(1)/slice_paths.rpt: $(BUILD)/mbr_top/$(1)/$(1).odb flow/mbr_top/slice_paths.tcl
	LEVEL=mbr_top STAGE_IN=$$< STAGE_OUT=$$(@D) STAGE_SDC=constraints/mbr_top_func.sdc \
	  $$(PNR_RUN) flow/mbr_top/slice_paths.tcl > $$(@D)/slice_paths.log 2>&1 || (tail -20 $$(@D)/slice_paths.log; exit 1)
	@cat $$@
endef
$(foreach stage,place final,$(eval $(call slice_path_rules,$(stage))))

.PHONY: bumps slice-paths slice-paths-final
bumps: $(BUILD)/mbr_top/floorplan/power_sources.toml
slice-paths: $(BUILD)/mbr_top/place/slice_paths.rpt
slice-paths-final: $(BUILD)/mbr_top/final/slice_paths.rpt
