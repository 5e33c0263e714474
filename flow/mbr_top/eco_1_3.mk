# release 1.3, a second ECO, on the routed top of release 1.2; its patches are applied after
# release 1.2's to a copy, and its stage edits release 1.2's final database
ECO13 := $(BUILD)/eco13
ECO13_SOURCES := $(ECO13)/src
ECO13_PATCHES := eco/release_1_3_rtl.patch eco/release_1_3_bench.patch

$(ECO13_SOURCES)/inputs.md5: $(ECO_SOURCES)/applied FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(sort $(shell find $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) -type f)) $(ECO13_PATCHES)

$(ECO13_SOURCES)/applied: $(ECO13_SOURCES)/inputs.md5
	rm -rf $(addprefix $(ECO13_SOURCES)/,$(ECO_COPIED))
	cp -r $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED)) $(ECO13_SOURCES)/
	for patch in $(ECO13_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO13_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco13-sources
eco13-sources: $(ECO13_SOURCES)/applied

# the rtl with both patches, synthesized as the top is, for the equivalence checks
$(ECO13)/synth/inputs.md5: $(ECO13_SOURCES)/applied FORCE
	@mkdir -p $(@D)
	@tclsh flow/rtl_files.tcl $(ECO13_SOURCES)/rtl mbr_top "$(BLOCKS_mbr_top)" > $(@D)/files.txt
	@$(STAMP) $@ $(@D)/files.txt $$(cat $(@D)/files.txt) constraints/mbr_top_func.sdc \
	  $(SYNTH_TOOL_FILES) flow/asap7.mk "$(BLOCKS_mbr_top)" "$(THREADS)"

$(ECO13)/synth/synth.v: $(ECO13)/synth/inputs.md5
	SYNTH_TOP=mbr_top SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.txt SYNTH_BLACKBOXES="$(BLOCKS_mbr_top)" \
	  SYNTH_SDC=constraints/mbr_top_func.sdc \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $(@D)/results.rpt

# the stage edits release 1.2's final database, which make rebuilds from release 1.1's
# frozen rtl and scripts and release 1.2's ECO
ECO13_START := $(ECO)/final/final.odb

$(ECO13)/final/inputs.md5: $(ECO13_START) $(BLOCK_LEFS_mbr_top) $(BLOCK_LIBS_mbr_top) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO13_START) flow/eco_1_3.tcl flow/eco_common.tcl $(FLOW_FILES) \
	  $(filter-out $(REPORT_SCRIPTS),$(wildcard flow/mbr_top/*.tcl)) \
	  constraints/mbr_top_func.sdc constraints/mbr_top_flow.sdc $(BLOCK_LEFS_mbr_top) $(BLOCK_LIBS_mbr_top) "$(THREADS)"

$(ECO13)/final/final.odb: $(ECO13)/final/inputs.md5
	LEVEL=mbr_top STAGE_IN=$(ECO13_START) STAGE_OUT=$(@D) STAGE_SDC=constraints/mbr_top_flow.sdc \
	  BLOCK_LEFS="$(BLOCK_LEFS_mbr_top)" BLOCK_LIBS="$(BLOCK_LIBS_mbr_top)" \
	  $(PNR_RUN) flow/eco_1_3.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	@grep "^ECO:" $(@D)/eco.log
	@cat $(@D)/timing.rpt

$(ECO13)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_mbr_top) --reference-dir $(@D)

$(ECO13)/final/final.gds: $(ECO13)/final/final.odb $(ECO13)/final/klayout.lyt $(BLOCK_GDS_mbr_top)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=mbr_top -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS_mbr_top)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

$(ECO13)/final/final.png: $(ECO13)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ > $@.log 2>&1 || (cat $@.log; exit 1)
	@cat $@.log

# the two AND gates whose reset pins now join their own access_valid inputs, filled white
$(ECO13)/final/eco_cells.png: $(ECO13)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 1200 --window 6 108 26 126 \
	  --mark $(ECO13)/final/final.def "u_registers/_05912_,u_registers/_06557_" \
	  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef,$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef > $@.log 2>&1 || (cat $@.log; exit 1)
	@cat $@.log

.PHONY: eco13 eco13-synth eco13-picture
eco13-synth: $(ECO13)/synth/synth.v
eco13: $(ECO13)/final/final.gds eco13-synth
eco13-picture: $(ECO13)/final/final.png $(ECO13)/final/eco_cells.png

# the ECO's netlist proved equal to the rtl with both patches; the read data flops keep their
# names, whose suffix says synchronous reset, so the proof's copy names them as the patched
# rtl's synthesis does
ECO13_RENAME := s/(u_registers\/read_data\[\d+\])\$$_SDFFE_PP0P_/$$1\$$_DFFE_PP_/g

$(ECO13)/eqcheck/report.json: $(ECO13)/final/final.odb $(ECO13)/synth/synth.v $(EQCHECK_JOB)
	EQCHECK_RENAME='$(ECO13_RENAME)' EQCHECK_BLACKBOXES="$(BLOCKS_mbr_top)" $(EQCHECK_JOB) mbr_top $(ECO13)/final/final.v $(ECO13)/synth $(@D) "$(CLOCKS_mbr_top)" > /dev/null
	cd $$(cd $(@D) && pwd -P) && $(EQCHECK_RUN) job.yaml > run.log 2>&1 || (tail -3 run.log; exit 1)
	@tail -1 $(@D)/run.log | cut -c1-160

.PHONY: eco13-eqcheck eco13-eqcheck-case
eco13-eqcheck: $(ECO13)/eqcheck/report.json

# the proof must refuse release 1.2's netlist against the rtl with both patches
eco13-eqcheck-case: $(ECO13)/synth/synth.v $(ECO)/final/final.odb $(EQCHECK_JOB)
	@EQCHECK_RENAME='$(ECO13_RENAME)' EQCHECK_BLACKBOXES="$(BLOCKS_mbr_top)" $(EQCHECK_JOB) mbr_top $(ECO)/final/final.v $(ECO13)/synth \
	  $(ECO13)/eqcheck_case "$(CLOCKS_mbr_top)" > /dev/null
	@job=$$(cd $(ECO13)/eqcheck_case && pwd -P); \
	if (cd $$job && $(EQCHECK_RUN) job.yaml > run.log 2>&1); then \
	  echo "release 1.2's netlist: proved equal to release 1.3's rtl, but should differ"; exit 1; \
	elif $(EQCHECK_DIFFERS) $$job/run.log; then tail -1 $$job/run.log | cut -c1-200; \
	else tail -1 $$job/run.log; echo "release 1.2's netlist: the proof ended without a verdict of difference"; exit 1; fi

# the project's own checks on release 1.3's top
ECO13_SIGNOFF_OUT = $(SIGNOFF_OUT)/mbr_top_1_3
ECO13_RTL_FILES = $(ECO_RTL_FILES)

.PHONY: own-checks-1-3 xcheck-1-3 slvt-share-1-3 scan-shift-1-3 flat-timing-1-3 slice-budgets-1-3

own-checks-1-3: xcheck-1-3 slvt-share-1-3 scan-shift-1-3 flat-timing-1-3 slice-budgets-1-3

xcheck-1-3: eco13-sources
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_1_3_rtl \
	  $(foreach file,$(ECO13_RTL_FILES),--replace $(file)=$(ECO13_SOURCES)/$(file))
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_1_3_synth \
	  --netlist $(ECO13)/synth/synth.v --netlist $(BUILD)/mbr_slice/synth/synth.v
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_1_3_final \
	  --netlist $(ECO13)/final/final.v --netlist $(BUILD)/mbr_slice/final/final.v

slvt-share-1-3:
	$(SLVT_SHARE) $(ECO13)/synth/synth.v
	$(SLVT_SHARE) $(ECO13)/final/final.v

# no chain changes in either ECO, so the top's chains of release 1.1 stand
scan-shift-1-3:
	$(SCAN_SHIFT) --level mbr_top --out $(CHECKS)/scan_shift/mbr_top_1_3 \
	  --netlist $(ECO13)/final/final.v --netlist $(BUILD)/mbr_slice/final/final.v \
	  --chains $(BUILD)/mbr_top/place/scan_chains.txt $(SLICE_CHAINS)

flat-timing-1-3:
	$(FLAT_TIMING) --top mbr_top --out $(CHECKS)/flat_timing/mbr_top_1_3 $(call FLAT_MODES,mbr_top) \
	  --netlist $(ECO13_SIGNOFF_OUT)/layout/final.v \
	  --spef SS=$(ECO13_SIGNOFF_OUT)/parasitics/SS.spef --spef FF=$(ECO13_SIGNOFF_OUT)/parasitics/FF.spef \
	  --block-netlist mbr_slice=$(SIGNOFF_OUT)/mbr_slice/layout/final.v \
	  --block-spef SS=$(SIGNOFF_OUT)/mbr_slice/parasitics/SS.spef --block-spef FF=$(SIGNOFF_OUT)/mbr_slice/parasitics/FF.spef

slice-budgets-1-3:
	$(MAKE) slice-budgets SLICE_BUDGET_TOP=$(ECO13)/final/final SLICE_BUDGET_OUT=$(CHECKS)/slice_budgets_1_3

# release 1.3's sign-off reads the slice's run of the same make signoff, so it comes after the
# levels, with the release bars
ECO13_SIGNOFF_FLAGS ?= --release

.PHONY: signoff-1-3
signoff-1-3: eco13 eco13-sources sram-views
	$(SIGNOFF) run signoff/mbr_top_1_3.toml -j $(SIGNOFF_JOBS) $(ECO13_SIGNOFF_FLAGS) --out $(ECO13_SIGNOFF_OUT)
