# release 1.2, a functional ECO on the routed top of release 1.1; the frozen rtl, bench and
# model stay as they are, and the patches in eco/ are applied to a copy of them
ECO := $(BUILD)/eco
ECO_SOURCES := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_COPIED := rtl tb model

$(ECO_SOURCES)/inputs.md5: FORCE
	@$(STAMP) $@ $(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES)

# a patch that no longer applies exactly stops the build
$(ECO_SOURCES)/applied: $(ECO_SOURCES)/inputs.md5
	rm -rf $(addprefix $(ECO_SOURCES)/,$(ECO_COPIED))
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/applied

# the patched rtl synthesized as the top is, for the equivalence checks of the ECO's netlist
$(ECO)/synth/inputs.md5: $(ECO_SOURCES)/applied FORCE
	@mkdir -p $(@D)
	@tclsh flow/rtl_files.tcl $(ECO_SOURCES)/rtl mbr_top "$(BLOCKS_mbr_top)" > $(@D)/files.txt
	@$(STAMP) $@ $(@D)/files.txt $$(cat $(@D)/files.txt) constraints/mbr_top_func.sdc \
	  $(SYNTH_TOOL_FILES) flow/asap7.mk "$(BLOCKS_mbr_top)" "$(THREADS)"

$(ECO)/synth/synth.v: $(ECO)/synth/inputs.md5
	SYNTH_TOP=mbr_top SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.txt SYNTH_BLACKBOXES="$(BLOCKS_mbr_top)" \
	  SYNTH_SDC=constraints/mbr_top_func.sdc \
	  $(SYNTH_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	@grep -E "^(cells|registers|area)" $(@D)/results.rpt

# the ECO stage edits release 1.1's final database, which make rebuilds from the frozen
# rtl and scripts
ECO_START := $(BUILD)/mbr_top/final/final.odb

$(ECO)/final/inputs.md5: $(ECO_START) $(BLOCK_LEFS_mbr_top) $(BLOCK_LIBS_mbr_top) FORCE
	@$(STAMP) $@ $(ECO_START) flow/eco.tcl $(FLOW_FILES) $(filter-out $(REPORT_SCRIPTS),$(wildcard flow/mbr_top/*.tcl)) \
	  constraints/mbr_top_func.sdc constraints/mbr_top_flow.sdc $(BLOCK_LEFS_mbr_top) $(BLOCK_LIBS_mbr_top) "$(THREADS)"

$(ECO)/final/final.odb: $(ECO)/final/inputs.md5
	LEVEL=mbr_top STAGE_IN=$(ECO_START) STAGE_OUT=$(@D) STAGE_SDC=constraints/mbr_top_flow.sdc \
	  BLOCK_LEFS="$(BLOCK_LEFS_mbr_top)" BLOCK_LIBS="$(BLOCK_LIBS_mbr_top)" \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -30 $(@D)/eco.log; exit 1)
	@grep "^ECO:" $(@D)/eco.log
	@cat $(@D)/timing.rpt

$(ECO)/final/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS_mbr_top) --reference-dir $(@D)

$(ECO)/final/final.gds: $(ECO)/final/final.odb $(ECO)/final/klayout.lyt $(BLOCK_GDS_mbr_top)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=mbr_top -rd in_def=$(@D)/final.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS_mbr_top)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

$(ECO)/final/final.png: $(ECO)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ > $@.log 2>&1 || (cat $@.log; exit 1)
	@cat $@.log

.PHONY: eco eco-synth eco-picture
eco-synth: $(ECO)/synth/synth.v
eco: $(ECO)/final/final.gds eco-synth
eco-picture: $(ECO)/final/final.png

# the ECO's netlist proved equal to the patched rtl
$(ECO)/eqcheck/report.json: $(ECO)/final/final.odb $(ECO)/synth/synth.v $(EQCHECK_JOB)
	EQCHECK_BLACKBOXES="$(BLOCKS_mbr_top)" $(EQCHECK_JOB) mbr_top $(ECO)/final/final.v $(ECO)/synth $(@D) "$(CLOCKS_mbr_top)" > /dev/null
	cd $$(cd $(@D) && pwd -P) && $(EQCHECK_RUN) job.yaml > run.log 2>&1 || (tail -3 run.log; exit 1)
	@tail -1 $(@D)/run.log | cut -c1-160

.PHONY: eco-eqcheck
eco-eqcheck: $(ECO)/eqcheck/report.json

# the project's own checks on the ECO'd top, as own-checks runs them on release 1.1's
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/mbr_top_eco
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mbr_top.json'))['files']))")

.PHONY: own-checks-eco xcheck-eco slvt-share-eco scan-shift-eco flat-timing-eco slice-budgets-eco

own-checks-eco: xcheck-eco slvt-share-eco scan-shift-eco flat-timing-eco slice-budgets-eco

xcheck-eco: eco-sources
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_eco_rtl \
	  $(foreach file,$(ECO_RTL_FILES),--replace $(file)=$(ECO_SOURCES)/$(file))
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_eco_synth \
	  --netlist $(ECO)/synth/synth.v --netlist $(BUILD)/mbr_slice/synth/synth.v
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_eco_final \
	  --netlist $(ECO)/final/final.v --netlist $(BUILD)/mbr_slice/final/final.v

slvt-share-eco:
	$(SLVT_SHARE) $(ECO)/synth/synth.v
	$(SLVT_SHARE) $(ECO)/final/final.v

# the ECO changes no chain, so the top's chains of release 1.1 stand
scan-shift-eco:
	$(SCAN_SHIFT) --level mbr_top --out $(CHECKS)/scan_shift/mbr_top_eco \
	  --netlist $(ECO)/final/final.v --netlist $(BUILD)/mbr_slice/final/final.v \
	  --chains $(BUILD)/mbr_top/place/scan_chains.txt $(SLICE_CHAINS)

flat-timing-eco:
	$(FLAT_TIMING) --top mbr_top --out $(CHECKS)/flat_timing/mbr_top_eco $(call FLAT_MODES,mbr_top) \
	  --netlist $(ECO_SIGNOFF_OUT)/layout/final.v \
	  --spef SS=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef --spef FF=$(ECO_SIGNOFF_OUT)/parasitics/FF.spef \
	  --block-netlist mbr_slice=$(SIGNOFF_OUT)/mbr_slice/layout/final.v \
	  --block-spef SS=$(SIGNOFF_OUT)/mbr_slice/parasitics/SS.spef --block-spef FF=$(SIGNOFF_OUT)/mbr_slice/parasitics/FF.spef

slice-budgets-eco:
	$(MAKE) slice-budgets SLICE_BUDGET_TOP=$(ECO)/final/final SLICE_BUDGET_OUT=$(CHECKS)/slice_budgets_eco

# the ECO's sign-off reads the slice's run of the same make signoff, so it comes after the levels;
# with nothing open in it, it runs with the release bars
ECO_SIGNOFF_FLAGS ?= --release

.PHONY: signoff-eco
signoff-eco: eco sram-views
	$(SIGNOFF) run signoff/mbr_top_eco.toml -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# the proof must refuse release 1.1's netlist against the patched rtl
.PHONY: eco-eqcheck-case
eco-eqcheck-case: $(ECO)/synth/synth.v $(EQCHECK_JOB)
	@EQCHECK_BLACKBOXES="$(BLOCKS_mbr_top)" $(EQCHECK_JOB) mbr_top $(BUILD)/mbr_top/final/final.v $(ECO)/synth \
	  $(ECO)/eqcheck_case "$(CLOCKS_mbr_top)" > /dev/null
	@job=$$(cd $(ECO)/eqcheck_case && pwd -P); \
	if (cd $$job && $(EQCHECK_RUN) job.yaml > run.log 2>&1); then \
	  echo "release 1.1's netlist: proved equal to the patched rtl, but should differ"; exit 1; \
	elif $(EQCHECK_DIFFERS) $$job/run.log; then tail -1 $$job/run.log | cut -c1-200; \
	else tail -1 $$job/run.log; echo "release 1.1's netlist: the proof ended without a verdict of difference"; exit 1; fi

# the new cells, filled white, in the bridge at the west end of the band
$(ECO)/final/eco_cells.png: $(ECO)/final/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ 1200 --window 0 114 16 132 \
	  --mark $(ECO)/final/final.def "u_apb/eco_gate_*" $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef > $@.log 2>&1 || (cat $@.log; exit 1)
	@cat $@.log

eco-picture: $(ECO)/final/eco_cells.png
