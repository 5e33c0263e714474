-include tools/sim.mk

STA ?= sta
COMMA := ,
CHECKS := $(BUILD)/checks
SLICES := u_slice0 u_slice1 u_slice2 u_slice3
export STA

.PHONY: own-checks own-checks-cases xcheck slvt-share scan-shift flat-timing flat-timing-trial flat-timing-trial-top flat-timing-slew-case \
  flat-timing-derate-case xcheck-case slvt-share-case scan-shift-case flat-timing-case slice-budgets slice-budgets-case

own-checks: xcheck slvt-share scan-shift flat-timing flat-timing-slew-case slice-budgets slice-budgets-case

# no control output X or Z after reset, rtl and netlists
XCHECK := python3 scripts/xcheck.py

xcheck:
	$(XCHECK) --level mbr_slice --out $(CHECKS)/xcheck/mbr_slice_rtl
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_rtl
	$(XCHECK) --level mbr_slice --out $(CHECKS)/xcheck/mbr_slice_synth --netlist $(BUILD)/mbr_slice/synth/synth.v
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_synth \
	  --netlist $(BUILD)/mbr_top/synth/synth.v --netlist $(BUILD)/mbr_slice/synth/synth.v
	$(XCHECK) --level mbr_slice --out $(CHECKS)/xcheck/mbr_slice_final --netlist $(BUILD)/mbr_slice/final/final.v
	$(XCHECK) --level mbr_top --out $(CHECKS)/xcheck/mbr_top_final \
	  --netlist $(BUILD)/mbr_top/final/final.v --netlist $(BUILD)/mbr_slice/final/final.v

# SLVT share of each level's synthesized and final netlists
SLVT_SHARE := python3 scripts/slvt_share.py

slvt-share:
	$(SLVT_SHARE) $(BUILD)/mbr_slice/synth/synth.v
	$(SLVT_SHARE) $(BUILD)/mbr_top/synth/synth.v
	$(SLVT_SHARE) $(BUILD)/mbr_slice/final/final.v
	$(SLVT_SHARE) $(BUILD)/mbr_top/final/final.v

# every chain of each final netlist flushed in shift mode
SCAN_SHIFT := python3 scripts/scan_shift.py
SLICE_CHAINS = $(foreach slice,$(SLICES),--chains $(slice)=$(BUILD)/mbr_slice/place/scan_chains.txt)

scan-shift:
	$(SCAN_SHIFT) --level mbr_slice --out $(CHECKS)/scan_shift/mbr_slice \
	  --netlist $(BUILD)/mbr_slice/final/final.v --chains $(BUILD)/mbr_slice/place/scan_chains.txt
	$(SCAN_SHIFT) --level mbr_top --out $(CHECKS)/scan_shift/mbr_top \
	  --netlist $(BUILD)/mbr_top/final/final.v --netlist $(BUILD)/mbr_slice/final/final.v \
	  --chains $(BUILD)/mbr_top/place/scan_chains.txt $(SLICE_CHAINS)

# both levels timed flat, with the parasitics of their sign-off runs
# the specification's clock-pin slew limit, held at the slow and the fast corner as well as
# at the typical one, where the sign-off command judges it
FLAT_TIMING := python3 scripts/flat_timing.py --clock-slew-ps 60
# every sign-off run lies under build/signoff, named after its configuration
SIGNOFF_OUT := build/signoff
FLAT_MODES = --sdc func=$(call func_sdc,$(1)) --sdc shift=constraints/$(1)_shift.sdc
# the slices' register files, which the top's own constraints never see
FLAT_TOP_AFTER := --sdc-after constraints/mbr_top_flat.sdc
TOP_RUN = $(SIGNOFF_OUT)/mbr_top$(grade_suffix)
SLICE_RUN = $(SIGNOFF_OUT)/mbr_slice$(grade_suffix)

