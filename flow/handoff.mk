# HAND-OFF VIEWS
# The partition's abstract and Liberty are the flow's own and are copied in. Every other view
# that a session writes has one corner loaded.
HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_THREADS ?= 4
PYTHON_EXE ?= python3
PART_MODES := func capture mbist shift
TOP_MODES := func capture mbist shift tap
PART_HANDOFF := $(HANDOFF)/$(PARTITION)
TOP_HANDOFF := $(HANDOFF)/$(TOP)

# The mode files and the constraints that they source from beside them.
sdc_sources = $(sort $(1) $(addprefix constraints/,$(shell sed -n \
  's/^source \[file join \[file dirname \[info script\]\] \([^]]*\)\]$$/\1/p' $(1))))
part_mode_sdc := $(call sdc_sources,$(foreach mode,$(PART_MODES),constraints/$(PARTITION)_$(mode).sdc))
top_mode_sdc := $(call sdc_sources,$(foreach mode,$(TOP_MODES),constraints/$(TOP)_$(mode).sdc))

level_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
part_views := $(call level_views,$(PARTITION)) $(patsubst constraints/%,$(PART_HANDOFF)/sdc/%,$(part_mode_sdc))
top_views := $(call level_views,$(TOP)) $(patsubst constraints/%,$(TOP_HANDOFF)/sdc/%,$(top_mode_sdc))

$(HANDOFF)/%: private THREADS = $(HANDOFF_THREADS)

define copy_view
	@mkdir -p $(@D)
	@cp $(1) $@
endef

.PHONY: handoff check-views check-stil
handoff: $(part_views) $(top_views) $(stil_views)
	@$(check_views)
	@$(check_stil)

# PARTITION
$(PART_HANDOFF)/$(PARTITION).gds: $(PART_DIR)/final.gds
	$(call copy_view,$<)
$(PART_HANDOFF)/$(PARTITION).lef: $(PART_LEF)
	$(call copy_view,$<)
$(PART_HANDOFF)/$(PARTITION)_%.lib: $(PART_DIR)/$(PARTITION)_%.lib
	$(call copy_view,$<)
$(PART_HANDOFF)/$(PARTITION).v: $(PART_DIR)/final.odb
	$(call copy_view,$(PART_DIR)/final.v)
$(PART_HANDOFF)/sdc/%: constraints/%
	$(call copy_view,$<)

# The SPEF writer leaves the brackets of a net such as scan_out[0]_chain unescaped, and a file
# read with -path takes them for a bus bit, so they are escaped as in the flat timing copies.
$(PART_HANDOFF)/spef.stamp: $(PART_DIR)/final.odb flow/common.tcl $(PNR_HOOKS) flow/handoff/parasitics.tcl FORCE
	$(call stamp)
$(PART_HANDOFF)/$(PARTITION)_%.spef: $(PART_HANDOFF)/spef.stamp
	@echo "parasitics: $(PARTITION) $*"
	@mkdir -p $(HANDOFF_LOGS)
	@$(part_env) CORNER=$* VIEW_OUT=$@.raw \
	  $(call run_pnr,flow/handoff/parasitics.tcl,$(HANDOFF_LOGS)/$(PARTITION).spef_$*.log)
	@sed -E '$(spef_escape)' $@.raw > $@
	@rm $@.raw

# TOP
# Release 1.2 hands off the ECO's top.
HANDOFF_TOP_DIR := $(ECO_DIR)

$(TOP_HANDOFF)/$(TOP).gds: $(HANDOFF_TOP_DIR)/final.gds
	$(call copy_view,$<)
$(TOP_HANDOFF)/$(TOP).v: $(HANDOFF_TOP_DIR)/final.odb
	$(call copy_view,$(HANDOFF_TOP_DIR)/final.v)
$(TOP_HANDOFF)/sdc/%: constraints/%
	$(call copy_view,$<)

$(TOP_HANDOFF)/abstract.stamp: $(HANDOFF_TOP_DIR)/final.odb $(PART_LEF) flow/common.tcl $(PNR_HOOKS) \
  flow/handoff/abstract.tcl FORCE
	$(call stamp)
