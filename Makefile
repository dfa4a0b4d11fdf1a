# Qarshi-TTD implementation flow

BUILD := build
include tools/tools.mk

STAMPS := $(BUILD)/flow/stamps
LOGS := $(BUILD)/flow/logs
MODES := w n shift
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/kit.tcl
PICTURE_DIR := doc/images

SDC_DIR := constraints
ttd_channel_SDC ?= $(SDC_DIR)/ttd_channel_w.sdc
ttd_tile_SDC ?= $(SDC_DIR)/ttd_tile_w.sdc
ttd_channel_BLACKBOX :=
ttd_tile_BLACKBOX := ttd_channel
ttd_channel_VIEWS :=
ttd_tile_VIEWS := $(BUILD)/ttd_tile/abstracts/ttd_channel.lef $(BUILD)/ttd_tile/abstracts/ttd_channel_slow.lib

.PHONY: all synth place reports pictures ci-channel check-floorplan clean-flow FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place reports pictures check-floorplan

# Stamp of a file's content, rewritten only when the content changes, so that a
# stage reruns for a changed input and not for a new date
$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(dir $@)
	@sha256sum $< | cmp -s - $@ || sha256sum $< > $@

hash = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

# Run one stage of a level, with its log kept and its tail shown on failure
define run_stage
	@mkdir -p $(LOGS)
	@echo "[$(1)] $(2)"
	@$(3) > $(LOGS)/$(1)_$(2).log 2>&1 || { tail -40 $(LOGS)/$(1)_$(2).log; echo "[$(1)] $(2) failed, log in $(LOGS)/$(1)_$(2).log"; exit 1; }
endef

# Stages of one level
define level_rules
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$$($(1)_SDC)
$(1)_SDC_COMMON = $$(wildcard $(SDC_DIR)/$(1)_common.sdc)
$(1)_INPUTS = $$(FLOW_COMMON) flow/$(1).tcl $$($(1)_SDC) $$($(1)_SDC_COMMON) $$($(1)_VIEWS) $$(TOOL_VERSIONS)

$(BUILD)/$(1)/synth.v: $$(call hash,$$(RTL) tools/synth.tcl flow/kit.tcl $$($(1)_SDC) $$($(1)_SDC_COMMON) $$(TOOL_VERSIONS))
	@mkdir -p $(BUILD)/$(1)
	$$(call run_stage,$(1),synth,TOP=$(1) RTL_FILES="$$(RTL)" SDC=$$($(1)_SDC) OUT_DIR=$(BUILD)/$(1) \
	  BLACKBOX=$$($(1)_BLACKBOX) FLOW_DIR=flow THREADS=$$(THREADS) $$(SYNTH_RUN))
	@grep -E "cells|registers" $(BUILD)/$(1)/synth_results.txt | head -3

$(BUILD)/$(1)/floorplan_size.tcl: $$(call hash,$(BUILD)/$(1)/synth.v $(BUILD)/ttd_tile/synth.v flow/floorplan_size.py \
    flow/settings.py flow/kit.tcl flow/ttd_channel.tcl flow/ttd_tile.tcl $$($(1)_VIEWS))
	$$(call run_stage,$(1),size,python3 flow/floorplan_size.py $(1) $(BUILD)/$(1)/synth.v $$@ \
	  --tile-netlist $(BUILD)/ttd_tile/synth.v --channel-lef $(BUILD)/ttd_tile/abstracts/ttd_channel.lef)
	@cat $(BUILD)/$(1)/floorplan_size.txt

$(BUILD)/$(1)/1_floorplan.odb: $$(call hash,$(BUILD)/$(1)/synth.v $(BUILD)/$(1)/floorplan_size.tcl \
    flow/floorplan.tcl flow/floorplan_$(1).tcl flow/capture_registers.tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),1_floorplan,$$($(1)_ENV) $$(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/$(1)/2_scan_swap.odb: $$(call hash,$(BUILD)/$(1)/1_floorplan.odb flow/scan_swap.tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),2_scan_swap,$$($(1)_ENV) $$(PNR_RUN) flow/scan_swap.tcl)

$(BUILD)/$(1)/3_power_grid.odb: $$(call hash,$(BUILD)/$(1)/2_scan_swap.odb flow/power_grid.tcl flow/pdn_$(1).tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),3_power_grid,$$($(1)_ENV) $$(PNR_RUN) flow/power_grid.tcl)

$(BUILD)/$(1)/4_global_place.odb: $$(call hash,$(BUILD)/$(1)/3_power_grid.odb flow/global_place.tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),4_global_place,$$($(1)_ENV) $$(PNR_RUN) flow/global_place.tcl)

