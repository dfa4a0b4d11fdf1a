# Qarshi-TTD implementation flow

.DEFAULT_GOAL := all
BUILD := build
include tools/tools.mk

STAMPS := $(BUILD)/flow/stamps
LOGS := $(BUILD)/flow/logs
MODES := w n shift
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/kit.tcl $(wildcard flow/layer_rc_*.tcl)
PICTURE_DIR := doc/images

SDC_DIR := constraints

# Clock periods of the two speed grades, in ns, which the constraints read from the environment.
# The layout is built and repaired at the 150 MHz grade and signed off at both.
GRADES := 133 150
GRADE_133 := PCLK_W_PERIOD=7.5 PCLK_N_PERIOD=11.25 SCLK_W_PERIOD=11.25 SCLK_N_PERIOD=16.875
GRADE_150 := PCLK_W_PERIOD=6.667 PCLK_N_PERIOD=10.0 SCLK_W_PERIOD=10.0 SCLK_N_PERIOD=15.0
FLOW_GRADE := 150
$(foreach setting,$(GRADE_$(FLOW_GRADE)),$(eval export $(setting)))
GRADE_FILE := $(BUILD)/flow/grade.txt
ttd_channel_SDC ?= $(SDC_DIR)/ttd_channel_w.sdc
ttd_tile_SDC ?= $(SDC_DIR)/ttd_tile_w.sdc
ttd_channel_BLACKBOX :=
ttd_tile_BLACKBOX := ttd_channel
ttd_channel_VIEWS :=
ttd_tile_VIEWS := $(BUILD)/ttd_tile/abstracts/ttd_channel.lef $(BUILD)/ttd_tile/abstracts/ttd_channel_slow.lib

# Stages after placement time every mode at the slow and fast corners, and the
# views are written for the functional modes at three corners
CORNERS := slow fast
VIEW_MODES := w n
VIEW_CORNERS := slow typ fast
ttd_channel_LATE_VIEWS :=
ttd_tile_LATE_VIEWS := $(BUILD)/ttd_tile/abstracts/ttd_channel_fast.lib $(BUILD)/ttd_tile/abstracts/ttd_channel_typ.lib

# Layouts of the cells for the GDS merge
KIT_ROOT := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2
KIT_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_MAP := $(KIT_PLATFORM)/sg13g2.map
GDS_LEFS := $(KIT_ROOT)/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_ROOT)/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_ROOT)/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
GDS_CELLS := $(KIT_ROOT)/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_ROOT)/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
ttd_channel_GDS_LEFS := $(GDS_LEFS)
ttd_channel_GDS_CELLS := $(GDS_CELLS)
ttd_tile_GDS_LEFS := $(GDS_LEFS) $(BUILD)/ttd_tile/abstracts/ttd_channel.lef
ttd_tile_GDS_CELLS := $(GDS_CELLS) $(BUILD)/ttd_channel/final.gds
HANDOFF := $(BUILD)/handoff

.PHONY: all synth place reports pictures ci-channel check-floorplan clean-flow FORCE
.PHONY: clock-tree route final gds views handoff signoff signoff-timing routed-pictures size-table area-table pins-table layer-rc
.SECONDARY:
.DELETE_ON_ERROR:

all: place reports pictures check-floorplan

# Stamp of a file's content, rewritten only when the content changes, so that a
# stage reruns for a changed input and not for a new date.
# The stamp's name and text use the file's path in the checkout, or build/ and its path
# in the build folder, so that another spelling of BUILD or of a path shares the stamp.
define write_stamp
	@mkdir -p $(dir $@)
	@line="$$(sha256sum < $< | cut -d' ' -f1)  $(1)"; echo "$$line" | cmp -s - $@ || echo "$$line" > $@
endef

$(STAMPS)/build/%.sha256: $(BUILD)/% FORCE
	$(call write_stamp,build/$*)

$(STAMPS)/%.sha256: % FORCE
	$(call write_stamp,$*)

