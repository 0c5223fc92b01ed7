SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
include flow/kit.mk
include tools/tools.mk

# DESIGN
PARTITION := cmu_partition
TOP := genil_cmu
RTL_FILES ?= rtl/cmu_pkg.sv $(filter-out rtl/cmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PARTITION_SDC ?= constraints/$(PARTITION).sdc
TOP_SDC ?= constraints/$(TOP).sdc

# BUILD FOLDERS
FLOW := build/flow
LOGS := $(FLOW)/logs
PART_DIR := $(FLOW)/$(PARTITION)
TOP_DIR := $(FLOW)/$(TOP)
ECO_DIR := $(FLOW)/$(TOP)_eco

# CHECKED LAYOUT
# The own checks read the top's flow, or in a release run the ECO's top with its RTL.
CHECK_TOP_DIR ?= $(TOP_DIR)
CHECK_RTL_FILES ?= $(RTL_FILES)
TOP_CONFIG ?= signoff/$(TOP).toml
TOP_RUN ?= build/signoff/$(TOP)
PARTITION_RUN ?= build/signoff/$(PARTITION)

# STAGE SETTINGS
PLACE_DENSITY ?= 0.7

# BUMPS
# One grid of bumps over the die, whose height is two partitions and the channel between them.
# The partition's floorplan keeps its histogram memories between the first and last bump rows.
BUMP_PITCH := 50.0
BUMP_PAD := 16.0
MIDDLE_CHANNEL := 8.64
VIEW_CORNERS := ss tt ff
PART_LEF := $(PART_DIR)/$(PARTITION).lef
part_lib = $(PART_DIR)/$(PARTITION)_$(1).lib

export PNR_HOOKS FLOW_HOME PLATFORM THREADS SYNTH_EFFORT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS \
  LIBS_SS LIBS_TT LIBS_FF DONT_USE CLOCK_GATE TIE_HIGH TIE_LOW TAP_CELL SITE PLACE_DENSITY \
  BUMP_PITCH BUMP_PAD MIDDLE_CHANNEL

HOLD_MARGIN ?= 10
PART_SCAN := SCAN_FIRST=0 SCAN_COUNT=16 SCAN_END_LOCKUP=1
TOP_SCAN := SCAN_FIRST=64 SCAN_COUNT=8 SCAN_END_LOCKUP=1

part_env = DESIGN_TOP=$(PARTITION) STAGE_DIR=$(PART_DIR) SDC=$(PARTITION_SDC) \
  RTL_FILES="$(RTL_FILES)" BLACKBOXES= ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
  BLOCK_LEFS= BLOCK_LIBS_SS= BLOCK_LIBS_TT= BLOCK_LIBS_FF= $(PART_SCAN) HOLD_MARGIN=$(HOLD_MARGIN)
top_env = DESIGN_TOP=$(TOP) STAGE_DIR=$(TOP_DIR) SDC=$(TOP_SDC) \
  RTL_FILES="$(RTL_FILES)" BLACKBOXES=$(PARTITION) ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  BLOCK_LEFS=$(PART_LEF) BLOCK_LIBS_SS=$(call part_lib,ss) BLOCK_LIBS_TT=$(call part_lib,tt) \
  BLOCK_LIBS_FF=$(call part_lib,ff) $(TOP_SCAN) HOLD_MARGIN=$(HOLD_MARGIN)

.PHONY: synth place route views pictures reports ci-flow FORCE
FORCE:

synth: $(PART_DIR)/synth.v $(TOP_DIR)/synth.v
place: $(PART_DIR)/place.odb $(TOP_DIR)/place.odb
route: $(PART_DIR)/final.gds $(TOP_DIR)/final.gds
views: $(PART_LEF) $(foreach corner,$(VIEW_CORNERS),$(call part_lib,$(corner)))
pictures: doc/layout_$(PARTITION).png doc/layout_$(TOP).png
reports: $(PART_DIR)/final.chains $(TOP_DIR)/final.chains $(PART_DIR)/final.clocks \
  $(TOP_DIR)/final.clocks

# STREAM
# The stream is merged by KLayout from the DEF, the cells' layouts and, at the top, the partition's.
KLAYOUT ?= klayout
run_gds = $(KLAYOUT) -zz -rd def_file=$(1) -rd lefs="$(TECH_LEF) $(2)" -rd gds="$(CELL_GDS) $(4)" \
  -rd tech=$(LAYER_TECH) -rd out=$(3) -r flow/def2gds.py > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# CONTENT STAMPS
# A stamp holds the hash of its inputs and of the settings given to it. It is written anew only
# when that hash changes, so a stage reruns on new content, never on a new date alone. Sign-off
# runs several makes side by side that read the same stamps, so each writes its own next file and
# renames it in one step.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@next=$@.next.$$$$; \
	{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; printf '%s\n' '$(1)'; } | sha256sum > $$next; \
	if cmp -s $$next $@; then rm $$next; else mv $$next $@; echo "stage $(@F:.stamp=) of $(notdir $(@D)) is due"; fi
endef

# PARTITION
$(PART_DIR)/synth.stamp: $(RTL_FILES) $(PARTITION_SDC) $(SYNTH_SCRIPT) flow/kit.mk FORCE
	$(call stamp,$(SYNTH_EFFORT) $(DONT_USE) $(CLOCK_GATE))
$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	@echo "synthesis: $(PARTITION)"
	@$(part_env) $(call run_synth,$(SYNTH_SCRIPT),$(LOGS)/$(PARTITION).synth.log)

$(PART_DIR)/floorplan.stamp: $(PART_DIR)/synth.v $(PARTITION_SDC) flow/kit.mk flow/common.tcl \
  $(PNR_HOOKS) flow/scan_swap.tcl flow/bands.tcl flow/pdn_partition.tcl flow/partition/floorplan.tcl \
  FORCE
	$(call stamp,$(BUMP_PITCH) $(BUMP_PAD) $(MIDDLE_CHANNEL))
$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.stamp
	@echo "floorplan: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/partition/floorplan.tcl,$(LOGS)/$(PARTITION).floorplan.log)

$(PART_DIR)/place.stamp: $(PART_DIR)/floorplan.odb $(PARTITION_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/place.tcl flow/scan_chains.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(PART_SCAN))
$(PART_DIR)/place.odb: $(PART_DIR)/place.stamp
	@echo "placement: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/place.tcl,$(LOGS)/$(PARTITION).place.log)

$(PART_DIR)/cts.stamp: $(PART_DIR)/place.odb $(PARTITION_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/cts.tcl FORCE
	$(call stamp,$(HOLD_MARGIN))
$(PART_DIR)/cts.odb: $(PART_DIR)/cts.stamp
	@echo "clock tree: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/cts.tcl,$(LOGS)/$(PARTITION).cts.log)

$(PART_DIR)/grt.stamp: $(PART_DIR)/cts.odb $(PARTITION_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/grt.tcl FORCE
	$(call stamp,$(HOLD_MARGIN))
$(PART_DIR)/grt.odb: $(PART_DIR)/grt.stamp
	@echo "global route: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/grt.tcl,$(LOGS)/$(PARTITION).grt.log)

$(PART_DIR)/route.stamp: $(PART_DIR)/grt.odb $(PARTITION_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/route.tcl FORCE
	$(call stamp,$(HOLD_MARGIN))
$(PART_DIR)/route.odb: $(PART_DIR)/route.stamp
	@echo "detailed route: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/route.tcl,$(LOGS)/$(PARTITION).route.log)

$(PART_DIR)/final.stamp: $(PART_DIR)/route.odb $(PARTITION_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/final.tcl FORCE
	$(call stamp)
$(PART_DIR)/final.odb: $(PART_DIR)/final.stamp
	@echo "fill and final database: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/final.tcl,$(LOGS)/$(PARTITION).final.log)

# The final stage writes the DEF and netlist beside its database.
$(PART_DIR)/final.gds: $(PART_DIR)/final.odb flow/def2gds.py
	@echo "stream: $(PARTITION)"
	@$(call run_gds,$(PART_DIR)/final.def,$(CELL_LEFS) $(MACRO_LEFS),$@,,$(LOGS)/$(PARTITION).gds.log)

# Each view is written in a session of its own, with one corner loaded.
$(PART_DIR)/views.stamp: $(PART_DIR)/final.odb $(PARTITION_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/bands.tcl \
  flow/partition/views.tcl FORCE
	$(call stamp)
$(PART_LEF): $(PART_DIR)/views.stamp
	@echo "abstract: $(PARTITION)"
	@$(part_env) VIEW=lef $(call run_pnr,flow/partition/views.tcl,$(LOGS)/$(PARTITION).views_lef.log)
$(call part_lib,%): $(PART_DIR)/views.stamp
	@echo "timing view: $(PARTITION) $*"
	@$(part_env) VIEW=$* $(call run_pnr,flow/partition/views.tcl,$(LOGS)/$(PARTITION).views_$*.log)

# TOP
# The partition is a black box in synthesis, and the top's layout takes its placed views.
$(TOP_DIR)/synth.stamp: $(RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) flow/kit.mk FORCE
	$(call stamp,$(SYNTH_EFFORT) $(DONT_USE) $(CLOCK_GATE))
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.stamp
	@echo "synthesis: $(TOP)"
	@$(top_env) $(call run_synth,$(SYNTH_SCRIPT),$(LOGS)/$(TOP).synth.log)

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth.v $(TOP_SDC) $(PART_LEF) $(call part_lib,ss) flow/kit.mk \
  flow/common.tcl $(PNR_HOOKS) flow/scan_swap.tcl flow/bands.tcl flow/pdn_top.tcl flow/top/floorplan.tcl \
  FORCE
	$(call stamp,$(BUMP_PITCH) $(BUMP_PAD) $(MIDDLE_CHANNEL))
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@echo "floorplan: $(TOP)"
	@$(top_env) $(call run_pnr,flow/top/floorplan.tcl,$(LOGS)/$(TOP).floorplan.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(call part_lib,ss) \
  flow/common.tcl $(PNR_HOOKS) flow/place.tcl flow/scan_chains.tcl FORCE
	$(call stamp,$(PLACE_DENSITY) $(TOP_SCAN))
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	@echo "placement: $(TOP)"
	@$(top_env) $(call run_pnr,flow/place.tcl,$(LOGS)/$(TOP).place.log)

# The top's tree is balanced against the clock latency that the partition's views give.
$(TOP_DIR)/cts.stamp: $(TOP_DIR)/place.odb $(TOP_SDC) $(call part_lib,ss) $(call part_lib,ff) \
  flow/common.tcl $(PNR_HOOKS) flow/cts.tcl FORCE
	$(call stamp,$(HOLD_MARGIN))
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	@echo "clock tree: $(TOP)"
	@$(top_env) $(call run_pnr,flow/cts.tcl,$(LOGS)/$(TOP).cts.log)

$(TOP_DIR)/grt.stamp: $(TOP_DIR)/cts.odb $(TOP_SDC) flow/common.tcl $(PNR_HOOKS) flow/grt.tcl FORCE
	$(call stamp,$(HOLD_MARGIN))
$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.stamp
	@echo "global route: $(TOP)"
	@$(top_env) $(call run_pnr,flow/grt.tcl,$(LOGS)/$(TOP).grt.log)

# The ECO takes redundant hold buffers off the routed top's near-critical paths and routes their
# nets again, in place.
$(TOP_DIR)/route.stamp: $(TOP_DIR)/grt.odb $(TOP_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/route.tcl flow/top/eco.tcl FORCE
	$(call stamp,$(HOLD_MARGIN))
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.stamp
	@echo "detailed route: $(TOP)"
	@$(top_env) $(call run_pnr,flow/route.tcl,$(LOGS)/$(TOP).route.log)
	@echo "routed ECO: $(TOP)"
	@$(top_env) ECO_OUT=route $(call run_pnr,flow/top/eco.tcl,$(LOGS)/$(TOP).eco.log)

$(TOP_DIR)/final.stamp: $(TOP_DIR)/route.odb $(TOP_SDC) \
  flow/common.tcl $(PNR_HOOKS) flow/final.tcl FORCE
	$(call stamp)
$(TOP_DIR)/final.odb: $(TOP_DIR)/final.stamp
	@echo "fill and final database: $(TOP)"
	@$(top_env) $(call run_pnr,flow/final.tcl,$(LOGS)/$(TOP).final.log)

# The partition's own layout goes into the top's stream in place of its abstract.
TOP_GDS_LEFS = $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF)
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(PART_DIR)/final.gds flow/def2gds.py
	@echo "stream: $(TOP)"
	@$(call run_gds,$(TOP_DIR)/final.def,$(TOP_GDS_LEFS),$@,$(PART_DIR)/final.gds,$(LOGS)/$(TOP).gds.log)

# ECO
# Release 1.2 changes the register crossing. The changes to the RTL and the testbench are patches
# in eco/, applied to a copy, so that the frozen sources still build release 1.1. The patched top
# is synthesized, each register input whose function changed is traced in the released top's
# routed netlist, and the difference is applied to its final database as a list of steps.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SRC := build/eco/src
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_CHANGES := $(ECO_DIR)/changes.txt
eco_env = $(top_env) STAGE_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# The top's clock net clknet_5_1_0_clk_core joins a BUFx24, the largest buffer there is, to two
# buffers 103 um to either side of it. Routed on M5, as the top's route leaves it, its far load
# reads 62.4 ps of slew at SS from sign-off's parasitics, against the SDC's 60 ps on clock paths.
# The ECO routes it again on M6 and M7, whose resistance a micron is about two thirds of M5's.
ECO_CLOCK_NETS := clknet_5_1_0_clk_core
ECO_CLOCK_NET_LAYERS := M6-M7

.PHONY: eco
eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.chains $(ECO_DIR)/final.clocks

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(RTL_FILES) $(wildcard rtl/models/*.v tb/*.sv tb/*.sh tb/cells/*.v) FORCE
	$(call stamp)
$(ECO_SRC)/patched: $(ECO_SRC)/patched.stamp
	@echo "eco: patching a copy of rtl/ and tb/"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@
$(ECO_SRC)/rtl/%: $(ECO_SRC)/patched ;
$(ECO_SRC)/tb/%: $(ECO_SRC)/patched ;

$(ECO_DIR)/synth.stamp: $(ECO_RTL_FILES) $(TOP_SDC) $(SYNTH_SCRIPT) flow/kit.mk FORCE
	$(call stamp,$(SYNTH_EFFORT) $(DONT_USE) $(CLOCK_GATE))
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@echo "synthesis: $(TOP) with the patched RTL"
	@$(eco_env) $(call run_synth,$(SYNTH_SCRIPT),$(LOGS)/$(TOP)_eco.synth.log)

# Scan is held off as in the equivalence check, since the synthesized netlist has no chains.
$(ECO_DIR)/changes.stamp: $(ECO_DIR)/synth.v $(TOP_DIR)/final.odb $(call part_lib,ss) flow/top/eco_change.py FORCE
	$(call stamp)
$(ECO_CHANGES): $(ECO_DIR)/changes.stamp
	@python3 flow/top/eco_change.py --routed $(TOP_DIR)/final.v --def $(TOP_DIR)/final.def \
	  --synth $(ECO_DIR)/synth.v --liberty $(LIBS_SS) $(MACRO_LIBS) $(call part_lib,ss) \
	  --hold scan_en=0 test_mode=0 --out $@

$(ECO_DIR)/final.stamp: $(ECO_CHANGES) $(TOP_DIR)/final.odb $(TOP_SDC) flow/common.tcl $(PNR_HOOKS) \
  flow/top/eco_apply.tcl FORCE
	$(call stamp,$(ECO_CLOCK_NETS) $(ECO_CLOCK_NET_LAYERS))
$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	@echo "ECO: $(TOP), from $(TOP_DIR)/final.odb"
	@$(eco_env) ECO_START=$(TOP_DIR)/final.odb ECO_CHANGES=$(ECO_CHANGES) \
	  ECO_CLOCK_NETS="$(ECO_CLOCK_NETS)" ECO_CLOCK_NET_LAYERS=$(ECO_CLOCK_NET_LAYERS) \
	  $(call run_pnr,flow/top/eco_apply.tcl,$(LOGS)/$(TOP)_eco.log)
	@grep -E '^(eco_|setup_|hold_|router_|wiring_)' $(ECO_DIR)/final.summary | cut -c1-160
$(addprefix $(ECO_DIR)/,route.odb route.def final.def final.v final.spef): $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(PART_DIR)/final.gds flow/def2gds.py
	@echo "stream: $(TOP) after the ECO"
	@$(call run_gds,$(ECO_DIR)/final.def,$(TOP_GDS_LEFS),$@,$(PART_DIR)/final.gds,$(LOGS)/$(TOP)_eco.gds.log)
$(ECO_DIR)/final.chains: $(ECO_DIR)/final.odb flow/report_chains.tcl flow/scan_chains.tcl
	@$(eco_env) STAGE=final $(call run_pnr,flow/report_chains.tcl,$(LOGS)/$(TOP)_eco.chains.log)
	@tail -n 7 $@
$(ECO_DIR)/final.clocks: $(ECO_DIR)/final.odb $(PART_DIR)/final.clocks flow/report_clocks.tcl \
  constraints/$(TOP)_func.sdc
	@$(eco_env) STAGE=final MODE_SDC=constraints/$(TOP)_func.sdc BLOCK_CLOCKS=$(PART_DIR)/final.clocks \
	  $(call run_pnr,flow/report_clocks.tcl,$(LOGS)/$(TOP)_eco.clocks.log)
	@cat $@

# The ECO's testbench runs its new test against the frozen RTL, which must fail it with an access
# answered as late as one executed twice.
ECO_FROZEN := build/eco/frozen
ECO_FROZEN_LOG := $(ECO_FROZEN)/build/tb/test=access_once.log
.PHONY: eco-test-frozen equiv-eco
eco-test-frozen: $(ECO_SRC)/patched
	@rm -rf $(ECO_FROZEN) && mkdir -p $(ECO_FROZEN)
	@ln -s $(abspath rtl) $(ECO_FROZEN)/rtl
	@cp -r $(ECO_SRC)/tb $(ECO_FROZEN)/tb
	@echo "eco: the patched testbench's access_once against the frozen RTL, which must fail"
	@if $(ECO_FROZEN)/tb/run.sh access_once > $(ECO_FROZEN)/run.log 2>&1; then \
	  echo "the frozen RTL passed access_once"; exit 1; fi
	@grep -q 'BENCH FAIL' $(ECO_FROZEN_LOG) && grep -q 'at most [0-9]* for one execution' $(ECO_FROZEN_LOG) \
	  || { echo "access_once failed on the frozen RTL for another reason"; tail -n 20 $(ECO_FROZEN)/run.log; exit 1; }
	@echo "eco: access_once failed on the frozen RTL as it should, first with"
	@grep -m 3 'for one execution' $(ECO_FROZEN_LOG)

equiv-eco: $(ECO_DIR)/route.odb
	@$(MAKE) --no-print-directory $(EQUIV_DIR)/$(TOP)_eco/pass $(ECO_CHECKS)

# PICTURES AND REPORTS
# Each picture outlines the partitions, the memories and the level's top supply straps.
picture_straps_$(PARTITION) := 60/0
picture_straps_$(TOP) := 80/0 90/0
# The top's picture is drawn from the ECO's stream, which release 1.2 hands off.
doc/layout_$(PARTITION).png: $(PART_DIR)/final.gds
doc/layout_$(TOP).png: $(ECO_DIR)/final.gds
doc/layout_%.png: flow/picture.py
	@echo "picture: $* from $(filter %.gds,$^)"
	@$(KLAYOUT) -zz -rd gds=$(filter %.gds,$^) -rd png=$@ -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	  -rd blocks=$(PARTITION) -rd macros="$(MACROS)" -rd macro_lefs="$(MACRO_LEFS)" \
	  -rd straps="$(picture_straps_$*)" -r flow/picture.py

$(PART_DIR)/final.chains: $(PART_DIR)/final.odb flow/report_chains.tcl flow/scan_chains.tcl
	@$(part_env) STAGE=final $(call run_pnr,flow/report_chains.tcl,$(LOGS)/$(PARTITION).chains.log)
	@tail -n 7 $@
$(TOP_DIR)/final.chains: $(TOP_DIR)/final.odb flow/report_chains.tcl flow/scan_chains.tcl
	@$(top_env) STAGE=final $(call run_pnr,flow/report_chains.tcl,$(LOGS)/$(TOP).chains.log)
	@tail -n 7 $@

# Clock latency, slew at every corner and port registers, timed in the functional mode.
$(PART_DIR)/final.clocks: $(PART_DIR)/final.odb flow/report_clocks.tcl constraints/$(PARTITION)_func.sdc
	@$(part_env) STAGE=final MODE_SDC=constraints/$(PARTITION)_func.sdc \
	  $(call run_pnr,flow/report_clocks.tcl,$(LOGS)/$(PARTITION).clocks.log)
	@cat $@
$(TOP_DIR)/final.clocks: $(TOP_DIR)/final.odb $(PART_DIR)/final.clocks flow/report_clocks.tcl \
  constraints/$(TOP)_func.sdc
	@$(top_env) STAGE=final MODE_SDC=constraints/$(TOP)_func.sdc BLOCK_CLOCKS=$(PART_DIR)/final.clocks \
	  $(call run_pnr,flow/report_clocks.tcl,$(LOGS)/$(TOP).clocks.log)
	@cat $@

# BUMPS
# The top's bumps, and the places where the top's M7 straps land on each partition, as sign-off's
# power sources of the two levels, read from the top's grid. power-sources and partition-sources
# write them into the sign-off configurations.
.PHONY: bumps power-sources partition-sources
bumps: $(TOP_DIR)/bumps.toml
	@cat $<
$(TOP_DIR)/bumps.toml: $(TOP_DIR)/final.odb flow/bumps.py
	@python3 flow/bumps.py $(TOP_DIR)/final.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --out $@ > /dev/null
power-sources: $(TOP_DIR)/bumps.toml
	@for config in signoff/$(TOP).toml signoff/$(TOP)_eco.toml; do \
	  python3 flow/bumps.py $(TOP_DIR)/final.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
	    --update $$config > /dev/null; \
	  echo "bumps: [power] sources of $$config written from $(TOP_DIR)/final.def"; done
partition-sources: $(TOP_DIR)/final.odb $(PART_LEF) flow/landings.py
	@python3 flow/landings.py $(TOP_DIR)/final.def --lef $(PART_LEF) --update signoff/$(PARTITION).toml
	@echo "landings: [power] sources of signoff/$(PARTITION).toml written from $(TOP_DIR)/final.def"

# CI
# The flow runs at full size through detailed routing, then each level is held to its checks. A
# level passes only when its session exited with 0, its report ends in the end line that
# flow/check.tcl writes after the last verdict, and no verdict is FAIL (scripts/flow_checks.sh).
CHECK_STAGE ?= route
.PHONY: check-partition check-top
check-partition: $(PART_DIR)/$(CHECK_STAGE).odb
	@echo "checks: $(PARTITION) $(CHECK_STAGE)"
	@rm -f $(PART_DIR)/$(CHECK_STAGE).checks
	@status=0; ($(part_env) STAGE=$(CHECK_STAGE) \
	  $(call run_pnr,flow/check.tcl,$(LOGS)/$(PARTITION).check.log)) || status=$$?; \
	  bash scripts/flow_checks.sh $(PART_DIR)/$(CHECK_STAGE).checks $$status
check-top: $(TOP_DIR)/$(CHECK_STAGE).odb
	@echo "checks: $(TOP) $(CHECK_STAGE)"
	@rm -f $(TOP_DIR)/$(CHECK_STAGE).checks
	@status=0; ($(top_env) STAGE=$(CHECK_STAGE) \
	  $(call run_pnr,flow/check.tcl,$(LOGS)/$(TOP).check.log)) || status=$$?; \
	  bash scripts/flow_checks.sh $(TOP_DIR)/$(CHECK_STAGE).checks $$status

# The test command of a landing: function, flow, early sign-off and the own checks.
.PHONY: ci
ci:
	bash scripts/ci.sh

ci-flow: check-tools
	$(MAKE) $(PART_DIR)/route.odb views
	$(MAKE) $(TOP_DIR)/route.odb
	$(MAKE) -k check-partition check-top

# RESET CHECK
# The three resets are asserted together and released, and after the source-table walk no control
# output may be unknown. It runs on the RTL, on the partition netlist inside the RTL top, and on
# both netlists. The case in tests/cases must fail it.
RESET_DIR := build/checks/reset
RESET_HARNESS := tests/reset_check/reset_check.sv
RESET_CASE := tests/cases/reset_check_unreset.sv
CELL_MODELS := $(RESET_DIR)/asap7_cells.v
macro_model = $(or $(wildcard rtl/models/$(1).v),$(PLATFORM)/verilog/$(1).v)
MACRO_MODELS := $(foreach macro,$(MACROS),$(call macro_model,$(macro)))

.PHONY: reset-check
reset-check: $(foreach run,rtl partition top unreset,$(RESET_DIR)/$(run).pass)

$(CELL_MODELS): tests/reset_check/cell_models.sh
	@$< $@

$(RESET_DIR)/rtl.pass: private RESET_FILES = $(CHECK_RTL_FILES) rtl/models/$(CLOCK_GATE).v $(MACRO_MODELS)
$(RESET_DIR)/partition.pass: private RESET_FILES = $(filter-out %/$(PARTITION).sv,$(CHECK_RTL_FILES)) \
  $(MACRO_MODELS) -v $(CELL_MODELS) $(PART_DIR)/synth.v
$(RESET_DIR)/top.pass: private RESET_FILES = $(MACRO_MODELS) -v $(CELL_MODELS) $(PART_DIR)/synth.v \
  $(CHECK_TOP_DIR)/synth.v
$(RESET_DIR)/partition.pass $(RESET_DIR)/top.pass: $(CELL_MODELS) $(PART_DIR)/synth.v
$(RESET_DIR)/top.pass: $(CHECK_TOP_DIR)/synth.v

$(RESET_DIR)/%.pass: $(RESET_HARNESS) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(RESET_FILES) $(RESET_HARNESS) > $(@:.pass=.f)
	@echo "reset check: $*"
	@$(call run_sim,$(@:.pass=.f),reset_check,$(@:.pass=.log)) \
	  || { grep -m 12 'reset check' $(@:.pass=.log) || tail -n 20 $(@:.pass=.log); exit 1; }
	@grep 'reset check: PASS' $(@:.pass=.log)
	@touch $@

$(RESET_DIR)/unreset.pass: $(RESET_CASE) $(RESET_HARNESS) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@printf '%s\n' $(RESET_CASE) $(RESET_HARNESS) > $(@:.pass=.f)
	@echo "reset check: $(RESET_CASE), which must fail"
	@if $(call run_sim,$(@:.pass=.f),reset_check,$(@:.pass=.log)); then \
	  echo "the reset check passed a design whose thr_valid flag has no reset"; exit 1; fi
	@grep -q 'reset check: thr_valid' $(@:.pass=.log) \
	  || { echo "the reset check failed the case for another reason"; tail -n 20 $(@:.pass=.log); exit 1; }
	@echo "reset check: the case failed as it should, first with"
	@grep -m 1 'reset check: thr_valid' $(@:.pass=.log)
	@touch $@

# EQUIVALENCE
# The last netlist of each level's flow, with scan held off, is proved equal to the RTL. The checker
# needs the real path of the build folder, and the synthesis stages of the same run guide it.
EQUIV_STAGE ?= $(CHECK_STAGE)
EQUIV_DIR := $(shell realpath -m build/checks/equiv)
equiv_clocks_$(PARTITION) := clk_core
equiv_clocks_$(TOP) := clk_core clk_ring tck
equiv_control_$(PARTITION) := on
equiv_control_$(TOP) := off
equiv_boxes_$(TOP) := $(PARTITION)
equiv_clocks_$(TOP)_eco := $(equiv_clocks_$(TOP))
equiv_control_$(TOP)_eco := $(equiv_control_$(TOP))
equiv_boxes_$(TOP)_eco := $(equiv_boxes_$(TOP))
equiv_top_$(TOP)_eco := $(TOP)

.PHONY: equiv
equiv: $(EQUIV_DIR)/$(PARTITION)/pass $(EQUIV_DIR)/$(notdir $(CHECK_TOP_DIR))/pass

$(EQUIV_DIR)/%/pass: $(FLOW)/%/$(EQUIV_STAGE).odb scripts/equiv_netlist.tcl $(EQUIV_JOB) $(RTL_FILES) FORCE
	@echo "equivalence: $* $(EQUIV_STAGE) netlist against the RTL"
	@rm -rf $(@D)
	@mkdir -p $(@D)/in
	@test -d $(FLOW)/$*/stages || { echo "$(FLOW)/$* has no synthesis stages"; exit 1; }
	@cp -r $(FLOW)/$*/stages $(@D)/in/stages
	@STAGE_DB=$< NETLIST=$(@D)/in/netlist.v $(call run_pnr,scripts/equiv_netlist.tcl,$(@D)/netlist.log)
	@$(call run_ref,$(or $(equiv_top_$*),$*),$(@D),$(equiv_boxes_$*),$(CHECK_RTL_FILES))
	@$(call equiv_job,$(@D),$(or $(equiv_top_$*),$*),$(equiv_clocks_$*),$(equiv_control_$*))
	@$(call run_equiv,$(@D))
	@touch $@

# FLOORPLAN CHECK
# Both levels' layouts of the check stage are held to the plan's floorplan, layer and scan targets,
# with the routing layers that the flow gives each level.
FLOORPLAN_DIR := build/fpcheck
floorplan_layers = $(or $(patsubst ROUTING_LAYERS=%,%,$(filter ROUTING_LAYERS=%,$(1))),$(error no ROUTING_LAYERS in $(2)))
check_floorplan = echo "floorplan check: $(2) $(CHECK_STAGE)" && python3 scripts/check_floorplan.py $(1) \
  $(6)/$(CHECK_STAGE).def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(5)) \
  --routing-layers $(call floorplan_layers,$(3),$(4)) --bump-pitch $(BUMP_PITCH) --bump-pad $(BUMP_PAD) \
  --middle-channel $(MIDDLE_CHANNEL) 2>&1 | tee $(FLOORPLAN_DIR)/$(2).$(CHECK_STAGE).txt

.PHONY: check-floorplan
# A failed item passes only while signoff/pending lists it as floorplan-LEVEL-ITEM, and only
# when the check ran to its summary line.
floorplan_report = $(FLOORPLAN_DIR)/$(1).$(CHECK_STAGE).txt
floorplan_open = summary=$$(sed -n 's/^FAIL floorplan [a-z]*: \([0-9]*\) items failed$$/\1/p' $(floorplan_report)); \
  items=$$(sed -n 's/^FAIL \([a-z_0-9]*\): .*/\1/p' $(floorplan_report)); \
  if [ -z "$$summary" ] || [ "$$summary" -ne $$(printf '%s\n' $$items | grep -c .) ]; then \
    echo "floorplan check of $(1) did not run to its end"; exit 1; fi; \
  for item in $$items; do \
    if grep -q "^floorplan-$(1)-$$item " signoff/pending; then echo "open: $(1) $$item is listed in signoff/pending"; \
    else echo "not listed: $(1) $$item"; exit 1; fi; done

check-floorplan:
	@mkdir -p $(FLOORPLAN_DIR)
	@status=0; \
	$(call check_floorplan,partition,$(PARTITION),$(part_env),part_env,,$(PART_DIR)) \
	  || ( $(call floorplan_open,$(PARTITION)) ) || status=1; \
	$(call check_floorplan,top,$(TOP),$(top_env),top_env,$(PART_LEF),$(CHECK_TOP_DIR)) \
	  || ( $(call floorplan_open,$(TOP)) ) || status=1; \
	exit $$status

# FLAT TIMING
# The top's final netlist linked with the partition's for each copy, each level with its own
# parasitics, timed under the top's constraints of each mode, one mode and corner a session.
# Setup is judged at SS, hold at FF, and both at TT. A negative slack passes only while
# signoff/pending lists flat-MODE-CORNER-SIDE. The inputs are copied first, so that a flow
# rerun meanwhile can't mix two layouts in one set of results.
FLAT_DIR := build/flat
FLAT_INPUTS := $(FLAT_DIR)/inputs
FLAT_MODES := func shift capture mbist tap
FLAT_CORNERS := ss tt ff
PARTITION_COPIES := u_part0 u_part1 u_part2 u_part3
flat_runs := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)-$(corner)))
flat_inputs := $(FLAT_INPUTS)/$(PARTITION).v $(FLAT_INPUTS)/$(PARTITION).spef $(FLAT_INPUTS)/$(TOP).v \
  $(FLAT_INPUTS)/$(TOP).spef $(foreach corner,$(VIEW_CORNERS),$(FLAT_INPUTS)/$(PARTITION)_$(corner).lib)

.PHONY: flat-timing
flat-timing: $(foreach run,$(flat_runs),$(FLAT_DIR)/$(run).figures)
	@status=0; for run in $(flat_runs); do \
	  grep -q '^end$$' $(FLAT_DIR)/$$run.figures || { echo "flat timing: $$run did not run to its end"; status=1; }; \
	  grep '^verdict' $(FLAT_DIR)/$$run.figures | sed "s/^/$$run /"; \
	  if grep -q '^verdict [a-z]* fail' $(FLAT_DIR)/$$run.figures; then status=1; fi; \
	done; exit $$status

# The copies take what the flow last wrote and never start a flow stage themselves.
# The SPEF writer leaves the brackets of a net such as scan_out[0]_chain unescaped, which reads
# as a bus bit. The top finds such nets by their pins, but a file read with -path does not, so
# the brackets of the name map are escaped in the copies.
spef_escape := s/^(\*[0-9]+ [^ ]*[^\\])\[([0-9]+)\]([^ ]+)$$/\1\\[\2\\]\3/
flat_sources := $(PART_DIR)/final.v $(PART_DIR)/final.spef $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.spef \
  $(foreach corner,$(VIEW_CORNERS),$(call part_lib,$(corner)))
$(FLAT_INPUTS)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(flat_sources); do test -s $$file || { echo "flat timing: $$file is missing"; exit 1; }; done
	@cp $(PART_DIR)/final.v $(FLAT_INPUTS)/$(PARTITION).v
	@sed -E '$(spef_escape)' $(PART_DIR)/final.spef > $(FLAT_INPUTS)/$(PARTITION).spef
	@cp $(CHECK_TOP_DIR)/final.v $(FLAT_INPUTS)/$(TOP).v
	@sed -E '$(spef_escape)' $(CHECK_TOP_DIR)/final.spef > $(FLAT_INPUTS)/$(TOP).spef
	@for corner in $(VIEW_CORNERS); do cp $(call part_lib,$$corner) $(FLAT_INPUTS)/$(PARTITION)_$$corner.lib; done
	@cd $(FLAT_INPUTS) && ls -l --time-style=+%F.%T $(abspath $(flat_sources)) | awk '{print $$6, $$7}' > sources.dates
	@sha256sum $(flat_inputs) > $@

# The figures file ends in "end" only when the session ran through; it is kept on a fail.
.PRECIOUS: $(FLAT_DIR)/%.figures
$(FLAT_DIR)/%.figures: $(FLAT_INPUTS)/inputs.sha256 scripts/flat_timing.tcl FORCE
	@rm -f $@
	@echo "flat timing: $*"
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLAT_INPUTS=$(FLAT_INPUTS) \
	  FLAT_DIR=$(FLAT_DIR) TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COPIES="$(PARTITION_COPIES)" \
	  PENDING=signoff/pending MODE_SDC=constraints/$(TOP)_$(word 1,$(subst -, ,$*)).sdc \
	  $(call run_timing,scripts/flat_timing.tcl,$(FLAT_DIR)/$*.log) \
	  || { grep -E 'ERROR|Error' $(FLAT_DIR)/$*.log | tail -n 10 || true; }
	@test -f $@ && grep -q '^end$$' $@ || { echo "flat timing: $* did not run to its end"; tail -n 20 $(FLAT_DIR)/$*.log; exit 1; }
	@grep -E '^(setup|hold)_(worst_slack|tns|crossing_worst_slack)_ps|^output_slew_worst_ps|^verdict|^seconds' $@ \
	  | paste -sd' ' | sed 's/^/  $*: /'

# A partition output drives a long top wire through a small buffer and slews 303 ps at SS, under
# the library's 320 ps but above 90% of it, and the run must fail on it.
FLAT_CASE := tests/cases/flat_slow
.PHONY: flat-timing-case
flat-timing-case:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/case-ss.figures
	@MODE=case CORNER=ss FLAT_INPUTS=$(dir $(FLAT_CASE)) FLAT_DIR=$(FLAT_DIR) TOP=$(notdir $(FLAT_CASE))_top \
	  PARTITION=$(notdir $(FLAT_CASE))_part PARTITION_COPIES=u_part0 PENDING=signoff/pending \
	  MODE_SDC=$(FLAT_CASE)_top.sdc $(call run_timing,scripts/flat_timing.tcl,$(FLAT_DIR)/case-ss.log) || true
	@test -f $(FLAT_DIR)/case-ss.figures && grep -q '^end$$' $(FLAT_DIR)/case-ss.figures \
	  || { echo "flat timing: the case did not run to its end"; exit 1; }
	@grep -E '^output_slew_worst_ps|^verdict' $(FLAT_DIR)/case-ss.figures | paste -sd' ' | sed 's/^/flat timing: case-ss: /'
	@! grep -q '^verdict [a-z]* fail' $(FLAT_DIR)/case-ss.figures

# CLOCK SLEW
# Every pin of each level's clock network, from the clock ports through buffers, gates and muxes
# to the register, latch, memory and partition clock pins, is read in each mode and corner on the
# final netlist, against the limit that the mode's SDC sets on clock paths. The parasitics are
# those that the level's sign-off run extracted for the corner, since the router's own extraction
# reads less slew on long wires (tools/README.rst). The check fails where that run is missing or
# was made on another final DEF, so the level's sign-off run comes first. A run fails on a pin
# over its limit, on an SDC with no clock-path limit, and on a network with no pins. At most four
# sessions run at once. The inputs are copied first, as for flat timing.
CLOCK_SLEW_DIR := build/clock_slew
CLOCK_SLEW_INPUTS := $(CLOCK_SLEW_DIR)/inputs
CLOCK_SLEW_JOBS ?= 4
CLOCK_SLEW_CASE := tests/cases/clock_slew_weak_buffer
modes_$(PARTITION) := func shift capture mbist
modes_$(TOP) := $(FLAT_MODES)
clock_slew_runs := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,$(modes_$(level)),$(foreach \
  corner,$(VIEW_CORNERS),$(level)-$(mode)-$(corner))))

.PHONY: clock-slew clock-slew-runs clock-slew-case
# The shell function that gives a figures file's pins, worst pin and verdict on one line.
clock_slew_line = clock_slew_line() { awk 'BEGIN { worst = "no worst pin" } $$1 == "clock_pins" { pins = $$2 } \
  $$1 == "worst_ps" && NF >= 5 { worst = sprintf("worst %s ps against %s at %s", $$2, $$3, $$5) } \
  $$1 == "verdict" { sub(/^verdict /, ""); verdict = $$0 } \
  END { printf "%s clock pins, %s, %s\n", pins, worst, verdict }' "$$1"; }
clock-slew:
	@$(MAKE) --no-print-directory -k -j $(CLOCK_SLEW_JOBS) clock-slew-runs || true
	@$(clock_slew_line); status=0; for run in $(clock_slew_runs); do \
	  figures=$(CLOCK_SLEW_DIR)/$$run.figures; \
	  if ! grep -qs '^end$$' $$figures; then echo "clock slew: $$run did not run to its end"; status=1; continue; fi; \
	  echo "clock slew: $$run, $$(clock_slew_line $$figures)"; \
	  grep -q '^verdict pass' $$figures || status=1; \
	done; exit $$status
clock-slew-runs: $(foreach run,$(clock_slew_runs),$(CLOCK_SLEW_DIR)/$(run).figures)

$(CLOCK_SLEW_INPUTS)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@rm -f $(@D)/*.v $(@D)/*.spef
	@for level in $(PARTITION):$(PART_DIR):$(PARTITION_RUN) $(TOP):$(CHECK_TOP_DIR):$(TOP_RUN); do \
	  IFS=: read -r name dir run <<< "$$level"; \
	  for file in $$dir/final.v $$dir/final.def $$run/layout/final.def; do \
	    test -s $$file || { echo "clock slew: $$file is missing"; exit 1; }; done; \
	  cmp -s $$dir/final.def $$run/layout/final.def \
	    || { echo "clock slew: the sign-off run in $$run was made on another layout than $$dir/final.def"; exit 1; }; \
	  cp $$dir/final.v $(@D)/$$name.v; \
	  for corner in $(VIEW_CORNERS); do spef=$$run/parasitics/$${corner^^}.spef; \
	    test -s $$spef || { echo "clock slew: $$spef is missing"; exit 1; }; \
	    cp $$spef $(@D)/$$name.$$corner.spef; done; \
	done
	@for corner in $(VIEW_CORNERS); do cp $(call part_lib,$$corner) $(@D)/$(PARTITION)_$$corner.lib; done
	@sha256sum $(@D)/*.v $(@D)/*.spef $(@D)/*.lib > $@

# The figures file ends in "end" only when the session ran through; it is kept on a fail.
.PRECIOUS: $(CLOCK_SLEW_DIR)/%.figures
run_word = $(word $(1),$(subst -, ,$(2)))
$(CLOCK_SLEW_DIR)/%.figures: $(CLOCK_SLEW_INPUTS)/inputs.sha256 scripts/clock_slew.tcl FORCE
	@rm -f $@
	@DESIGN=$(call run_word,1,$*) MODE=$(call run_word,2,$*) CORNER=$(call run_word,3,$*) FIGURES=$@ \
	  MODE_SDC=constraints/$(call run_word,1,$*)_$(call run_word,2,$*).sdc \
	  NETLIST=$(CLOCK_SLEW_INPUTS)/$(call run_word,1,$*).v \
	  SPEF=$(CLOCK_SLEW_INPUTS)/$(call run_word,1,$*).$(call run_word,3,$*).spef \
	  BLOCK_LIBS="$(if $(filter $(TOP),$(call run_word,1,$*)),$(CLOCK_SLEW_INPUTS)/$(PARTITION)_$(call run_word,3,$*).lib)" \
	  $(call run_timing,scripts/clock_slew.tcl,$(CLOCK_SLEW_DIR)/$*.log) \
	  || { grep -E 'ERROR|Error' $(CLOCK_SLEW_DIR)/$*.log | tail -n 10 || true; }
	@test -f $@ && grep -q '^end$$' $@ || { echo "clock slew: $* did not run to its end"; exit 1; }

# A weak buffer drives a clock to many flops with no parasitics, and the run must fail on it.
# Under tests/cases/clock_slew_virtual_clock.sdc, given as CLOCK_SLEW_CASE_SDC, no clock reaches
# a pin, and the run must fail on that too.
CLOCK_SLEW_CASE_SDC ?= $(CLOCK_SLEW_CASE).sdc
clock-slew-case:
	@mkdir -p $(CLOCK_SLEW_DIR)
	@rm -f $(CLOCK_SLEW_DIR)/case.figures
	@DESIGN=$(notdir $(CLOCK_SLEW_CASE)) MODE=case CORNER=ss FIGURES=$(CLOCK_SLEW_DIR)/case.figures \
	  MODE_SDC=$(CLOCK_SLEW_CASE_SDC) NETLIST=$(CLOCK_SLEW_CASE).v \
	  $(call run_timing,scripts/clock_slew.tcl,$(CLOCK_SLEW_DIR)/case.log) || true
	@test -f $(CLOCK_SLEW_DIR)/case.figures && grep -q '^end$$' $(CLOCK_SLEW_DIR)/case.figures \
	  || { echo "clock slew: the case did not run to its end"; exit 1; }
	@$(clock_slew_line); echo "clock slew: $(notdir $(CLOCK_SLEW_CASE_SDC)), $$(clock_slew_line $(CLOCK_SLEW_DIR)/case.figures)"
	@grep -q '^verdict pass' $(CLOCK_SLEW_DIR)/case.figures

# IR SHARE
# The sign-off command's drop analysis of the top ties all supply pins of a partition to one node,
# so a partition's current goes wherever the top's grid is strongest. The partition's own run gives
# the current through each of its landings, and the top's layout is analysed again with the
# partitions taken out and each landing drawing that current, by the same drop solver that the
# sign-off command runs (ir-landings). ir-share holds the partition's run, that analysis and their
# sum to the budget. A run without an IR figure or current file fails the check.
OPENROAD ?= openroad
IR_DIR := build/ir
IR_PARTITION_RUN ?= build/signoff/$(PARTITION)
IR_TOP_RUN ?= $(TOP_RUN)
IR_TOP_DEF ?= $(CHECK_TOP_DIR)/final.def

.PHONY: ir-landings ir-share
ir-landings:
	@rm -rf $(IR_DIR)/top && mkdir -p $(IR_DIR)/top
	@python3 scripts/landing_currents.py --config signoff/$(PARTITION).toml --run $(IR_PARTITION_RUN) \
	  --out $(IR_DIR)/landings.csv | tee $(IR_DIR)/landings.txt
	@python3 scripts/ir_landings.py prepare --top-config $(TOP_CONFIG) --top-run $(IR_TOP_RUN) \
	  --partition-run $(IR_PARTITION_RUN) --landings $(IR_DIR)/landings.csv --out $(IR_DIR)/top
	@LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PART_LEF) $(IR_DIR)/top/sinks.lef" DEF=$(IR_TOP_DEF) \
	  PLATFORM_RC=$(PLATFORM)/setRC.tcl DATA=$(IR_DIR)/top/data.tcl OUT=$(IR_DIR)/top \
	  $(OPENROAD) -no_splash -no_init -threads $(CHECK_THREADS) -exit scripts/ir_landings.tcl \
	  > $(IR_DIR)/top/session.log 2>&1 || { tail -n 20 $(IR_DIR)/top/session.log; exit 1; }
	@python3 scripts/ir_landings.py report --out $(IR_DIR)/top --log $(IR_DIR)/top/session.log \
	  --partition-run $(IR_PARTITION_RUN) | tee $(IR_DIR)/top/report.txt

ir-share: ir-landings
	@python3 scripts/ir_share.py --partition $(IR_PARTITION_RUN) --top $(IR_TOP_RUN) \
	  --landings $(IR_DIR)/top/drop.json \
	  --partition-limits signoff/$(PARTITION).limits.toml --top-limits signoff/$(TOP).limits.toml \
	  | tee $(IR_DIR)/share.txt

# SCAN SHIFT
# Every chain of the final netlists, the top with its four partitions, shifts a random pattern and
# then flushes of zeros and ones in Icarus, and must repeat it at scan_out after as many cycles as
# the chain report gives. The case in tests/cases must fail it. A report older than its netlist
# fails the check: make reports first.
SCAN_DIR := build/scan
SCAN_CELLS := $(SCAN_DIR)/asap7_cells.v
SCAN_MACROS := $(SCAN_DIR)/macro_models.v
SCAN_FILES := $(wildcard tests/scan_shift/*)
SCAN_CASE := tests/cases/scan_shift_broken

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/design.pass $(SCAN_DIR)/broken.pass

$(SCAN_CELLS): tests/scan_shift/cell_models.sh tests/reset_check/cell_models.sh
	@$< $@

# The kit's macro models hold a specify block that Icarus can't read, and only placeholders in it.
$(SCAN_MACROS): $(MACRO_MODELS)
	@mkdir -p $(@D)
	@sed '/^\s*specify\b/,/^\s*endspecify\b/d' $^ > $@

# The flow's files are read as they are, so that the check never starts a stage of the flow.
$(SCAN_DIR)/design.pass: $(SCAN_CELLS) $(SCAN_MACROS) $(SCAN_FILES) FORCE
	@rm -f $@
	@for level in $(PART_DIR) $(CHECK_TOP_DIR); do \
	  [ -f $$level/final.v ] && [ $$level/final.chains -nt $$level/final.v ] \
	  || { echo "scan shift: FAIL $$level/final.chains is missing or older than final.v"; exit 1; }; \
	done
	@echo "scan shift: $(TOP) with $(PARTITION), final netlists"
	@tests/scan_shift/run.sh $(SCAN_DIR)/design $(SCAN_CELLS) $(SCAN_MACROS) -- --top $(TOP) \
	  --netlist $(CHECK_TOP_DIR)/final.v --netlist $(PART_DIR)/final.v \
	  --chains $(PART_DIR)/final.chains:0,16,32,48 --chains $(CHECK_TOP_DIR)/final.chains \
	  > $(SCAN_DIR)/design.log 2>&1 || { grep -v ' ok$$' $(SCAN_DIR)/design.log | tail -n 30; exit 1; }
	@grep -E 'compile|PASS' $(SCAN_DIR)/design.log
	@touch $@

$(SCAN_DIR)/broken.pass: $(SCAN_CASE).v $(SCAN_CASE).chains $(SCAN_CELLS) $(SCAN_FILES) FORCE
	@rm -f $@
	@echo "scan shift: $(SCAN_CASE).v, which must fail"
	@if tests/scan_shift/run.sh $(SCAN_DIR)/broken $(SCAN_CELLS) -- --top scan_case \
	  --netlist $(SCAN_CASE).v --chains $(SCAN_CASE).chains > $(SCAN_DIR)/broken.log 2>&1; then \
	  echo "the scan shift passed a netlist with broken chains"; exit 1; fi
	@grep -q '^ *0 .* ok$$' $(SCAN_DIR)/broken.log && grep -q '^ *1 .* ok$$' $(SCAN_DIR)/broken.log \
	  && grep -q 'chain 2: measured 3, report 4' $(SCAN_DIR)/broken.log \
	  && grep -q 'chain 3: scan_out is the complement' $(SCAN_DIR)/broken.log \
	  && grep -q 'chain 4: no delay repeats scan_in; [0-9]* unknown' $(SCAN_DIR)/broken.log \
	  || { echo "the scan shift failed the case for another reason"; tail -n 20 $(SCAN_DIR)/broken.log; \
	  exit 1; }
	@echo "scan shift: the case failed as it should, with"
	@sed -n '/^failed/,$$p' $(SCAN_DIR)/broken.log
	@touch $@

# SCAN TEST PATTERNS
# The generator reads the final netlists with the kit's Liberty, traces the chains and holds them
# to the flow's reports, and writes the patterns, both fault lists and the figures. The partition's
# set takes its inputs at X and observes none of its outputs, as they are at the top, so that it
# applies unchanged to all four copies. The top's set targets the top's own cells with the four
# partitions' netlists in place. The seed is fixed, and the results do not depend on the count of
# processes, so that a run repeats exactly.
ATPG_DIR := build/atpg
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_FILES := $(wildcard scripts/atpg/*.py scripts/atpg/*.cpp)
# The 100 faults drawn for injection go into one group whose fan-out cones are disjoint, so that
# one simulation of the sample forces them all.
ATPG_RUN = python3 scripts/atpg/atpg.py --liberty $(LIBS_TT) $(MACRO_LIBS) --threads $(ATPG_THREADS) \
  --seed $(ATPG_SEED) --time-limit 14400 --inject 100 --inject-groups 1

.PHONY: atpg atpg-targets atpg-cases
atpg: $(ATPG_DIR)/partition/summary.json $(ATPG_DIR)/top/summary.json

$(ATPG_DIR)/partition.stamp: $(PART_DIR)/final.v $(PART_DIR)/final.chains.list $(ATPG_FILES) FORCE
	$(call stamp,$(ATPG_SEED))
$(ATPG_DIR)/partition/summary.json: $(ATPG_DIR)/partition.stamp
	@rm -rf $(@D)
	@echo "atpg: $(PARTITION), inputs at X"
	@$(ATPG_RUN) --top $(PARTITION) --netlist $(PART_DIR)/final.v --chains $(PART_DIR)/final.chains.list \
	  --boundary x --stuck-clocks clk_core --out $(@D) > $(ATPG_DIR)/partition.log 2>&1 \
	  || { tail -n 20 $(ATPG_DIR)/partition.log; exit 1; }
	@sed -n '/^Scan test patterns/,$$p' $(ATPG_DIR)/partition.log

$(ATPG_DIR)/top.stamp: $(CHECK_TOP_DIR)/final.v $(CHECK_TOP_DIR)/final.chains.list $(PART_DIR)/final.v \
  $(PART_DIR)/final.chains.list $(ATPG_FILES) FORCE
	$(call stamp,$(ATPG_SEED))
$(ATPG_DIR)/top/summary.json: $(ATPG_DIR)/top.stamp
	@rm -rf $(@D)
	@echo "atpg: $(TOP) with $(PARTITION) in place"
	@$(ATPG_RUN) --top $(TOP) --netlist $(CHECK_TOP_DIR)/final.v --netlist $(PART_DIR)/final.v \
	  --chains $(PART_DIR)/final.chains.list:0,16,32,48 --chains $(CHECK_TOP_DIR)/final.chains.list \
	  --target-exclude $(PARTITION) --hold rst_core_n=1,rst_ring_n=1,trst_n=1 --out $(@D) \
	  > $(ATPG_DIR)/top.log 2>&1 \
	  || { tail -n 20 $(ATPG_DIR)/top.log; exit 1; }
	@sed -n '/^Scan test patterns/,$$p' $(ATPG_DIR)/top.log

# Stuck-at test coverage of 99% at each level and for the block, transition test coverage of 90%
# in the clk_core domain.
atpg-targets: atpg
	@python3 scripts/atpg/targets.py --partition $(ATPG_DIR)/partition/summary.json \
	  --top $(ATPG_DIR)/top/summary.json | tee $(ATPG_DIR)/targets.txt; exit $${PIPESTATUS[0]}

# Small circuits whose every fault class was worked out by hand. The generator must give each
# fault exactly its listed class, and the planted copy, with one class changed, must fail.
atpg-cases:
	@python3 tests/atpg_cases/run.py

# ATPG CHECK
# A sample of the generated patterns (the first 32 and every 50th) is shifted through the real chains
# of the final netlists in Icarus, with the same cell and macro models as the scan shift, and every
# known unload and output bit must match. The partition's set runs on the partition, and its first
# 32 patterns run unchanged on the top in all four copies; the top's set runs on the top. The group
# of injected faults (at least 100, half detected) runs the sample once more and must miscompare
# exactly as injection.txt states. The hand case must pass, its flipped copy and its wrong fault
# list must fail. In the release run of 1.3 a process simulated 1.8 to 2.9 cycles a second on the
# partition and 0.5 on the top (501 cycles a pattern) on the busy machine: the partition's sample
# and its injection took 3.2 hours at 9 processes, the top's sample alone 2 hours at 14. The target
# is not part of ci.
ATPG_CHECK_DIR := build/atpg_check
ATPG_CHECK_JOBS ?= 12
ATPG_CHECK_CELLS := $(ATPG_CHECK_DIR)/asap7_cells.v
ATPG_CHECK_MACROS := $(ATPG_CHECK_DIR)/macro_models.v
ATPG_CHECK_FILES := $(wildcard tests/atpg_check/*.py tests/atpg_check/*.sv)
ATPG_CHECK_CASE := tests/cases/atpg_check_case
ATPG_CHECK = python3 tests/atpg_check/run.py --models $(ATPG_CHECK_CELLS) --models $(ATPG_CHECK_MACROS) \
  --jobs $(ATPG_CHECK_JOBS)

.PHONY: atpg-check atpg-check-case
atpg-check: atpg-check-case $(foreach run,partition partition_top top,$(ATPG_CHECK_DIR)/$(run).pass)
atpg-check-case: $(ATPG_CHECK_DIR)/case.pass $(ATPG_CHECK_DIR)/wrong.pass

$(ATPG_CHECK_CELLS): tests/scan_shift/cell_models.sh tests/reset_check/cell_models.sh
	@$< $@

$(ATPG_CHECK_MACROS): $(MACRO_MODELS)
	@mkdir -p $(@D)
	@sed '/^\s*specify\b/,/^\s*endspecify\b/d' $^ > $@

# The copy with one flipped bit, which the first run writes, must fail on that bit alone.
$(ATPG_CHECK_DIR)/case.pass: $(addprefix $(ATPG_CHECK_CASE).,v patterns injection) $(ATPG_CHECK_CELLS) \
  $(ATPG_CHECK_MACROS) $(ATPG_CHECK_FILES) FORCE
	@rm -rf $@ $(@:.pass=) $(@:.pass=)_flipped
	@echo "atpg check: $(ATPG_CHECK_CASE).v"
	@$(ATPG_CHECK) --top atpg_case --netlist $(ATPG_CHECK_CASE).v --patterns $(ATPG_CHECK_CASE).patterns \
	  --inject $(ATPG_CHECK_CASE).injection --negative --flip 50:0:3 --out $(@:.pass=) > $(@:.pass=.log) 2>&1 \
	  || { tail -n 30 $(@:.pass=.log); exit 1; }
	@if $(ATPG_CHECK) --top atpg_case --netlist $(ATPG_CHECK_CASE).v --patterns $(@:.pass=)/negative/patterns.txt \
	  --out $(@:.pass=)_flipped > $(@:.pass=)_flipped.log 2>&1; then \
	  echo "atpg check: the copy with a flipped bit passed"; exit 1; fi
	@[ "$$(cat $(@:.pass=)_flipped/failures.txt)" = \
	  "good machine: pattern 50 chain 0 position 3 expected 0 got 1" ] \
	  || { echo "atpg check: the flipped copy failed for another reason"; tail -n 20 $(@:.pass=)_flipped.log; exit 1; }
	@grep -E '^atpg check: (good machine|negative case|group [0-9]+:|PASS)' $(@:.pass=.log)
	@touch $@

# The stem fault's list lacks two strobes of its net's other branches, a tied fault is called DS,
# and a detected fault is called ND. The hand case's list of 10 faults must fail where 100 are needed.
$(ATPG_CHECK_DIR)/wrong.pass: $(ATPG_CHECK_CASE).v $(ATPG_CHECK_CASE).patterns $(ATPG_CHECK_CASE)_wrong.injection \
  $(ATPG_CHECK_CELLS) $(ATPG_CHECK_MACROS) $(ATPG_CHECK_FILES) FORCE
	@rm -rf $@ $(@:.pass=)
	@echo "atpg check: $(ATPG_CHECK_CASE)_wrong.injection, which must fail"
	@if $(ATPG_CHECK) --top atpg_case --netlist $(ATPG_CHECK_CASE).v --patterns $(ATPG_CHECK_CASE).patterns \
	  --inject $(ATPG_CHECK_CASE)_wrong.injection --out $(@:.pass=) > $(@:.pass=.log) 2>&1; then \
	  echo "atpg check: the wrong fault list passed"; exit 1; fi
	@f=$(@:.pass=)/failures.txt; \
	  grep -q '^group 0: pattern 1 chain 1 position 2 expected 0 got 1 is outside' $$f \
	  && grep -q '^group 0: pattern 1 output out_z expected 1 got 0 is outside' $$f \
	  && grep -q '^group 1: sa1 u_test/A (DS, pattern 0) does not miscompare on its pattern' $$f \
	  && grep -q '^group 2: sa0 u_or/A (ND) miscompares 2 times' $$f \
	  && [ $$(grep -c . $$f) = 9 ] \
	  || { echo "atpg check: the wrong fault list failed for another reason"; cat $$f; exit 1; }
	@echo "atpg check: the wrong fault list failed as it should"
	@if $(ATPG_CHECK) --top atpg_case --netlist $(ATPG_CHECK_CASE).v --patterns $(ATPG_CHECK_CASE).patterns \
	  --inject $(ATPG_CHECK_CASE).injection --inject-least 100 --out $(@:.pass=)_least > $(@:.pass=)_least.log 2>&1; then \
	  echo "atpg check: a list of 10 faults passed where 100 are needed"; exit 1; fi
	@grep -q 'holds 10 faults, 7 of them detected: at least 100, half detected and half not, are needed' \
	  $(@:.pass=)_least.log || { echo "atpg check: the short fault list failed for another reason"; \
	  tail -n 5 $(@:.pass=)_least.log; exit 1; }
	@echo "atpg check: the list of 10 faults failed where 100 are needed, as it should"
	@touch $@

# A pattern set older than its netlist fails the check: run the generator first.
$(ATPG_CHECK_DIR)/partition.pass: $(ATPG_CHECK_CELLS) $(ATPG_CHECK_MACROS) $(ATPG_CHECK_FILES) FORCE
	@rm -rf $@ $(@:.pass=)
	@[ $(ATPG_DIR)/partition/patterns.txt -nt $(PART_DIR)/final.v ] \
	  || { echo "atpg check: FAIL $(ATPG_DIR)/partition/patterns.txt is missing or older than final.v"; exit 1; }
	@$(ATPG_CHECK) --top $(PARTITION) --netlist $(PART_DIR)/final.v --inject-least 100 \
	  --patterns $(ATPG_DIR)/partition/patterns.txt --inject $(ATPG_DIR)/partition/injection.txt --negative \
	  --out $(@:.pass=) > $(@:.pass=.log) 2>&1 || { grep -v 'cycles/s' $(@:.pass=.log) | tail -n 50; exit 1; }
	@grep -v 'cycles/s' $(@:.pass=.log)
	@touch $@

# At the top only the first 32 of the partition's patterns run, in all four copies at once: the whole
# sample there would take several hours more. The sample itself runs on the partition's netlist.
$(ATPG_CHECK_DIR)/partition_top.pass: $(ATPG_CHECK_CELLS) $(ATPG_CHECK_MACROS) $(ATPG_CHECK_FILES) FORCE
	@rm -rf $@ $(@:.pass=)
	@for file in $(PART_DIR)/final.v $(CHECK_TOP_DIR)/final.v; do \
	  [ $(ATPG_DIR)/partition/patterns.txt -nt $$file ] \
	  || { echo "atpg check: FAIL $(ATPG_DIR)/partition/patterns.txt is missing or older than $$file"; exit 1; }; \
	done
	@$(ATPG_CHECK) --top $(TOP) --netlist $(CHECK_TOP_DIR)/final.v --netlist $(PART_DIR)/final.v \
	  --copies 0,16,32,48 --chain-report $(CHECK_TOP_DIR)/final.chains --every 0 \
	  --patterns $(ATPG_DIR)/partition/patterns.txt --negative \
	  --out $(@:.pass=) > $(@:.pass=.log) 2>&1 || { grep -v 'cycles/s' $(@:.pass=.log) | tail -n 50; exit 1; }
	@grep -v 'cycles/s' $(@:.pass=.log)
	@touch $@

$(ATPG_CHECK_DIR)/top.pass: $(ATPG_CHECK_CELLS) $(ATPG_CHECK_MACROS) $(ATPG_CHECK_FILES) FORCE
	@rm -rf $@ $(@:.pass=)
	@[ $(ATPG_DIR)/top/patterns.txt -nt $(CHECK_TOP_DIR)/final.v ] \
	  || { echo "atpg check: FAIL $(ATPG_DIR)/top/patterns.txt is missing or older than final.v"; exit 1; }
	@$(ATPG_CHECK) --top $(TOP) --netlist $(CHECK_TOP_DIR)/final.v --netlist $(PART_DIR)/final.v \
	  --inject-least 100 --patterns $(ATPG_DIR)/top/patterns.txt --inject $(ATPG_DIR)/top/injection.txt --negative \
	  --out $(@:.pass=) > $(@:.pass=.log) 2>&1 || { grep -v 'cycles/s' $(@:.pass=.log) | tail -n 50; exit 1; }
	@grep -v 'cycles/s' $(@:.pass=.log)
	@touch $@

# SIGN-OFF
# Every level from the sources to GDS and the ECO, the sign-off command on the partition and then
# on the ECO's top, and the project's own checks on the ECO's top and its RTL, the scan patterns and
# their checks included. A check that fails
# is reported at the end, after all have run. The top's run counts each partition at the power of
# the partition's own run on the same GDS, so signoff-eco alone needs a partition run of the
# current layout. Each run renews its figures in runs/signoff.csv, which is committed with the
# run's record. signoff-top signs off release 1.1's top, as the flow alone builds it.
SIGNOFF_JOBS ?= 6
.PHONY: signoff signoff-partition signoff-top signoff-eco
signoff-partition: route views partition-sources
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(PARTITION)
signoff-top: route views power-sources
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(TOP)
signoff-eco: route views eco power-sources
	signoff run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$(TOP)_eco

# The top's DRC leaves the partitions' memories empty, so the partitions' vias onto their M4
# supply rails read as short M4 pads there (M4.W.3). Each such marker of the top's last run must
# lie on a memory supply pin inside a partition.
.PHONY: drc-nested
drc-nested:
	@python3 scripts/drc_nested.py $(TOP_RUN)/drc/violations.txt --top-def $(CHECK_TOP_DIR)/final.def \
	  --partition-def $(PART_DIR)/final.def --rule M4.W.3 \
	  $(foreach macro,fakeregfile_128x64 fakeram_256x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# The SLVT share of each level's final layout.
.PHONY: vt-count
vt-count:
	@for level in $(PARTITION):$(PART_DIR) $(TOP):$(CHECK_TOP_DIR); do \
	  python3 scripts/count_vt.py $${level#*:}/final.def | sed "s/^/vt $${level%%:*}: /"; \
	done

# The own checks that need no sign-off run go side by side with the partition's run; the nested
# DRC, the drop shares and the clock slew read the sign-off runs' results, and follow them.
ECO_CHECKS = CHECK_TOP_DIR=$(ECO_DIR) CHECK_RTL_FILES="$(ECO_RTL_FILES)" TOP_CONFIG=signoff/$(TOP)_eco.toml \
  TOP_RUN=build/signoff/$(TOP)_eco
signoff: route views eco pictures reports
	@status=0; mkdir -p build/signoff; \
	echo "=== signoff-partition, in the background"; \
	$(MAKE) --no-print-directory signoff-partition > build/signoff/partition.out 2>&1 & partition=$$!; \
	echo "=== scan patterns, in the background"; \
	$(MAKE) --no-print-directory atpg-signoff $(ECO_CHECKS) > build/signoff/atpg.out 2>&1 & patterns=$$!; \
	for target in eco-test-frozen reset-check equiv check-floorplan flat-timing scan-shift vt-count; do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target $(ECO_CHECKS) || { status=1; echo "=== $$target: FAIL"; }; \
	done; \
	echo "=== signoff-partition"; wait $$partition || { status=1; partition_failed=1; }; cat build/signoff/partition.out; \
	if [ -n "$${partition_failed:-}" ]; then echo "=== signoff-partition: FAIL"; fi; \
	for target in signoff-eco drc-nested ir-share clock-slew; do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target $(ECO_CHECKS) || { status=1; echo "=== $$target: FAIL"; }; \
	done; \
	echo "=== scan patterns"; wait $$patterns || status=1; cat build/signoff/atpg.out; \
	exit $$status

# The scan patterns of sign-off: each level's generator run and then its gate-level check, the two
# levels side by side, then the partition's set at the top, the hand cases and the targets. A step
# that fails is reported after all have run. The models that both checks read are written first.
ATPG_SIGNOFF_JOBS_PARTITION ?= 9
ATPG_SIGNOFF_JOBS_TOP ?= 5
.PHONY: atpg-signoff atpg-signoff-partition atpg-signoff-top
atpg-signoff: $(ATPG_CHECK_CELLS) $(ATPG_CHECK_MACROS)
	@status=0; mkdir -p $(ATPG_DIR); \
	$(MAKE) --no-print-directory atpg-signoff-partition > $(ATPG_DIR)/signoff-partition.out 2>&1 & part=$$!; \
	$(MAKE) --no-print-directory atpg-signoff-top > $(ATPG_DIR)/signoff-top.out 2>&1 & top=$$!; \
	wait $$part || { status=1; part_failed=1; }; wait $$top || { status=1; top_failed=1; }; \
	cat $(ATPG_DIR)/signoff-partition.out; \
	if [ -n "$${part_failed:-}" ]; then echo "=== atpg-signoff-partition: FAIL"; fi; \
	cat $(ATPG_DIR)/signoff-top.out; \
	if [ -n "$${top_failed:-}" ]; then echo "=== atpg-signoff-top: FAIL"; fi; \
	for target in $(ATPG_CHECK_DIR)/partition_top.pass atpg-check-case atpg-targets; do \
	  echo "=== $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "=== $$target: FAIL"; }; \
	done; \
	exit $$status
atpg-signoff-partition:
	@echo "=== atpg, $(PARTITION)"
	@$(MAKE) --no-print-directory $(ATPG_DIR)/partition/summary.json
	@echo "=== atpg-check, $(PARTITION)"
	@$(MAKE) --no-print-directory $(ATPG_CHECK_DIR)/partition.pass ATPG_CHECK_JOBS=$(ATPG_SIGNOFF_JOBS_PARTITION)
atpg-signoff-top:
	@echo "=== atpg, $(TOP)"
	@$(MAKE) --no-print-directory $(ATPG_DIR)/top/summary.json
	@echo "=== atpg-check, $(TOP)"
	@$(MAKE) --no-print-directory $(ATPG_CHECK_DIR)/top.pass ATPG_CHECK_JOBS=$(ATPG_SIGNOFF_JOBS_TOP)
include flow/handoff.mk