$(BUILD)/$(1)/5_scan_stitch.odb: $$(call hash,$(BUILD)/$(1)/4_global_place.odb flow/scan_stitch.tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),5_scan_stitch,$$($(1)_ENV) $$(PNR_RUN) flow/scan_stitch.tcl)

$(BUILD)/$(1)/6_place.odb: $$(call hash,$(BUILD)/$(1)/5_scan_stitch.odb flow/detail_place.tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),6_place,$$($(1)_ENV) $$(PNR_RUN) flow/detail_place.tcl)

$(BUILD)/$(1)/reports/timing_%.txt: $$(call hash,$(BUILD)/$(1)/6_place.odb flow/report_timing.tcl $$(FLOW_COMMON) $$($(1)_SDC_COMMON) $$(TOOL_VERSIONS)) \
    $$(call hash,$(SDC_DIR)/$(1)_%.sdc)
	$$(call run_stage,$(1),timing_$$*,LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$(SDC_DIR)/$(1)_$$*.sdc MODE=$$* \
	  $$(PNR_RUN) flow/report_timing.tcl)
	@sed -n 1,8p $$@ | grep -v "^Startpoint"

$(BUILD)/$(1)/reports/checks_%.txt: $$(call hash,$(BUILD)/$(1)/5_scan_stitch.odb flow/check_placed.tcl $$(FLOW_COMMON) $$($(1)_SDC_COMMON) $$(TOOL_VERSIONS)) \
    $$(call hash,$(SDC_DIR)/$(1)_%.sdc)
	$$(call run_stage,$(1),checks_$$*,LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$(SDC_DIR)/$(1)_$$*.sdc MODE=$$* \
	  $$(PNR_RUN) flow/check_placed.tcl)

$(PICTURE_DIR)/$(1)_placed.png: $$(call hash,$(BUILD)/$(1)/6_place.odb flow/picture.tcl)
	@mkdir -p $(PICTURE_DIR)
	$$(call run_stage,$(1),picture,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/6_place.def \
	  PICTURE_WIDTH=1000 PICTURE_FILE=$$@ openroad -threads $$(THREADS) -no_splash -exit flow/picture.tcl)
	@test -s $$@ || { echo "[$(1)] no picture was written"; exit 1; }
endef

$(foreach level,ttd_channel ttd_tile,$(eval $(call level_rules,$(level))))

# Placed abstract and slow timing view of the channel for the tile
$(BUILD)/ttd_channel/abstract/ttd_channel.lef: $(call hash,$(BUILD)/ttd_channel/6_place.odb flow/abstract.tcl $(ttd_channel_INPUTS))
	$(call run_stage,ttd_channel,abstract,$(ttd_channel_ENV) $(PNR_RUN) flow/abstract.tcl)
$(BUILD)/ttd_channel/abstract/ttd_channel_slow.lib: $(BUILD)/ttd_channel/abstract/ttd_channel.lef
$(BUILD)/ttd_tile/abstracts/%: $(BUILD)/ttd_channel/abstract/%
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

synth: $(BUILD)/ttd_channel/synth.v $(BUILD)/ttd_tile/synth.v
place: $(BUILD)/ttd_channel/6_place.odb $(BUILD)/ttd_tile/6_place.odb
reports: $(foreach level,ttd_channel ttd_tile,$(foreach mode,$(MODES),$(BUILD)/$(level)/reports/timing_$(mode).txt))
pictures: $(PICTURE_DIR)/ttd_channel_placed.png $(PICTURE_DIR)/ttd_tile_placed.png

check-floorplan: $(BUILD)/ttd_channel/6_place.odb $(BUILD)/ttd_tile/6_place.odb
	python3 scripts/check_floorplan.py ttd_channel $(BUILD)/ttd_channel/6_place.def
	python3 scripts/check_floorplan.py ttd_tile $(BUILD)/ttd_tile/6_place.def

# CI: the channel through global placement and scan stitching, its checks in
# every mode, then the stitched netlist against the RTL
ci-channel: $(foreach mode,$(MODES),$(BUILD)/ttd_channel/reports/checks_$(mode).txt)
	python3 scripts/check_floorplan.py ttd_channel $(BUILD)/ttd_channel/reports/5_scan_stitch_legal.def
	$(call run_stage,ttd_channel,equivalence,LEVEL=ttd_channel BUILD_DIR=$(BUILD)/ttd_channel RTL_FILES="$(RTL)" CLOCKS="pclk sclk" \
	  NETLIST=$(BUILD)/ttd_channel/5_scan_stitch_unscanned.v THREADS=$(THREADS) $(EQUIV_RUN))
	@tail -3 $(LOGS)/ttd_channel_equivalence.log

clean-flow:
	rm -rf $(BUILD)/ttd_channel $(BUILD)/ttd_tile $(STAMPS) $(LOGS)

FORCE:
include flow/ci.mk