flat-timing:
	$(FLAT_TIMING) --top mbr_top --out $(CHECKS)/flat_timing/mbr_top $(call FLAT_MODES,mbr_top) $(FLAT_TOP_AFTER) \
	  --netlist $(TOP_RUN)/layout/final.v \
	  --spef SS=$(TOP_RUN)/parasitics/SS.spef --spef FF=$(TOP_RUN)/parasitics/FF.spef \
	  --block-netlist mbr_slice=$(SLICE_RUN)/layout/final.v \
	  --block-spef SS=$(SLICE_RUN)/parasitics/SS.spef --block-spef FF=$(SLICE_RUN)/parasitics/FF.spef

# the top's side of every path to and from a slice pin, against the slice's port budgets, on the
# routed top with an ideal clock; SLICE_BUDGET_TOP names another database, SLICE_BUDGET_SPEF= estimates
# its wires from the placement
SLICE_SHARE_PS ?= $(if $(GRADE),480,540)
SLICE_SCAN_SHIFT_SHARE_PS ?= 4000
SLICE_BUDGET_GROUPS := enq enq_credit iss iss_credit control scan
SLICE_BUDGET_TOP ?= $(BUILD)/mbr_top/final/final
SLICE_BUDGET_SPEF ?= $(SLICE_BUDGET_TOP).spef
SLICE_BUDGET_OUT ?= $(CHECKS)/slice_budgets

# arguments: mode, shares, output folder
slice_budget_run = ( mkdir -p $(3); \
  if LEVEL=mbr_top STAGE_IN=$(SLICE_BUDGET_TOP).odb STAGE_OUT=$(3) STAGE_SDC=$(if $(filter func,$(1)),$(call func_sdc,mbr_top),constraints/mbr_top_$(1).sdc) \
     BLOCK_LEFS=$(SLICE_VIEWS)/mbr_slice.lef BLOCK_LIBS=$(SLICE_VIEWS)/mbr_slice_SS.lib \
     BUDGET_MODE=$(1) BUDGET_SHARES="$(2)" BUDGET_SPEF="$(SLICE_BUDGET_SPEF)" \
     timeout 900 $(PNR_RUN) scripts/slice_budgets.tcl > $(3)/$(1).log 2>&1; \
  then sed -n '/^mode /,$$p' $(3)/$(1).log; \
  else status=$$?; sed -n '/^mode /,$$p' $(3)/$(1).log; grep -E "Error|BUDGET" $(3)/$(1).log | grep -v "^BUDGET $(1):"; \
    echo "slice budgets, mode $(1): exit status $$status"; exit 1; fi )

slice-budgets:
	@status=0; \
	$(call slice_budget_run,func,$(foreach group,$(SLICE_BUDGET_GROUPS),$(group)=$(SLICE_SHARE_PS)),$(SLICE_BUDGET_OUT)) || status=1; \
	$(call slice_budget_run,shift,scan=$(SLICE_SCAN_SHIFT_SHARE_PS),$(SLICE_BUDGET_OUT)) || status=1; \
	exit $$status

# a trial of the flat timing on the placed slice, with parasitics estimated from its placement
$(CHECKS)/flat_trial/mbr_slice.spef: $(BUILD)/mbr_slice/place/place.def scripts/flat_timing_estimate.tcl
	@mkdir -p $(@D)
	FLAT_DEF=$< FLAT_SPEF=$@ FLAT_BLOCK_LEFS= FLAT_BLOCK_LIBS= \
	  $(OPENROAD) -no_init -exit scripts/flat_timing_estimate.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

# the same for the placed top, with the placed slice in each of its copies
$(CHECKS)/flat_trial/mbr_top.spef: $(BUILD)/mbr_top/place/place.def scripts/flat_timing_estimate.tcl
	@mkdir -p $(@D)
	FLAT_DEF=$< FLAT_SPEF=$@ FLAT_BLOCK_LEFS=$(SLICE_VIEWS)/mbr_slice.lef FLAT_BLOCK_LIBS=$(SLICE_VIEWS)/mbr_slice_SS.lib \
	  $(OPENROAD) -no_init -exit scripts/flat_timing_estimate.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)