$(TOP_HANDOFF)/$(TOP).lef: $(TOP_HANDOFF)/abstract.stamp
	@echo "abstract: $(TOP)"
	@mkdir -p $(HANDOFF_LOGS)
	@$(eco_env) VIEW_OUT=$@ $(call run_pnr,flow/handoff/abstract.tcl,$(HANDOFF_LOGS)/$(TOP).abstract.log)

$(TOP_HANDOFF)/model.stamp: $(HANDOFF_TOP_DIR)/final.odb $(call sdc_sources,$(TOP_SDC)) \
  $(foreach corner,$(VIEW_CORNERS),$(call part_lib,$(corner))) flow/common.tcl $(PNR_HOOKS) \
  flow/handoff/timing_model.tcl FORCE
	$(call stamp)
$(TOP_HANDOFF)/$(TOP)_%.lib: $(TOP_HANDOFF)/model.stamp
	@echo "timing view: $(TOP) $*"
	@mkdir -p $(HANDOFF_LOGS)
	@$(eco_env) CORNER=$* VIEW_OUT=$@ \
	  $(call run_pnr,flow/handoff/timing_model.tcl,$(HANDOFF_LOGS)/$(TOP).model_$*.log)

$(TOP_HANDOFF)/spef.stamp: $(HANDOFF_TOP_DIR)/final.odb $(foreach corner,$(VIEW_CORNERS),$(call part_lib,$(corner))) \
  flow/common.tcl $(PNR_HOOKS) flow/handoff/parasitics.tcl FORCE
	$(call stamp)
$(TOP_HANDOFF)/$(TOP)_%.spef: $(TOP_HANDOFF)/spef.stamp
	@echo "parasitics: $(TOP) $*"
	@mkdir -p $(HANDOFF_LOGS)
	@$(eco_env) CORNER=$* VIEW_OUT=$@.raw \
	  $(call run_pnr,flow/handoff/parasitics.tcl,$(HANDOFF_LOGS)/$(TOP).spef_$*.log)
	@sed -E '$(spef_escape)' $@.raw > $@
	@rm $@.raw

# SCAN PATTERNS
# Both sets are written at the top's pins. The partition's patterns load the chains of every copy
# alike, with the top's own chains loaded with 0 and not compared.
PART_COPIES := 0,16,32,48
PART_STIL := $(TOP_HANDOFF)/$(TOP)_scan_partition.stil
TOP_STIL := $(TOP_HANDOFF)/$(TOP)_scan_top.stil
stil_views := $(PART_STIL) $(TOP_STIL)

$(PART_STIL): $(ATPG_DIR)/partition/summary.json $(TOP_HANDOFF)/$(TOP).v $(HANDOFF_TOP_DIR)/final.chains \
  scripts/stil_write.py
	@echo "scan patterns: $(PARTITION) set"
	@$(PYTHON_EXE) scripts/stil_write.py --set partition --copies $(PART_COPIES) \
	  --patterns $(ATPG_DIR)/partition/patterns.txt --netlist $(TOP_HANDOFF)/$(TOP).v --top $(TOP) \
	  --chains $(HANDOFF_TOP_DIR)/final.chains --out $@
$(TOP_STIL): $(ATPG_DIR)/top/summary.json $(TOP_HANDOFF)/$(TOP).v scripts/stil_write.py
	@echo "scan patterns: $(TOP) set"
	@$(PYTHON_EXE) scripts/stil_write.py --set top --patterns $(ATPG_DIR)/top/patterns.txt \
	  --netlist $(TOP_HANDOFF)/$(TOP).v --top $(TOP) --out $@

