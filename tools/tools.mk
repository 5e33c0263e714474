# commands of the synthesis, layout, simulation and equivalence tools
SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad
KLAYOUT  ?= klayout

# every run at one fixed thread count, so that results repeat exactly
THREADS ?= 8
export THREADS

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH) $(SYNTH_SCRIPT)
PNR_RUN       = $(PNR) -exit
PNR_HOOKS     = $(CURDIR)/tools/pnr_hooks.tcl
EQCHECK_JOB   = tools/eqcheck_job.sh
EQCHECK_RUN   = $(EQCHECK) --config
# true where a finished proof's log gives a difference, not just no answer
EQCHECK_DIFFERS = grep -q "Verdict: NOT-EQUIVALENT"
SIGNOFF_DIR  ?= /opt/signoff

export PNR_HOOKS SIGNOFF_DIR

# files of this folder that each step reads, for the stamps
SYNTH_TOOL_FILES = tools/tools.mk $(SYNTH_SCRIPT)
PNR_TOOL_FILES = tools/tools.mk tools/pnr_hooks.tcl