flat-timing-trial: $(CHECKS)/flat_trial/mbr_slice.spef
	$(FLAT_TIMING) --estimated --top mbr_slice --out $(CHECKS)/flat_trial/mbr_slice $(call FLAT_MODES,mbr_slice) \
	  --netlist $(BUILD)/mbr_slice/place/place.v --spef SS=$< --spef FF=$<

flat-timing-trial-top: $(CHECKS)/flat_trial/mbr_top.spef $(CHECKS)/flat_trial/mbr_slice.spef
	$(FLAT_TIMING) --estimated --top mbr_top --out $(CHECKS)/flat_trial/mbr_top $(call FLAT_MODES,mbr_top) $(FLAT_TOP_AFTER) \
	  --netlist $(BUILD)/mbr_top/place/place.v --spef SS=$< --spef FF=$< \
	  --block-netlist mbr_slice=$(BUILD)/mbr_slice/place/place.v \
	  --block-spef SS=$(word 2,$^) --block-spef FF=$(word 2,$^)

# each check must fail on its bad case, and for the reason the case was made for
expect_fail = mkdir -p $(CHECKS)/cases; \
  if $(1) > $(CHECKS)/cases/$(2).log 2>&1; then echo "$(2): passed, but should fail"; exit 1; fi; \
  cat $(CHECKS)/cases/$(2).log; \
  if grep -q "$(3)" $(CHECKS)/cases/$(2).log; then echo "$(2): failed as it should"; \
  else echo "$(2): failed, but not on its fault"; exit 1; fi

own-checks-cases: xcheck-case slvt-share-case scan-shift-case flat-timing-case flat-timing-derate-case

# the slice alone from its sign-off run, held to a clock-pin slew that no tree meets
flat-timing-slew-case:
	@$(call expect_fail,python3 scripts/flat_timing.py --clock-slew-ps 20 --top mbr_slice --out $(CHECKS)/cases/flat_timing_slew \
	  $(call FLAT_MODES,mbr_slice) --netlist $(SLICE_RUN)/layout/final.v \
	  --spef SS=$(SLICE_RUN)/parasitics/SS.spef --spef FF=$(SLICE_RUN)/parasitics/FF.spef,flat_timing_slew,above 20 ps)

# the issue side held to 200 ps, which no copy meets
slice-budgets-case:
	@$(call expect_fail,$(call slice_budget_run,func,iss=200,$(CHECKS)/cases/slice_budgets),slice_budgets,iss .*FAILED over its share)

# the register files' derate read where none is linked
flat-timing-derate-case:
	@$(call expect_fail,$(STA) -no_init -no_splash -exit tests/cases/flat_derate_no_regfile.tcl,flat_timing_derate,no fakeregfile_128x64 among the linked libraries)

xcheck-case:
	@$(call expect_fail,$(XCHECK) --level mbr_slice --out $(CHECKS)/cases/xcheck \
	  --replace rtl/mbr_slice_input.v=tests/cases/xcheck_mbr_slice_input.v,xcheck,XCHECK X enq_credit)

slvt-share-case:
	@$(call expect_fail,$(SLVT_SHARE) tests/cases/slvt_share_netlist.v,slvt_share,SLVT 3 of 5 cells)

scan-shift-case:
	@$(call expect_fail,$(SCAN_SHIFT) --level mbr_slice --out $(CHECKS)/cases/scan_shift \
	  --netlist tests/cases/scan_shift_cut_link.v --chains tests/cases/scan_shift_cut_link_chains.txt,scan_shift,SCAN chain 1 expected length 3 inverted$(COMMA) found nothing)

flat-timing-case:
	@$(call expect_fail,$(FLAT_TIMING) --top flat_case --out $(CHECKS)/cases/flat_timing \
	  --netlist tests/cases/flat_timing_foreign_cell.v --sdc func=tests/cases/flat_timing_foreign_cell.sdc \
	  --spef SS=tests/cases/flat_timing_foreign_cell.spef --spef FF=tests/cases/flat_timing_foreign_cell.spef,flat_timing,sky130_fd_sc_hd__buf_1 not found)