stamp_name = $(patsubst $(CURDIR)/%,%,$(abspath $(patsubst $(BUILD)/%,build/%,$(1))))
hash = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(call stamp_name,$(1))))

# Periods of the flow's grade, rewritten only when they change, so that a new grade redoes every stage
$(GRADE_FILE): FORCE
	@mkdir -p $(dir $@)
	@echo "$(GRADE_$(FLOW_GRADE))" | cmp -s - $@ || echo "$(GRADE_$(FLOW_GRADE))" > $@

# Run one stage of a level, with its log kept and its tail shown on failure
define run_stage
	@mkdir -p $(LOGS)
	@echo "[$(1)] $(2)"
	@$(3) > $(LOGS)/$(1)_$(2).log 2>&1 || { tail -40 $(LOGS)/$(1)_$(2).log; echo "[$(1)] $(2) failed, log in $(LOGS)/$(1)_$(2).log"; exit 1; }
endef

# Stages of one level
define level_rules
$(1)_ENV = LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_SDC=$$($(1)_SDC)
$(1)_SDC_COMMON = $$(wildcard $(SDC_DIR)/$(1)_common.sdc) $(SDC_DIR)/ttd_grade.sdc $(GRADE_FILE)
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

$(BUILD)/$(1)/6_place.odb: $$(call hash,$(BUILD)/$(1)/5_scan_stitch.odb flow/detail_place.tcl flow/spare_cells.tcl $$($(1)_INPUTS))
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

