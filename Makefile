include tools/tools.mk
include flow/asap7.mk
-include flow/mbr_top/top.mk

LEVELS := mbr_slice mbr_top
LEVEL ?= mbr_slice
BUILD := build

# a level's blocks are black boxes in its synthesis and views in its layout
BLOCKS_mbr_slice :=
BLOCKS_mbr_top := mbr_slice

export BLOCK_LEFS ?=
export BLOCK_LIBS ?=

STAMP := flow/stamp.sh
FLOW_FILES := flow/asap7.mk flow/asap7.tcl flow/open.tcl $(PNR_TOOL_FILES)

.PHONY: all synth floorplan place checks eqcheck ci-flow check-floorplan check-floorplan-case images FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/$(LEVEL)/synth/synth.v
floorplan: $(BUILD)/$(LEVEL)/floorplan/floorplan.odb
place: $(BUILD)/$(LEVEL)/place/place.odb

$(foreach level,$(LEVELS),$(foreach stage,synth floorplan place,$(eval $(stage)-$(level): ; $$(MAKE) LEVEL=$(level) $(stage))))

# synthesis, redone when the rtl files of the level, its constraints or the script change
define synth_rules
$(BUILD)/$(1)/synth/inputs.md5: FORCE
	@mkdir -p $$(@D)
	@tclsh flow/rtl_files.tcl rtl $(1) "$(BLOCKS_$(1))" > $$(@D)/files.txt
	@$(STAMP) $$@ $$(@D)/files.txt $$$$(cat $$(@D)/files.txt) constraints/$(1)_func.sdc \
	  $(SYNTH_TOOL_FILES) flow/asap7.mk "$(BLOCKS_$(1))" "$(THREADS)"

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.md5
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES=$$(@D)/files.txt SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
	  SYNTH_SDC=constraints/$(1)_func.sdc \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $$(@D)/results.rpt
endef

# a layout stage reads the previous stage's database and is redone when that
# database, its scripts, the level's settings or the constraints change
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.md5: $(3) FORCE
	@$(STAMP) $$@ $(3) flow/$(2).tcl $(4) $(FLOW_FILES) $$(wildcard flow/$(1)/*.tcl) \
	  constraints/$(1)_func.sdc "$(THREADS)"

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.md5
	LEVEL=$(1) STAGE_IN=$(3) STAGE_OUT=$$(@D) STAGE_SDC=constraints/$(1)_func.sdc \
	  $(PNR_RUN) flow/$(2).tcl > $$(@D)/$(2).log 2>&1 || (tail -30 $$(@D)/$(2).log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/synth/synth.v,flow/grid.tcl flow/scan_swap.tcl)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,$(BUILD)/$(level)/floorplan/floorplan.odb,flow/scan_stitch.tcl)))

FORCE:

# flow checks, equivalence of the placed netlist, pictures
define check_rules
$(BUILD)/$(1)/place/checks.rpt: $(BUILD)/$(1)/place/place.odb flow/checks.tcl
	LEVEL=$(1) STAGE_IN=$$< STAGE_OUT=$$(@D) STAGE_SDC=constraints/$(1)_func.sdc \
	  $(PNR_RUN) flow/checks.tcl > $$(@D)/checks.log 2>&1 || (grep -E "CHECK FAILED|Error" $$(@D)/checks.log; exit 1)

$(BUILD)/$(1)/eqcheck/report.json: $(BUILD)/$(1)/place/place.odb $(EQCHECK_JOB)
	$(EQCHECK_JOB) $(1) $(BUILD)/$(1)/place/place.v $(BUILD)/$(1)/synth $$(@D) "$(CLOCKS_$(1))" > /dev/null
	cd $$$$(cd $$(@D) && pwd -P) && $(EQCHECK_RUN) job.yaml > run.log 2>&1 || (tail -3 run.log; exit 1)
	@tail -1 $$(@D)/run.log | cut -c1-160

$(BUILD)/$(1)/place/floorplan_check.log: $(BUILD)/$(1)/place/place.odb scripts/check_floorplan.tcl
	LEVEL=$(1) CHECK_DEF=$(BUILD)/$(1)/place/place.def CHECK_SETTINGS=$$(or $$(SETTINGS),flow/$(1)/settings.tcl) \
	  $(OPENROAD) -exit scripts/check_floorplan.tcl > $$@.new 2>&1 || (grep -E "FAILED|Error" $$@.new; exit 1)
	@mv $$@.new $$@
	@grep -E "^core|targets" $$@

$(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/image.tcl
	IMAGE_DEF=$$< IMAGE_PNG=$$@ IMAGE_NETS=false QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl > $$@.log 2>&1
endef

CLOCKS_mbr_slice := clk
CLOCKS_mbr_top := clk apb_clk

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

checks: $(BUILD)/$(LEVEL)/place/checks.rpt
eqcheck: $(BUILD)/$(LEVEL)/eqcheck/report.json
check-floorplan: $(BUILD)/$(LEVEL)/place/floorplan_check.log
images: $(BUILD)/$(LEVEL)/floorplan/floorplan.png $(BUILD)/$(LEVEL)/place/place.png

# the check must refuse settings that break the targets
check-floorplan-case: $(BUILD)/mbr_slice/place/place.odb
	@for case in tests/cases/*_settings.tcl; do \
	  if LEVEL=mbr_slice CHECK_DEF=$(BUILD)/mbr_slice/place/place.def CHECK_SETTINGS=$$case \
	     $(OPENROAD) -exit scripts/check_floorplan.tcl > $(BUILD)/mbr_slice/place/case.log 2>&1; then \
	    echo "$$case: accepted, but should fail"; exit 1; \
	  else grep FAILED $(BUILD)/mbr_slice/place/case.log | sed "s|^|$$case: |"; fi; \
	done

# the slice through placement, its checks, and the placed netlist against the rtl
ci-flow:
	$(MAKE) LEVEL=mbr_slice place checks check-floorplan eqcheck

# continuous integration: the sign-off command's early groups, the slice's flow, and each level's constraints
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench

.PHONY: ci ci-signoff ci-early
ci: ci-signoff ci-flow check-floorplan-case ci-early

ci-signoff:
	$(SIGNOFF) run signoff/mbr_slice.toml --only $(CI_CHECKS) --out $(BUILD)/ci/mbr_slice
	$(SIGNOFF) run signoff/mbr_top.toml --only $(CI_CHECKS) --out $(BUILD)/ci/mbr_top

ci-early: ci-flow
	$(MAKE) LEVEL=mbr_top synth
	$(SIGNOFF) run signoff/mbr_slice.toml --early $(BUILD)/mbr_slice/place/place.def --out $(BUILD)/ci/early_mbr_slice
	$(SIGNOFF) run signoff/mbr_top.toml --early $(BUILD)/mbr_top/synth/synth.v --out $(BUILD)/ci/early_mbr_top
