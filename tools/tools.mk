# SYNTHESIS AND LAYOUT TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr

THREADS ?= 8
SYNTH_EFFORT ?= high
SYNTH_SCRIPT := tools/synth.tcl

# $(1) is the script and $(2) the log. A failed run shows the end of its log.
run_synth = $(SYNTH_TOOL) --run-record $(2:.log=.record.json) $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }
run_pnr = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -E 'ERROR|Error' $(2) | tail -n 20; exit 1; }

# Timing alone, with no layout: one session a mode and corner, pinned to four threads so that
# several run side by side.
TIMING_THREADS ?= 4
run_timing = $(PNR_TOOL) -threads $(TIMING_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# The layout stages reach the router's own commands and options through these procs.
PNR_HOOKS := tools/pnr_hooks.tcl

# SIMULATION
SIM_TOOL := poppy
CHECK_THREADS ?= 4

# $(1) is the file list, $(2) the top and $(3) the log. Cell timing is off, since netlists are
# checked for their function from an unknown start.
run_sim = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(CHECK_THREADS) --timescale 1ns/1ps \
  -nospecify > $(3) 2>&1

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_JOB := tools/equiv.yaml.in
EQUIV_BUDGET_S ?= 900

comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))

# $(1) is the top, $(2) the check's folder, $(3) the black boxes and $(4) the RTL files. The scan
# outputs are left out, because the RTL has no chains.
run_ref = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
  $(foreach box,$(3),--blackbox $(box)) --remove-port scan_out --findings $(2)/ref.findings \
  -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || { tail -n 20 $(2)/ref.log; exit 1; }

# $(1) is the check's folder, $(2) the top, $(3) its clocks and $(4) on or off for the control rule.
equiv_job = sed -e 's/@TOP@/$(2)/' -e "s|@LIBS@|$(call quoted_list,$(LIBS_SS) $(MACRO_LIBS))|" \
  -e 's/@CLOCKS@/$(call quoted_list,$(3))/' -e 's/@CONTROL_RULE@/$(4)/' \
  -e 's/@THREADS@/$(CHECK_THREADS)/' -e 's/@BUDGET@/$(EQUIV_BUDGET_S)/' $(EQUIV_JOB) > $(1)/job.yaml

# The checker refuses a path through a symbolic link and inputs in its working folder, so $(1)
# must be a real path with the inputs in $(1)/in. Only exit 0 is a proof.
run_equiv = cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 \
  && grep -m 1 'Verdict' run.log \
  || { grep -E 'Verdict|diagnosis|Found difference' run.log | head -n 12; exit 1; }

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version
	@$(SIM_TOOL) --version
	@$(EQUIV_TOOL) --version

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
