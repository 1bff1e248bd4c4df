# ============================================================================
# Makefile
# Cividale-ECE implementation flow
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -eo pipefail -c
MAKEFLAGS      += --no-builtin-rules
.DEFAULT_GOAL  := all

NUM_CORES      ?= 4
BUILD          := build
PARTITIONS     := ece_slice ece_xor

# DFFHQx4 has no scan twin. The platform sets this list itself, so it is
# handed to the flow on its command line.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

STAGE          := flow/scripts/run_stage.sh

# Scripts read by each stage, beside the block's own files
SYNTH_SCRIPTS     := flow/common/settings.mk flow/common/query.mk flow/scripts/synth.tcl \
                     flow/scripts/check_stage.tcl flow/scripts/run_stage.sh
FLOORPLAN_SCRIPTS := flow/common/settings.mk flow/common/pdn.tcl flow/common/post_floorplan.tcl \
                     flow/scripts/core_size.tcl flow/scripts/scan_insert.tcl \
                     flow/scripts/check_stage.tcl flow/scripts/run_stage.sh
PLACE_SCRIPTS     := flow/common/settings.mk flow/common/post_global_place_skip_io.tcl \
                     flow/common/post_detail_place.tcl flow/scripts/scan_insert.tcl \
                     flow/scripts/check_stage.tcl flow/scripts/report_place.tcl \
                     flow/scripts/save_layout.tcl flow/scripts/run_stage.sh

# Settings that enter every stage's hash besides the files it reads
export STAGE_SETTINGS = DONT_USE_CELLS=$(DONT_USE_CELLS) $(filter-out NUM_CORES=%,$(MAKEOVERRIDES))

# ----------------------------------------------------------------------------
# Flow invocation
# ----------------------------------------------------------------------------
# $(call orfs,BLOCK,STAGE): the flow's make with the block's configuration,
# writing into build/BLOCK/STAGE. Its steps run in order even under make -j.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=flow/$(1)/config.mk \
         WORK_HOME=$(BUILD)/$(1) \
         RESULTS_DIR=$(BUILD)/$(1)/$(2) \
         LOG_DIR=$(BUILD)/$(1)/$(2)/logs \
         REPORTS_DIR=$(BUILD)/$(1)/$(2)/reports \
         OBJECTS_DIR=$(BUILD)/$(1)/$(2)/objects \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS="$(DONT_USE_CELLS)"

# $(call setting,BLOCK,NAME): one value of the block's configuration
setting = $(shell $(MAKE) -s --no-print-directory -f flow/common/query.mk \
            CONFIG=flow/$(1)/config.mk print-$(2))

# $(call check,BLOCK,STAGE,DATABASE): the stage's checks, in the flow's
# environment, failing the stage on any finding
check = $(call orfs,$(1),$(2)) vars && \
        source $(BUILD)/$(1)/$(2)/objects/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
        CHECK_STAGE=$(2) CHECK_ODB=$(3) CHECK_SDC=$(call setting,$(1),SDC_FILE) \
        openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/check_stage.tcl \
          2>&1 | tee $(BUILD)/$(1)/$(2)/checks.log

# $(call check_names,BLOCK,MODE,DATABASE): the names in a test mode's SDC
check_names = source $(BUILD)/$(1)/place/objects/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
        CHECK_STAGE=names CHECK_ODB=$(3) CHECK_SDC=constraints/$(1)_$(2).sdc \
        openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/check_stage.tcl \
          2>&1 | tee $(BUILD)/$(1)/place/checks_$(2).log

# $(call report,BLOCK,STAGE,DATABASE): timing and cell summary, and a small
# layout picture
report = source $(BUILD)/$(1)/$(2)/objects/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
         REPORT_ODB=$(3) REPORT_SDC=$(call setting,$(1),SDC_FILE) \
         openroad -exit -no_splash -threads $(NUM_CORES) flow/scripts/report_place.tcl \
           > $(BUILD)/$(1)/$(2)/timing.rpt && \
         IMAGE_ODB=$(3) IMAGE_FILE=$(BUILD)/$(1)/$(2)/layout.png IMAGE_WIDTH=500 QT_QPA_PLATFORM=offscreen \
         openroad -exit -no_splash -gui flow/scripts/save_layout.tcl > $(BUILD)/$(1)/$(2)/layout.log 2>&1

# ----------------------------------------------------------------------------
# Partition stages
# ----------------------------------------------------------------------------
define partition_rules

