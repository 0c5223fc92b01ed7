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

# STAGE SETTINGS
PLACE_DENSITY ?= 0.7
VIEW_CORNERS := ss tt ff
PART_LEF := $(PART_DIR)/$(PARTITION).lef
part_lib = $(PART_DIR)/$(PARTITION)_$(1).lib

export FLOW_HOME PLATFORM THREADS SYNTH_EFFORT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS \
  LIBS_SS LIBS_TT LIBS_FF DONT_USE CLOCK_GATE TIE_HIGH TIE_LOW TAP_CELL SITE PLACE_DENSITY

part_env = DESIGN_TOP=$(PARTITION) STAGE_DIR=$(PART_DIR) SDC=$(PARTITION_SDC) \
  RTL_FILES="$(RTL_FILES)" BLACKBOXES= ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 \
  BLOCK_LEFS= BLOCK_LIBS_SS= BLOCK_LIBS_TT= BLOCK_LIBS_FF=
top_env = DESIGN_TOP=$(TOP) STAGE_DIR=$(TOP_DIR) SDC=$(TOP_SDC) \
  RTL_FILES="$(RTL_FILES)" BLACKBOXES=$(PARTITION) ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 \
  BLOCK_LEFS=$(PART_LEF) BLOCK_LIBS_SS=$(call part_lib,ss) BLOCK_LIBS_TT=$(call part_lib,tt) \
  BLOCK_LIBS_FF=$(call part_lib,ff)

.PHONY: synth place views ci-flow FORCE
FORCE:

synth: $(PART_DIR)/synth.v $(TOP_DIR)/synth.v
place: $(PART_DIR)/place.odb views $(TOP_DIR)/place.odb
views: $(PART_LEF) $(foreach corner,$(VIEW_CORNERS),$(call part_lib,$(corner)))

# CONTENT STAMPS
# A stamp holds the hash of its inputs and of the settings given to it. It is written anew only
# when that hash changes, so a stage reruns on new content, never on a new date alone.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(filter-out FORCE,$^) | cut -d' ' -f1; printf '%s\n' '$(1)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stage $(@F:.stamp=) of $(notdir $(@D)) is due"; fi
endef

# PARTITION
$(PART_DIR)/synth.stamp: $(RTL_FILES) $(PARTITION_SDC) $(SYNTH_SCRIPT) flow/kit.mk FORCE
	$(call stamp,$(SYNTH_EFFORT) $(DONT_USE) $(CLOCK_GATE))
$(PART_DIR)/synth.v: $(PART_DIR)/synth.stamp
	@echo "synthesis: $(PARTITION)"
	@$(part_env) $(call run_synth,$(SYNTH_SCRIPT),$(LOGS)/$(PARTITION).synth.log)

$(PART_DIR)/floorplan.stamp: $(PART_DIR)/synth.v $(PARTITION_SDC) flow/kit.mk flow/common.tcl \
  flow/scan_swap.tcl flow/bands.tcl flow/pdn_partition.tcl flow/partition/floorplan.tcl FORCE
	$(call stamp)
$(PART_DIR)/floorplan.odb: $(PART_DIR)/floorplan.stamp
	@echo "floorplan: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/partition/floorplan.tcl,$(LOGS)/$(PARTITION).floorplan.log)

$(PART_DIR)/place.stamp: $(PART_DIR)/floorplan.odb $(PARTITION_SDC) flow/common.tcl flow/place.tcl FORCE
	$(call stamp,$(PLACE_DENSITY))
$(PART_DIR)/place.odb: $(PART_DIR)/place.stamp
	@echo "placement: $(PARTITION)"
	@$(part_env) $(call run_pnr,flow/place.tcl,$(LOGS)/$(PARTITION).place.log)

# Each view is written in a session of its own, with one corner loaded.
$(PART_DIR)/views.stamp: $(PART_DIR)/place.odb $(PARTITION_SDC) flow/common.tcl flow/bands.tcl \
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
  flow/common.tcl flow/scan_swap.tcl flow/bands.tcl flow/pdn_top.tcl flow/top/floorplan.tcl FORCE
	$(call stamp)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	@echo "floorplan: $(TOP)"
	@$(top_env) $(call run_pnr,flow/top/floorplan.tcl,$(LOGS)/$(TOP).floorplan.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(call part_lib,ss) flow/common.tcl \
  flow/place.tcl FORCE
	$(call stamp,$(PLACE_DENSITY))
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	@echo "placement: $(TOP)"
	@$(top_env) $(call run_pnr,flow/place.tcl,$(LOGS)/$(TOP).place.log)

# CI
# The flow runs at full size as far as it reaches, then each level is held to its checks.
.PHONY: check-partition check-top
check-partition: $(PART_DIR)/place.odb
	@echo "checks: $(PARTITION) place"
	@($(part_env) STAGE=place $(call run_pnr,flow/check.tcl,$(LOGS)/$(PARTITION).check.log)) || true
	@cat $(PART_DIR)/place.checks
	@! grep -q ' FAIL ' $(PART_DIR)/place.checks
check-top: $(TOP_DIR)/place.odb
	@echo "checks: $(TOP) place"
	@($(top_env) STAGE=place $(call run_pnr,flow/check.tcl,$(LOGS)/$(TOP).check.log)) || true
	@cat $(TOP_DIR)/place.checks
	@! grep -q ' FAIL ' $(TOP_DIR)/place.checks

ci-flow: check-tools
	$(MAKE) place
	$(MAKE) -k check-partition check-top
