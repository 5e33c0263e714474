# speed grade: empty for the 0.9 GHz grade, 1ghz for the 1.0 GHz grade, which has its own
# constraints and settings and builds in a folder of its own
GRADE ?=
export GRADE
grade_suffix := $(if $(GRADE),_$(GRADE))
BUILD := build$(if $(GRADE),/$(GRADE))

include tools/tools.mk
include flow/asap7.mk
-include flow/mbr_top/top.mk
-include scripts/checks.mk
include model/murphi/model.mk
.DEFAULT_GOAL := all

LEVELS := mbr_slice mbr_top
LEVEL ?= mbr_slice

# a level's blocks are black boxes in its synthesis and views in its layout
BLOCKS_mbr_slice :=
BLOCKS_mbr_top := mbr_slice

export BLOCK_LEFS ?=
export BLOCK_LIBS ?=

# a level's block views, set by the level's own make rules; every rule of a level passes
# its own, since target variables of the top would reach the slice's rules too
block_lefs = $(BLOCK_LEFS_$(1))
block_libs = $(BLOCK_LIBS_$(1))
block_gds = $(BLOCK_GDS_$(1))

STAMP := flow/stamp.sh
FLOW_FILES := flow/asap7.mk flow/asap7.tcl flow/open.tcl $(PNR_TOOL_FILES)

.PHONY: all synth floorplan place cts grt route final gds views checks eqcheck ci-flow check-floorplan check-floorplan-case images pictures FORCE
.SECONDARY:
.DELETE_ON_ERROR:

# both levels from the rtl to GDS, the slice first, since the top's layout reads its views
.DEFAULT_GOAL := all
.PHONY: all-levels
# the 1.0 GHz grade after the 0.9 GHz grade, whose final top it takes its frozen pins from
all:
	$(MAKE) all-levels
	$(if $(GRADE),,$(MAKE) GRADE=1ghz all-levels)
all-levels:
	$(MAKE) LEVEL=mbr_slice gds views
	$(MAKE) LEVEL=mbr_top gds

STAGES := floorplan place cts grt route final

synth: $(BUILD)/$(LEVEL)/synth/synth.v
$(foreach stage,$(STAGES),$(eval $(stage): $(BUILD)/$(LEVEL)/$(stage)/$(stage).odb))
gds: $(BUILD)/$(LEVEL)/final/final.gds

$(foreach level,$(LEVELS),$(foreach stage,synth $(STAGES) gds views,$(eval $(stage)-$(level): ; $$(MAKE) LEVEL=$(level) $(stage))))

# a level's functional constraints in the grade, and the layout's: the level's own flow file
# where it has one, else its functional mode
func_sdc = constraints/$(1)$(grade_suffix)_func.sdc
flow_sdc = $(firstword $(wildcard constraints/$(1)$(grade_suffix)_flow.sdc) $(call func_sdc,$(1)))
mode_sdc = $(if $(filter func,$(2)),$(call func_sdc,$(1)),constraints/$(1)_$(2).sdc)

# the grade's own settings of a level, which the layout reads after the level's
grade_settings = $(if $(GRADE),flow/$(GRADE)/$(1).tcl)

# the chip's floorplan holds either grade in the same place: the 1.0 GHz slice takes its pins
# from the 0.9 GHz slice's final DEF, and the top of both grades from release 1.3's final top
PIN_DEF_mbr_slice := build/mbr_slice/final/final.def
PIN_DEF_mbr_top := flow/mbr_top/pins.def
pin_def = $(if $(or $(GRADE),$(filter mbr_top,$(1))),$(PIN_DEF_$(1)))

# made by the 0.9 GHz grade's own rules where a grade's build needs it first
ifneq ($(GRADE),)
$(PIN_DEF_mbr_slice):
	$(MAKE) GRADE= LEVEL=mbr_slice final
endif