$(1)_CONFIG := flow/$(1)/config.mk $(sort $(wildcard flow/$(1)/*.tcl))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-views

$(1)-synth:
	@$(STAGE) $(BUILD)/$(1)/synth \
	  '$(call orfs,$(1),synth) do-yosys do-1_synth && \
	   cp $(BUILD)/$(1)/synth/1_2_yosys.v $(BUILD)/$(1)/synth/synth.v && \
	   $(call check,$(1),synth,$(BUILD)/$(1)/synth/1_synth.odb)' \
	  $$(call setting,$(1),VERILOG_FILES) $$(call setting,$(1),SDC_FILE) \
	  flow/$(1)/config.mk $(SYNTH_SCRIPTS)

$(1)-floorplan: $(1)-synth
	@$(STAGE) $(BUILD)/$(1)/floorplan \
	  'cp $(BUILD)/$(1)/synth/1_synth.odb $(BUILD)/$(1)/synth/1_synth.sdc $(BUILD)/$(1)/floorplan/ && \
	   $(call orfs,$(1),floorplan) vars && \
	   source $(BUILD)/$(1)/floorplan/objects/vars.sh && export SCRIPTS_DIR=$(FLOW_HOME)/scripts && \
	   SIZE_ODB=$(BUILD)/$(1)/floorplan/1_synth.odb SIZE_OUTPUT=$(BUILD)/$(1)/floorplan/outline.sh \
	   openroad -exit -no_splash flow/scripts/core_size.tcl && \
	   source $(BUILD)/$(1)/floorplan/outline.sh && \
	   $(call orfs,$(1),floorplan) DIE_AREA="$$$$DIE_AREA" CORE_AREA="$$$$CORE_AREA" \
	     do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	     do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc && \
	   $(call check,$(1),floorplan,$(BUILD)/$(1)/floorplan/2_floorplan.odb)' \
	  $(BUILD)/$(1)/synth/1_2_yosys.v $(BUILD)/$(1)/synth/1_synth.sdc \
	  $$(call setting,$(1),SDC_FILE) $$($(1)_CONFIG) $(FLOORPLAN_SCRIPTS)

$(1)-place: $(1)-floorplan
	@$(STAGE) $(BUILD)/$(1)/place \
	  'cp $(BUILD)/$(1)/floorplan/2_floorplan.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc $(BUILD)/$(1)/place/ && \
	   $(call orfs,$(1),place) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	     do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	   $(call check,$(1),place,$(BUILD)/$(1)/place/3_place.odb) && \
	   $(call check_names,$(1),bist,$(BUILD)/$(1)/place/3_place.odb) && \
	   $(call check_names,$(1),scan_shift,$(BUILD)/$(1)/place/3_place.odb) && \
	   $(call report,$(1),place,$(BUILD)/$(1)/place/3_place.odb)' \
	  $(BUILD)/$(1)/floorplan/stamp constraints/$(1)_bist.sdc constraints/$(1)_scan_shift.sdc \
	  $$(call setting,$(1),SDC_FILE) $$($(1)_CONFIG) $(PLACE_SCRIPTS)

# Abstract LEF and one timing model a corner, each corner in a session of
# its own, so that neither model takes the other's clock-to-output times.
# Taken from the placement, they are estimates with an ideal clock.
$(1)-views: $(1)-place
	@$(STAGE) $(BUILD)/$(1)/views \
	  'cp $(BUILD)/$(1)/place/3_place.odb $(BUILD)/$(1)/place/3_place.sdc $(BUILD)/$(1)/views/ && \
	   $(call orfs,$(1),views) ABSTRACT_SOURCE=3_place CORNERS=slow do-generate_abstract && \
	   $(call orfs,$(1),views) ABSTRACT_SOURCE=3_place CORNERS=fast do-generate_abstract' \
	  $(BUILD)/$(1)/place/stamp flow/$(1)/config.mk flow/common/settings.mk flow/scripts/run_stage.sh

endef

$(foreach partition,$(PARTITIONS),$(eval $(call partition_rules,$(partition))))

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
.PHONY: all synth floorplan place views ci-place model

synth:     $(PARTITIONS:%=%-synth)
floorplan: $(PARTITIONS:%=%-floorplan)
place:     $(PARTITIONS:%=%-place)
views:     $(PARTITIONS:%=%-views)

# The flow through global placement of the main partition, with every
# stage's checks
ci-place: ece_slice-place

all: views

model:
	model/murphi/run.sh

-include flow/ece_top/top.mk