# READ-BACK CHECK
# Each view is read back against its routed database. The top's netlist, Liberty and SDC are
# read with the partition's views from the same hand-off.
check_views = echo "read-back check: $(PARTITION) and $(TOP)" && mkdir -p $(HANDOFF) \
  && LAYER_TECH=$(LAYER_TECH) $(PYTHON_EXE) scripts/check_views.py --router $(PNR_TOOL) \
  --threads $(HANDOFF_THREADS) --work $(HANDOFF)/check --corners "$(VIEW_CORNERS)" \
  --level $(PARTITION) $(PART_HANDOFF) $(PART_DIR)/final.odb \
  --level $(TOP) $(TOP_HANDOFF) $(HANDOFF_TOP_DIR)/final.odb | tee $(HANDOFF)/check.txt
check-views:
	@$(check_views)

# Each STIL file is read back against the hand-off's netlist, the chain reports of both levels and
# the generator's run. Both files are checked before the recipe fails.
stil_reports := --chains $(PART_DIR)/final.chains:$(PART_COPIES) --chains $(HANDOFF_TOP_DIR)/final.chains
check_stil = echo "read-back check: scan patterns" && mkdir -p $(HANDOFF) && { status=0; \
  $(PYTHON_EXE) scripts/check_stil.py --stil $(PART_STIL) --set partition --copies $(PART_COPIES) \
    --patterns $(ATPG_DIR)/partition/patterns.txt --summary $(ATPG_DIR)/partition/summary.json \
    --netlist $(TOP_HANDOFF)/$(TOP).v --top $(TOP) $(stil_reports) || status=1; \
  $(PYTHON_EXE) scripts/check_stil.py --stil $(TOP_STIL) --set top \
    --patterns $(ATPG_DIR)/top/patterns.txt --summary $(ATPG_DIR)/top/summary.json \
    --netlist $(TOP_HANDOFF)/$(TOP).v --top $(TOP) $(stil_reports) || status=1; \
  exit $$status; } | tee $(HANDOFF)/check_stil.txt
check-stil:
	@$(check_stil)

# The check's own cases hold a few views of a small block, against a file of the database's facts.
VIEWS_CASE ?= tests/cases/views_case
VIEWS_KINDS ?= gds,lef,lib
.PHONY: check-views-case
check-views-case:
	@LAYER_TECH=$(LAYER_TECH) $(PYTHON_EXE) scripts/check_views.py --router $(PNR_TOOL) --threads 1 \
	  --work $(HANDOFF)/case/$(notdir $(VIEWS_CASE)) --corners ss --only $(VIEWS_KINDS) \
	  --level views_case $(VIEWS_CASE) tests/cases/views_case.facts

# SCAN CHAIN TABLE
# report_chains.tcl walks each level's chains in a folder of the table's own, which holds only
# a link to the routed database, so that the flow's reports are left as they are.
CHAIN_DIR := $(HANDOFF)/chains

.PHONY: chain-table
chain-table: private THREADS = $(HANDOFF_THREADS)
chain-table: $(PART_DIR)/final.odb $(TOP_DIR)/final.odb
	@mkdir -p $(CHAIN_DIR)/$(PARTITION) $(CHAIN_DIR)/$(TOP)
	@ln -sfn $(abspath $(PART_DIR)/final.odb) $(CHAIN_DIR)/$(PARTITION)/final.odb
	@ln -sfn $(abspath $(TOP_DIR)/final.odb) $(CHAIN_DIR)/$(TOP)/final.odb
	@echo "chain trace: $(PARTITION)"
	@$(part_env) STAGE_DIR=$(CHAIN_DIR)/$(PARTITION) STAGE=final \
	  $(call run_pnr,scripts/chain_trace.tcl,$(CHAIN_DIR)/$(PARTITION).log)
	@echo "chain trace: $(TOP)"
	@$(top_env) STAGE_DIR=$(CHAIN_DIR)/$(TOP) STAGE=final \
	  $(call run_pnr,scripts/chain_trace.tcl,$(CHAIN_DIR)/$(TOP).log)
	@python3 scripts/chain_table.py --partition $(CHAIN_DIR)/$(PARTITION)/final.trace \
	  --top $(CHAIN_DIR)/$(TOP)/final.trace --database $(PART_DIR)/final.odb --database $(TOP_DIR)/final.odb \
	  --out doc/scan_chains.rst