# synthesis, redone when the rtl files of the level, its constraints or the script change
define synth_rules
$(BUILD)/$(1)/synth/inputs.md5: FORCE
	@mkdir -p $$(@D)
	@tclsh flow/rtl_files.tcl rtl $(1) "$(BLOCKS_$(1))" > $$(@D)/files.txt
	@$(STAMP) $$@ $$(@D)/files.txt $$$$(cat $$(@D)/files.txt) $(call func_sdc,$(1)) \
	  $(SYNTH_TOOL_FILES) flow/asap7.mk "$(BLOCKS_$(1))" "$(THREADS)"

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth/inputs.md5
	SYNTH_TOP=$(1) SYNTH_OUT=$$(@D) SYNTH_FILES=$$(@D)/files.txt SYNTH_BLACKBOXES="$(BLOCKS_$(1))" \
	  SYNTH_SDC=$(call func_sdc,$(1)) \
	  $(SYNTH_RUN) > $$(@D)/synth.log 2>&1 || (tail -20 $$(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $$(@D)/results.rpt
endef

# scripts of a level that only report on its databases, which no stage reads
REPORT_SCRIPTS := flow/mbr_top/slice_paths.tcl flow/mbr_top/bumps.tcl

# a layout stage reads the previous stage's database and is redone when that
# database, its scripts, the level's settings or the constraints change
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.md5: $(3) $(call block_lefs,$(1)) $(call block_libs,$(1)) $(if $(filter floorplan,$(2)),$(call pin_def,$(1))) FORCE
	@$(STAMP) $$@ $(3) flow/$(2).tcl $(4) $(FLOW_FILES) $$(filter-out $(REPORT_SCRIPTS),$$(wildcard flow/$(1)/*.tcl)) \
	  $(call func_sdc,$(1)) $(call flow_sdc,$(1)) $(call grade_settings,$(1)) $(call block_lefs,$(1)) $(call block_libs,$(1)) \
	  $(if $(filter floorplan,$(2)),$(call pin_def,$(1))) "$(THREADS)"

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.md5
	LEVEL=$(1) STAGE_IN=$(3) STAGE_OUT=$$(@D) STAGE_SDC=$(call flow_sdc,$(1)) PIN_DEF=$(call pin_def,$(1)) \
	  BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))" \
	  $(PNR_RUN) flow/$(2).tcl > $$(@D)/$(2).log 2>&1 || (tail -30 $$(@D)/$(2).log; exit 1)
	@if [ -f $$(@D)/timing.rpt ]; then cat $$(@D)/timing.rpt; fi
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# the top's cells by unit and by the generate groups of its largest units, from a
# synthesis that keeps every module apart; a report only, which no stage reads
AREA_GROUPS := --groups mbr_park=g_window,g_buffer,g_copy --groups mbr_buckets=g_bucket \
  --groups mbr_registers=g_bucket,g_instance --groups mbr_occupancy=g_slice --sum-index
AREA_OUT := $(BUILD)/mbr_top/units

.PHONY: area-report
area-report: $(BUILD)/mbr_top/synth/inputs.md5
	@mkdir -p $(AREA_OUT)
	SYNTH_TOP=mbr_top SYNTH_OUT=$(AREA_OUT) SYNTH_FILES=$(BUILD)/mbr_top/synth/files.txt SYNTH_BLACKBOXES="$(BLOCKS_mbr_top)" \
	  SYNTH_SDC=constraints/mbr_top_func.sdc SYNTH_UNITS=1 $(SYNTH_RUN) > $(AREA_OUT)/synth.log 2>&1 || (tail -20 $(AREA_OUT)/synth.log; exit 1)
	python3 scripts/area_table.py $(AREA_OUT)/synth.v $(AREA_GROUPS) > $(AREA_OUT)/area.rst
	@sed -n '1,40p' $(AREA_OUT)/area.rst
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,$(BUILD)/$(level)/synth/synth.v,flow/grid.tcl flow/scan_swap.tcl flow/copy_pins.tcl $(call pin_def,$(level)))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,$(BUILD)/$(level)/floorplan/floorplan.odb,flow/scan_stitch.tcl)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,$(BUILD)/$(level)/place/place.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),grt,$(BUILD)/$(level)/cts/cts.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,$(BUILD)/$(level)/grt/grt.odb)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),final,$(BUILD)/$(level)/route/route.odb)))

# GDS: the cells' layouts merged under the final DEF; the SRAMs have no layout and stay empty.
# KLayout finds the LEFs from the DEF's folder and drops the vias without an error when they
# miss, so the technology file is a run-time copy with paths from that folder.
GDS_ALLOW_EMPTY := fake.*
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

define gds_rules
$(BUILD)/$(1)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(call block_lefs,$(1)) --reference-dir $$(@D)

$(BUILD)/$(1)/final/final.gds: $(BUILD)/$(1)/final/final.odb $(BUILD)/$(1)/final/klayout.lyt $(call block_gds,$(1))
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$$(@D)/final.def \
	  -rd in_files="$(CELL_GDS) $(call block_gds,$(1))" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# views for the level above: the LEF abstract and a Liberty model for each corner, one
# session a corner, from the functional constraints less the input drivers
BLOCK_VIEW_CORNERS := SS TT FF

define block_view_rules
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_SS.lib &: $(BUILD)/$(1)/final/final.odb flow/views.tcl $(call func_sdc,$(1))
	@mkdir -p $$(@D)
	LEVEL=$(1) STAGE_IN=$$< STAGE_SDC=$(call func_sdc,$(1)) VIEW_OUT=$$(@D) VIEW_CORNER=SS \
	  VIEW_LEF=$$(@D)/$(1).lef BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))" $(PNR_RUN) flow/views.tcl > $$(@D)/views_SS.log 2>&1 || (tail -20 $$(@D)/views_SS.log; exit 1)

$(BUILD)/$(1)/views/$(1)_TT.lib $(BUILD)/$(1)/views/$(1)_FF.lib: $(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/final/final.odb flow/views.tcl $(call func_sdc,$(1))
	@mkdir -p $$(@D)
	LEVEL=$(1) STAGE_IN=$$< STAGE_SDC=$(call func_sdc,$(1)) VIEW_OUT=$$(@D) VIEW_CORNER=$$* \
	  VIEW_LEF= BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))" $(PNR_RUN) flow/views.tcl > $$(@D)/views_$$*.log 2>&1 || (tail -20 $$(@D)/views_$$*.log; exit 1)
endef

$(foreach level,$(LEVELS),$(eval $(call block_view_rules,$(level))))

views: $(BUILD)/$(LEVEL)/views/$(LEVEL).lef $(foreach corner,$(BLOCK_VIEW_CORNERS),$(BUILD)/$(LEVEL)/views/$(LEVEL)_$(corner).lib)

FORCE:

# flow checks, equivalence of the placed netlist, pictures
define check_rules
$(BUILD)/$(1)/place/checks.rpt: $(BUILD)/$(1)/place/place.odb flow/checks.tcl
	LEVEL=$(1) STAGE_IN=$$< STAGE_OUT=$$(@D) STAGE_SDC=$(call func_sdc,$(1)) \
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
	IMAGE_DEF=$$< IMAGE_PNG=$$@ IMAGE_NETS=$$(if $$(filter route/%,$$*),true,false) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/image.tcl > $$@.log 2>&1
endef

CLOCKS_mbr_slice := clk
CLOCKS_mbr_top := clk apb_clk

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

checks: $(BUILD)/$(LEVEL)/place/checks.rpt
eqcheck: $(BUILD)/$(LEVEL)/eqcheck/report.json
check-floorplan: $(BUILD)/$(LEVEL)/place/floorplan_check.log
images: $(foreach stage,floorplan place route,$(BUILD)/$(LEVEL)/$(stage)/$(stage).png)

# the layout picture of the final GDS, drawn without the M8 and M9 mesh over it
PYTHON_EXE ?= python3

define picture_rules
$(BUILD)/$(1)/final/final.png: $(BUILD)/$(1)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $$< $$@ > $$@.log 2>&1 || (cat $$@.log; exit 1)
	@cat $$@.log
endef

$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level))))

pictures: $(BUILD)/$(LEVEL)/final/final.png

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

# the SRAMs' timing views for the sign-off without their power tables, since the
# specification counts each SRAM at a fixed power, which the sign-off configurations give
# (in build/sram for both grades, where the configurations name them)
SRAM_VIEWS := build/sram/fakeregfile_128x64.lib build/sram/fakeram_256x64.lib

build/sram/%.lib: $(LIB_DIR)/%.lib scripts/sram_views.py
	@mkdir -p $(@D)
	python3 scripts/sram_views.py $< $@

.PHONY: sram-views
sram-views: $(SRAM_VIEWS)

# sign-off: the timing groups alone between layouts, and the whole run of each level, the
# slice first, one at a time; then the project's own checks on what the runs read
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_TIMING := slack,electrical,clocks,sdc,constrained,exceptions

.PHONY: signoff signoff-timing signoff-levels
signoff-timing: $(BUILD)/$(LEVEL)/final/final.gds sram-views
	$(SIGNOFF) run signoff/$(LEVEL)$(grade_suffix).toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_TIMING) --out $(SIGNOFF_OUT)/$(LEVEL)$(grade_suffix)_timing

signoff-levels: all-levels sram-views
	@status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$${level}$(grade_suffix).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	    --out $(SIGNOFF_OUT)/$${level}$(grade_suffix) || status=1; \
	done; exit $$status

# both levels of both grades, and the own checks of each grade's top
GRADE_SIGNOFF_FLAGS ?= --release

signoff:
	@status=0; \
	$(MAKE) signoff-levels || status=1; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) GRADE=1ghz SIGNOFF_FLAGS="$(GRADE_SIGNOFF_FLAGS)" signoff-levels || status=1; \
	$(MAKE) GRADE=1ghz -k own-checks || status=1; \
	exit $$status

# continuous integration: the sign-off command's early groups, the 1.0 GHz slice's flow through
# placement, and each level's constraints at that grade
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_GRADE_CHECKS ?= lock,design
CI_JOBS ?= $(shell nproc)

.PHONY: ci ci-signoff ci-slice ci-top ci-grade ci-layout ci-early

# the slice's and the current top's checks and the slice's layout run side by side, since each keeps
# only a few cores busy for most of its time. The bench runs at 1.111 ns; the 1.0 GHz grade's
# configurations have the same rtl and bench, whose runs at 1.0 ns make signoff makes.
ci: sram-views
	$(MAKE) -j 3 ci-slice ci-top ci-layout
	$(MAKE) ci-grade

ci-signoff: sram-views
	$(MAKE) -j 2 ci-slice ci-top

ci-slice:
	$(SIGNOFF) run signoff/mbr_slice.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/mbr_slice

ci-top:
	$(SIGNOFF) run signoff/mbr_top.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out $(BUILD)/ci/mbr_top

# the 1.0 GHz grade's configurations
ci-grade:
	$(SIGNOFF) run signoff/mbr_slice_1ghz.toml -j $(CI_JOBS) --only $(CI_GRADE_CHECKS) --out $(BUILD)/ci/mbr_slice_1ghz
	$(SIGNOFF) run signoff/mbr_top_1ghz.toml -j $(CI_JOBS) --only $(CI_GRADE_CHECKS) --out $(BUILD)/ci/mbr_top_1ghz

ci-layout:
	$(MAKE) GRADE=1ghz ci-flow
	$(MAKE) GRADE=1ghz -j 1 check-floorplan-case own-checks-cases ci-early

# the top's early run reads the slice's abstract, so the slice goes on to its views
ci-early: ci-flow
	$(MAKE) LEVEL=mbr_slice views
	$(MAKE) LEVEL=mbr_top synth
	$(SIGNOFF) run signoff/mbr_slice$(grade_suffix).toml --early $(BUILD)/mbr_slice/place/place.def \
	  --out $(BUILD)/ci/early_mbr_slice$(grade_suffix)
	$(SIGNOFF) run signoff/mbr_top$(grade_suffix).toml --early $(BUILD)/mbr_top/synth/synth.v \
	  --out $(BUILD)/ci/early_mbr_top$(grade_suffix)

# hand-off to chip integration: each level's layout, abstract, netlists, Liberty and SPEF of
# each corner, plain constraints of each mode, port budgets and databases, with a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF)_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# each level's final layout and the sign-off run that read it, of the grade that GRADE
# chooses, the 0.9 GHz one by default
HANDOFF_TOP_LAYOUT ?= $(BUILD)/mbr_top/final
HANDOFF_TOP_SIGNOFF ?= $(SIGNOFF_OUT)/mbr_top$(grade_suffix)
HANDOFF_LAYOUT_mbr_slice := $(BUILD)/mbr_slice/final
HANDOFF_LAYOUT_mbr_top = $(HANDOFF_TOP_LAYOUT)
HANDOFF_SIGNOFF_mbr_slice := $(SIGNOFF_OUT)/mbr_slice$(grade_suffix)
HANDOFF_SIGNOFF_mbr_top = $(HANDOFF_TOP_SIGNOFF)

# the routed databases are read where the layout left them, by a path that no rule of the
# flow names, so that the hand-off never reruns a stage; build the layouts first
handoff_layout = $(abspath $(HANDOFF_LAYOUT_$(1)))

# THREADS is part of every stage's stamp, so a change to it redoes the layouts; the hand-off
# pins its own count, which only its timing sessions see
HANDOFF_THREADS := 4

HANDOFF_COMMIT := $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- rtl flow constraints tools scripts designs Makefile),+changes)
handoff_made = @mkdir -p $(HANDOFF_WORK)/made && $(foreach file,$(1),echo $(HANDOFF_COMMIT) > $(HANDOFF_WORK)/made/$(notdir $(file)) &&) true

# each level's blocks as the hand-off's own views of them
handoff_block_lefs = $(foreach block,$(BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block).lef)
handoff_block_libs = $(foreach block,$(BLOCKS_$(1)),$(HANDOFF)/$(block)/$(block)_$(2).lib)

# layout, netlist and database as the final stage left them
define handoff_copy_rules
$(foreach ext,gds v def odb,$(HANDOFF)/$(1)/$(1).$(ext)): $(HANDOFF)/$(1)/$(1).%: $(call handoff_layout,$(1))/final.%
	@mkdir -p $$(@D)
	cp $$< $$@
	@mkdir -p $(HANDOFF_WORK)/made && echo copy $(HANDOFF_LAYOUT_$(1))/final.$$* > $(HANDOFF_WORK)/made/$$(@F)
endef

# parasitics of each corner: the extraction that the level's sign-off run timed, taken only
# from a run that read the DEF handed off here
define handoff_spef_rules
$(HANDOFF)/$(1)/$(1)_$(2).spef: $(call handoff_layout,$(1))/final.def scripts/handoff_spef.py \
  $(wildcard $(abspath $(HANDOFF_SIGNOFF_$(1)))/report.json $(abspath $(HANDOFF_SIGNOFF_$(1)))/parasitics/$(2).spef)
	@mkdir -p $$(@D)
	python3 scripts/handoff_spef.py $(1) $(2) $(HANDOFF_LAYOUT_$(1)) $(HANDOFF_SIGNOFF_$(1)) $$@
	@mkdir -p $(HANDOFF_WORK)/made && echo copy $(HANDOFF_SIGNOFF_$(1))/parasitics/$(2).spef > $(HANDOFF_WORK)/made/$$(@F)
endef

# Liberty, one session a corner on that corner's SPEF; the slow one also writes the abstract
# and the netlist with supplies
define handoff_view_rules
$(HANDOFF)/$(1)/$(1)_$(2).lib $(3) &: $(call handoff_layout,$(1))/final.odb $(HANDOFF)/$(1)/$(1)_$(2).spef \
  flow/handoff_views.tcl $(call func_sdc,$(1)) $(call handoff_block_lefs,$(1)) $(call handoff_block_libs,$(1),$(2))
	@mkdir -p $(HANDOFF_WORK)/$(1)
	LEVEL=$(1) STAGE_IN=$$< STAGE_SDC=$(call func_sdc,$(1)) VIEW_CORNER=$(2) VIEW_OUT=$(HANDOFF)/$(1) \
	  VIEW_WORK=$(HANDOFF_WORK)/$(1) VIEW_LEF=$(filter %.lef,$(3)) VIEW_SPEF=$(HANDOFF)/$(1)/$(1)_$(2).spef \
	  THREADS=$(HANDOFF_THREADS) BLOCK_LEFS="$(call handoff_block_lefs,$(1))" BLOCK_LIBS="$(call handoff_block_libs,$(1),$(2))" \
	  $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/views_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(1)/views_$(2).log; exit 1)
	$(call handoff_made,$(HANDOFF)/$(1)/$(1)_$(2).lib $(3))
endef

# each mode's constraints read on the routed database at every corner, written out plain
# and checked
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(1)_$(2).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(2).arrivals &: $(call mode_sdc,$(1),$(2)) \
  $(call handoff_layout,$(1))/final.odb $(call handoff_block_lefs,$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef $(call handoff_block_libs,$(1),$(corner))) \
  scripts/handoff_sdc.tcl scripts/handoff_sdc_check.py
	@mkdir -p $(HANDOFF_WORK)/$(1)
	SDC_LEVEL=$(1) SDC_IN=$$< SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc SDC_ARRIVALS=$(HANDOFF_WORK)/$(1)/$(1)_$(2).arrivals \
	  SDC_DB=$(call handoff_layout,$(1))/final.odb SDC_SPEF=$(HANDOFF)/$(1)/$(1)_SS.spef \
	  SDC_BLOCK_LEFS="$(call handoff_block_lefs,$(1))" SDC_BLOCK_LIBS="$(call handoff_block_libs,$(1),SS)" \
	  THREADS=$(HANDOFF_THREADS) \
	  $(PNR_RUN) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 || (tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; exit 1)
	python3 scripts/handoff_sdc_check.py $(HANDOFF)/$(1)/$(1)_$(2).sdc
	$(call handoff_made,$(HANDOFF)/$(1)/$(1)_$(2).sdc)
endef

# port budgets of both modes as a table
define handoff_budget_rules
$(HANDOFF)/$(1)/$(1)_budgets.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1)_$(mode).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(mode).arrivals) \
  scripts/handoff_budgets.py
	python3 scripts/handoff_budgets.py \
	  $(foreach mode,$(HANDOFF_MODES),$(mode) $(HANDOFF)/$(1)/$(1)_$(mode).sdc $(HANDOFF_WORK)/$(1)/$(1)_$(mode).arrivals) > $$@
	$(call handoff_made,$(HANDOFF)/$(1)/$(1)_budgets.txt)
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_copy_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval $(call handoff_view_rules,$(level),SS,$(HANDOFF)/$(level)/$(level).lef $(HANDOFF)/$(level)/$(level)_pg.v)))
$(foreach level,$(LEVELS),$(foreach corner,TT FF,$(eval $(call handoff_view_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))
$(foreach level,$(LEVELS),$(eval $(call handoff_budget_rules,$(level))))

HANDOFF_FILES = $(foreach level,$(LEVELS), \
  $(foreach ext,gds lef v def odb,$(HANDOFF)/$(level)/$(level).$(ext)) $(HANDOFF)/$(level)/$(level)_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib $(HANDOFF)/$(level)/$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)/$(level)_$(mode).sdc) $(HANDOFF)/$(level)/$(level)_budgets.txt)

# written on every call, so that the checksums and the sign-off runs are read afresh
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF) $(HANDOFF_WORK) \
	  $(foreach level,$(LEVELS),$(level) $(HANDOFF_LAYOUT_$(level)) $(HANDOFF_SIGNOFF_$(level))) > $@

$(HANDOFF)/MD5SUMS: $(HANDOFF)/MANIFEST
	cd $(HANDOFF) && find . -type f ! -name MD5SUMS | sort | xargs md5sum > MD5SUMS

.PHONY: handoff handoff-sdc-case handoff-spef-case
handoff: $(HANDOFF)/MD5SUMS
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d %s\n", $$5, $$9 }'

# the check must refuse constraints that still need the sign-off's scripts
handoff-sdc-case:
	@mkdir -p $(HANDOFF_WORK)
	@if python3 scripts/handoff_sdc_check.py constraints/mbr_top_func.sdc > $(HANDOFF_WORK)/sdc_case.log 2>&1; then \
	  echo "constraints/mbr_top_func.sdc: accepted, but should fail"; exit 1; \
	else tail -1 $(HANDOFF_WORK)/sdc_case.log; fi

# the parasitics of a sign-off run must be refused for a layout whose DEF that run did not
# read, and for a corner that it did not extract or left no file of; the run that read the
# layout must be taken
HANDOFF_SPEF_CASE := tests/cases/handoff_spef
handoff-spef-case:
	@mkdir -p $(HANDOFF_WORK)/spef_case
	@python3 scripts/handoff_spef.py mbr_top SS $(HANDOFF_SPEF_CASE) $(HANDOFF_SPEF_CASE)/signoff_same $(HANDOFF_WORK)/spef_case/SS.spef
	@for run in "signoff_other SS" "signoff_same TT" "signoff_same FF"; do \
	  set -- $$run; log=$(HANDOFF_WORK)/spef_case/$$1_$$2.log; \
	  if python3 scripts/handoff_spef.py mbr_top $$2 $(HANDOFF_SPEF_CASE) $(HANDOFF_SPEF_CASE)/$$1 $(HANDOFF_WORK)/spef_case/$$2.spef > $$log 2>&1; then \
	    echo "$$1 $$2: accepted, but should fail"; exit 1; \
	  else tail -1 $$log; fi; \
	done