$(1)_LATE_ENV = $$($(1)_ENV) MODES="$(MODES)" CORNERS="$(CORNERS)" PNR_HOOKS=$(PNR_HOOKS)
$(1)_LATE_INPUTS = $$($(1)_INPUTS) flow/scenes.tcl $$(foreach mode,$(MODES),$(SDC_DIR)/$(1)_$$(mode).sdc) \
  $$($(1)_LATE_VIEWS) $$(wildcard $(PNR_HOOKS)/*.tcl)

$(BUILD)/$(1)/7_clock_tree.odb: $$(call hash,$(BUILD)/$(1)/6_place.odb flow/clock_tree.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),7_clock_tree,$$($(1)_LATE_ENV) $$(PNR_RUN) flow/clock_tree.tcl)
	@grep -E "^(w|n|shift)_(slow|fast) " $(LOGS)/$(1)_7_clock_tree.log | tail -6

$(BUILD)/$(1)/8_global_route.odb: $$(call hash,$(BUILD)/$(1)/7_clock_tree.odb flow/global_route.tcl flow/block_antennas.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),8_global_route,$$($(1)_LATE_ENV) $$(PNR_RUN) flow/global_route.tcl)
	@grep -E "^(w|n|shift)_(slow|fast) |^Total " $(LOGS)/$(1)_8_global_route.log | tail -7

$(BUILD)/$(1)/9_route.odb: $$(call hash,$(BUILD)/$(1)/8_global_route.odb flow/detail_route.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),9_route,$$($(1)_LATE_ENV) $$(PNR_RUN) flow/detail_route.tcl)
	@grep -E "^(w|n|shift)_(slow|fast) " $(LOGS)/$(1)_9_route.log | tail -6

$(BUILD)/$(1)/final.odb: $$(call hash,$(BUILD)/$(1)/9_route.odb flow/final.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),final,$$($(1)_LATE_ENV) $$(PNR_RUN) flow/final.tcl)
	@cat $(BUILD)/$(1)/reports/final_timing.txt
$(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.def: $(BUILD)/$(1)/final.odb

$(foreach corner,$(VIEW_CORNERS),$(call spef_rule,$(1),$(corner)))

$(BUILD)/$(1)/reports/clocks_%.txt: $$(call hash,$(BUILD)/$(1)/final.odb flow/clock_report.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),clocks_$$*,$$($(1)_ENV) MODES="$(MODES)" CORNERS=$$* PNR_HOOKS=$(PNR_HOOKS) $$(PNR_RUN) flow/clock_report.tcl)

$(BUILD)/$(1)/final.gds: $$(call hash,$(BUILD)/$(1)/final.odb flow/merge_gds.py $$($(1)_GDS_LEFS) $$($(1)_GDS_CELLS))
	$$(call run_stage,$(1),gds,$(KLAYOUT_PYTHON) flow/merge_gds.py $(BUILD)/$(1)/final.def $$@ --map $(GDS_MAP) \
	  $$(addprefix --lef ,$$($(1)_GDS_LEFS)) $$(addprefix --cells ,$$($(1)_GDS_CELLS)))
	@tail -1 $(LOGS)/$(1)_gds.log

$(BUILD)/$(1)/views/$(1).lef: $$(call hash,$(BUILD)/$(1)/final.odb flow/abstract.tcl $$($(1)_INPUTS))
	$$(call run_stage,$(1),abstract,$$($(1)_ENV) $$(PNR_RUN) flow/abstract.tcl)

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_rule,$(1),$(mode),$(corner))))

$(PICTURE_DIR)/$(1)_routed.png: $$(call hash,$(BUILD)/$(1)/final.odb flow/picture_routed.tcl)
	@mkdir -p $(PICTURE_DIR)
	$$(call run_stage,$(1),picture_routed,QT_QPA_PLATFORM=offscreen BUILD_DIR=$(BUILD)/$(1) PICTURE_DEF=$(BUILD)/$(1)/final.def \
	  PICTURE_WIDTH=1000 PICTURE_FILE=$$@ openroad -threads $$(THREADS) -no_splash -exit flow/picture_routed.tcl)
	@test -s $$@ || { echo "[$(1)] no picture was written"; exit 1; }

$(HANDOFF)/$(1)/%: $(BUILD)/$(1)/views/%
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final.odb
	@mkdir -p $$(dir $$@)
	cp $(BUILD)/$(1)/final.v $$@
$(HANDOFF)/$(1)/$(1)_%.spef: $(BUILD)/$(1)/spef/$(1)_%.spef
	@mkdir -p $$(dir $$@)
	cp $$< $$@
$(HANDOFF)/$(1)/$(1)_spares.csv: $$(call hash,$(BUILD)/$(1)/final.odb flow/spare_map.py)
	@mkdir -p $$(dir $$@)
	python3 flow/spare_map.py $(BUILD)/$(1)/final.def --regions $(BUILD)/$(1)/6_place.def --level $(1) --output $$@ \
	  $$(addprefix --lef ,$$($(1)_GDS_LEFS))
$(foreach grade,$(GRADES),$(call grade_sdc_rule,$(1),$(grade)))
$(HANDOFF)/$(1)/$(1)_%.sdc: $(BUILD)/$(1)/final_133_%.sdc flow/handoff_sdc.py
	python3 flow/handoff_sdc.py $$< $(1) $$* $$@
$(HANDOFF)/$(1)/$(1)_150_%.sdc: $(BUILD)/$(1)/final_150_%.sdc flow/handoff_sdc.py
	python3 flow/handoff_sdc.py $$< $(1) $$* $$@
$(1)_HANDOFF := $$(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_spares.csv $$(foreach corner,$(VIEW_CORNERS),$(1)_$$(corner).spef) \
  $$(foreach mode,$(MODES),$(1)_$$(mode).sdc $(1)_150_$$(mode).sdc) \
  $$(foreach mode,$(VIEW_MODES),$$(foreach corner,$(VIEW_CORNERS),$(1)_$$(mode)_$$(corner).lib)))
endef

# Constraints of a routed level at one grade, every mode
define grade_sdc_rule
$(foreach mode,$(MODES),$(BUILD)/$(1)/final_$(2)_$(mode).sdc) &: $$(call hash,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/spef/$(1)_slow.spef \
    flow/grade_sdc.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),sdc_$(2),env $(GRADE_$(2)) GRADE=$(2) $$($(1)_LATE_ENV) CORNERS=slow $$(PNR_RUN) flow/grade_sdc.tcl)

endef

# Parasitics of a routed level at one extraction corner
define spef_rule
$(BUILD)/$(1)/spef/$(1)_$(2).spef: $$(call hash,$(BUILD)/$(1)/final.spef flow/corner_spef.py)
	$$(call run_stage,$(1),spef_$(2),python3 flow/corner_spef.py $(BUILD)/$(1)/final.spef $(2) $$@)

endef

# Timing view of a routed level in one mode at one corner
define view_rule
$(BUILD)/$(1)/views/$(1)_$(2)_$(3).lib: $$(call hash,$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/spef/$(1)_$(3).spef flow/views.tcl $$($(1)_LATE_INPUTS))
	$$(call run_stage,$(1),view_$(2)_$(3),$$($(1)_ENV) MODES=$(2) CORNERS=$(3) PNR_HOOKS=$(PNR_HOOKS) $$(PNR_RUN) flow/views.tcl)

endef

$(foreach level,ttd_channel ttd_tile,$(eval $(call level_rules,$(level))))

# Routed abstract and mode W timing views of the channel for the tile
$(BUILD)/ttd_tile/abstracts/ttd_channel.lef: $(BUILD)/ttd_channel/views/ttd_channel.lef
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@
$(BUILD)/ttd_tile/abstracts/ttd_channel_%.lib: $(BUILD)/ttd_channel/views/ttd_channel_w_%.lib
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@

synth: $(BUILD)/ttd_channel/synth.v $(BUILD)/ttd_tile/synth.v
place: $(BUILD)/ttd_channel/6_place.odb $(BUILD)/ttd_tile/6_place.odb
reports: $(foreach level,ttd_channel ttd_tile,$(foreach mode,$(MODES),$(BUILD)/$(level)/reports/timing_$(mode).txt))
pictures: $(PICTURE_DIR)/ttd_channel_placed.png $(PICTURE_DIR)/ttd_tile_placed.png $(PICTURE_DIR)/ttd_tile_floorplan.svg

# Floorplan of the placed tile, with the channel blocks and all ten SRAMs drawn over the cell density
$(PICTURE_DIR)/ttd_tile_floorplan.svg: $(call hash,$(BUILD)/ttd_tile/6_place.odb $(BUILD)/ttd_channel/6_place.odb \
    scripts/draw_floorplan.py $(BUILD)/ttd_tile/abstracts/ttd_channel.lef)
	@mkdir -p $(PICTURE_DIR)
	$(call run_stage,ttd_tile,floorplan_picture,python3 scripts/draw_floorplan.py $(BUILD)/ttd_tile/6_place.def \
	  $(BUILD)/ttd_channel/6_place.def --lef $(word 2,$(GDS_LEFS)) --lef $(word 3,$(GDS_LEFS)) \
	  --lef $(BUILD)/ttd_tile/abstracts/ttd_channel.lef --output $@)

clock-tree: $(BUILD)/ttd_channel/7_clock_tree.odb $(BUILD)/ttd_tile/7_clock_tree.odb
route: $(BUILD)/ttd_channel/9_route.odb $(BUILD)/ttd_tile/9_route.odb
final: $(foreach level,ttd_channel ttd_tile,$(BUILD)/$(level)/final.odb $(foreach corner,$(CORNERS),$(BUILD)/$(level)/reports/clocks_$(corner).txt))
gds: $(BUILD)/ttd_channel/final.gds $(BUILD)/ttd_tile/final.gds
views: $(ttd_channel_HANDOFF) $(ttd_tile_HANDOFF)
routed-pictures: $(PICTURE_DIR)/ttd_channel_routed.png $(PICTURE_DIR)/ttd_tile_routed.png

# Views for the chip integrator
handoff: $(ttd_channel_HANDOFF) $(ttd_tile_HANDOFF)
	@ls $(HANDOFF)/*

# Sign-off of each level at both grades, the specification's first, and the own checks at each grade.
# Within a grade the channel comes first, since the tile's check of levels reads its report, and the
# checks of a grade follow its sign-off, because some read its reports. The hand-off views are built
# first, because one of the own checks reads them back. A sign-off run takes most of the machine, so
# the runs go one after the other, and the checks of a grade run beside the sign-off of the next.
SIGNOFF_JOBS ?= 4
SIGNOFF_LEVELS := ttd_channel ttd_tile
signoff: $(BUILD)/ttd_channel/final.gds $(BUILD)/ttd_tile/final.gds $(BUILD)/ttd_tile/abstracts/ttd_channel_typ.lib \
    $(ttd_channel_HANDOFF) $(ttd_tile_HANDOFF)
	@mkdir -p $(LOGS)
	@status=0; checks=""; \
	for grade in $(GRADES); do \
	  suffix=$$(test $$grade = $(firstword $(GRADES)) || echo _$$grade); \
	  for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level$$suffix.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level$$suffix || status=1; \
	  done; \
	  log=$(LOGS)/checks_$$grade.log; \
	  echo "signoff: own checks at grade $$grade, log in $$log"; \
	  ( $(MAKE) --no-print-directory checks CHECK_GRADE=$$grade > $$log 2>&1; echo $$? > $$log.status ) & \
	  checks="$$checks $$log"; \
	done; \
	wait; \
	for log in $$checks; do \
	  tail -1 $$log; \
	  test "$$(cat $$log.status)" = 0 || { status=1; echo "signoff: FAILED $$log"; }; \
	done; \
	exit $$status

# Slack and electrical checks alone, for a new layout between whole runs
signoff-timing: $(BUILD)/ttd_channel/final.gds $(BUILD)/ttd_tile/final.gds $(BUILD)/ttd_tile/abstracts/ttd_channel_typ.lib
	@status=0; \
	signoff run signoff/ttd_channel.toml --only slack,electrical -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ttd_channel.timing || status=1; \
	signoff run signoff/ttd_tile.toml --only slack,electrical -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ttd_tile.timing || status=1; \
	exit $$status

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

# Cells of both synthesized levels by unit, for the specification
size-table: $(BUILD)/ttd_channel/synth.v $(BUILD)/ttd_tile/synth.v
	python3 scripts/size_by_unit.py $^ --output doc/size_by_unit.rst

# Layer values of each level fitted to its routed wires and their slow-corner extraction,
# for the estimates of the next layout
layer-rc: $(BUILD)/ttd_channel/final.def $(BUILD)/ttd_tile/final.def
	python3 scripts/layer_rc_fit.py $(BUILD)/ttd_channel/final.def $(BUILD)/signoff/ttd_channel_150/parasitics/slow_1p08V_125C.spef \
	  --level ttd_channel --output flow/layer_rc_ttd_channel.tcl
	python3 scripts/layer_rc_fit.py $(BUILD)/ttd_tile/final.def $(BUILD)/signoff/ttd_tile_150/parasitics/slow_1p08V_125C.spef \
	  --level ttd_tile --output flow/layer_rc_ttd_tile.tcl

# Area of both levels by unit and cell class, what the layout adds, and each region's utilization
area-table: $(BUILD)/ttd_channel/final.v $(BUILD)/ttd_tile/final.v
	python3 scripts/area_by_class.py $(BUILD) --output doc/area_by_class.rst

# Pins of the routed tile by side, for the integration notes
pins-table: $(HANDOFF)/ttd_tile/ttd_tile.lef
	python3 scripts/pins_by_side.py $< --output doc/tile_pins.rst

clean-flow:
	rm -rf $(BUILD)/ttd_channel $(BUILD)/ttd_tile $(STAMPS) $(LOGS)

FORCE:
include flow/ci.mk
include flow/checks.mk
include flow/reset_checks.mk
include flow/reset_bench.mk
include flow/coef_backlog.mk
include flow/row_bench.mk
