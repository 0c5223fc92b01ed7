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

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_TOOL) --version
	@$(PNR_TOOL) -version

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
