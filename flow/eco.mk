# Release 4.1: the row header as a functional change of the routed release 4.0.1 tile

ROW_PATCHES := $(sort $(wildcard eco/release_4.1/*.patch))
ROW_TILE := $(BUILD)/ttd_tile_row
ROW_SRC := $(ROW_TILE)/src
ROW_SOURCES := $(ROW_SRC)/sources.sha256
ROW_RTL = $(addprefix $(ROW_SRC)/,$(RTL))

.PHONY: row-sources row-synth

row-sources: $(ROW_SOURCES)
row-synth: $(ROW_TILE)/synth.v

# Copy the RTL afresh and apply every patch in name order, failing on any hunk that does not apply.
# Later stages follow the hash of the copy's files, so they rerun only when a file of the copy changes.
$(ROW_SOURCES): $(call hash,$(ROW_PATCHES) $(RTL))
	@rm -rf $(ROW_SRC).new
	@mkdir -p $(ROW_SRC).new
	@cp -a rtl $(ROW_SRC).new/
	@for patch in $(ROW_PATCHES); do \
	  echo "[ttd_tile_row] applying $$patch"; \
	  patch -p1 -d $(ROW_SRC).new --forward --batch --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@cd $(ROW_SRC).new && sha256sum rtl/*.sv > sources.sha256
	@rm -rf $(ROW_SRC) && mv $(ROW_SRC).new $(ROW_SRC)
	@echo "[ttd_tile_row] patched RTL in $(ROW_SRC)/rtl"

# Synthesis of the patched RTL as the flow synthesizes the tile, the reference of the equivalence check
$(ROW_TILE)/synth.v: $(call hash,$(ROW_SOURCES) tools/synth.tcl flow/kit.tcl $(ttd_tile_SDC) $(ttd_tile_SDC_COMMON) $(TOOL_VERSIONS))
	$(call run_stage,ttd_tile_row,synth,TOP=ttd_tile RTL_FILES="$(ROW_RTL)" SDC=$(ttd_tile_SDC) OUT_DIR=$(ROW_TILE) \
	  BLACKBOX=ttd_channel FLOW_DIR=flow THREADS=$(THREADS) $(SYNTH_RUN))
	@grep -E "cells|registers" $(ROW_TILE)/synth_results.txt | head -3

# Edits of the routed release 4.0.1 tile, found by function in its netlist
ROW_LIBERTY := $(KIT_ROOT)/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$(ROW_TILE)/edits.tcl: $(call hash,$(BUILD)/ttd_tile/final.odb flow/eco_row_header.py)
	@mkdir -p $(ROW_TILE)
	$(call run_stage,ttd_tile_row,edits,python3 flow/eco_row_header.py $(BUILD)/ttd_tile/final.v $(BUILD)/ttd_tile/final.def \
	  --liberty $(ROW_LIBERTY) --lef $(word 2,$(GDS_LEFS)) --edits $@ --report $(ROW_TILE)/edits.txt)
	@cat $(ROW_TILE)/edits.txt

# The changed tile, placed and routed on the release 4.0.1 database
$(ROW_TILE)/final.odb: $(call hash,$(BUILD)/ttd_tile/final.odb $(ROW_TILE)/edits.tcl flow/eco_route.tcl $(ttd_tile_LATE_INPUTS) \
    $(wildcard $(ECO_HOOKS)/*.tcl))
	$(call run_stage,ttd_tile_row,route,$(ttd_tile_LATE_ENV) PNR_HOOKS=$(ECO_HOOKS) ECO_DIR=$(ROW_TILE) ECO_EDITS=$(ROW_TILE)/edits.tcl \
	  $(PNR_RUN) flow/eco_route.tcl)
	@grep -E "^(before|after) the change|^(parser )?(w|n|shift)_(slow|fast) |^eco: " $(LOGS)/ttd_tile_row_route.log | cut -c1-200
$(ROW_TILE)/final.def $(ROW_TILE)/final.v $(ROW_TILE)/final.spef: $(ROW_TILE)/final.odb

$(ROW_TILE)/final.gds: $(call hash,$(ROW_TILE)/final.odb flow/merge_gds.py $(ttd_tile_GDS_LEFS) $(ttd_tile_GDS_CELLS))
	$(call run_stage,ttd_tile_row,gds,$(KLAYOUT_PYTHON) flow/merge_gds.py $(ROW_TILE)/final.def $@ --map $(GDS_MAP) \
	  $(addprefix --lef ,$(ttd_tile_GDS_LEFS)) $(addprefix --cells ,$(ttd_tile_GDS_CELLS)))
	@tail -1 $(LOGS)/ttd_tile_row_gds.log

# Parasitics of the changed tile at each extraction corner
$(ROW_TILE)/spef/ttd_tile_%.spef: $(call hash,$(ROW_TILE)/final.spef flow/corner_spef.py)
	$(call run_stage,ttd_tile_row,spef_$*,python3 flow/corner_spef.py $(ROW_TILE)/final.spef $* $@)

# Views of the changed tile, timed with the channel's views of release 4.0.1, which do not change
$(ROW_TILE)/abstracts/%: $(BUILD)/ttd_tile/abstracts/%
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@
ROW_ABSTRACTS = $(addprefix $(ROW_TILE)/abstracts/,ttd_channel.lef $(foreach corner,$(VIEW_CORNERS),ttd_channel_$(corner).lib))
ROW_ENV = LEVEL=ttd_tile BUILD_DIR=$(ROW_TILE) FLOW_SDC=$(ttd_tile_SDC)

$(ROW_TILE)/views/ttd_tile.lef: $(call hash,$(ROW_TILE)/final.odb flow/abstract.tcl $(ttd_tile_INPUTS)) $(ROW_ABSTRACTS)
	$(call run_stage,ttd_tile_row,abstract,$(ROW_ENV) $(PNR_RUN) flow/abstract.tcl)

define row_view_rule
$(ROW_TILE)/views/ttd_tile_$(1)_$(2).lib: $$(call hash,$(ROW_TILE)/final.odb $(ROW_TILE)/spef/ttd_tile_$(2).spef flow/views.tcl \
    $(ttd_tile_LATE_INPUTS)) $(ROW_ABSTRACTS)
	$$(call run_stage,ttd_tile_row,view_$(1)_$(2),$(ROW_ENV) MODES=$(1) CORNERS=$(2) PNR_HOOKS=$(PNR_HOOKS) $$(PNR_RUN) flow/views.tcl)

endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call row_view_rule,$(mode),$(corner)))))

# Constraints of the changed tile at each grade, written on its routed slow corner
define row_sdc_rule
$(foreach mode,$(MODES),$(ROW_TILE)/final_$(1)_$(mode).sdc) &: $$(call hash,$(ROW_TILE)/final.odb $(ROW_TILE)/spef/ttd_tile_slow.spef \
    flow/grade_sdc.tcl $(ttd_tile_LATE_INPUTS)) $(ROW_ABSTRACTS)
	$$(call run_stage,ttd_tile_row,sdc_$(1),env $(GRADE_$(1)) GRADE=$(1) $(ROW_ENV) MODES="$(MODES)" CORNERS=slow \
	  PNR_HOOKS=$(PNR_HOOKS) $$(PNR_RUN) flow/grade_sdc.tcl)

endef
$(foreach grade,$(GRADES),$(eval $(call row_sdc_rule,$(grade))))

# Hand-off of release 4.1: the changed tile and the channel of release 4.0.1
ROW_HANDOFF := $(HANDOFF)/release_4.1
$(ROW_HANDOFF)/ttd_tile/ttd_tile.gds: $(ROW_TILE)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(ROW_HANDOFF)/ttd_tile/ttd_tile.v: $(ROW_TILE)/final.odb
	@mkdir -p $(dir $@)
	cp $(ROW_TILE)/final.v $@
$(ROW_HANDOFF)/ttd_tile/ttd_tile_%.spef: $(ROW_TILE)/spef/ttd_tile_%.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(ROW_HANDOFF)/ttd_tile/ttd_tile_spares.csv: $(call hash,$(ROW_TILE)/final.odb flow/spare_map.py)
	@mkdir -p $(dir $@)
	python3 flow/spare_map.py $(ROW_TILE)/final.def --regions $(BUILD)/ttd_tile/6_place.def --level ttd_tile --output $@ \
	  $(addprefix --lef ,$(ttd_tile_GDS_LEFS))
$(ROW_HANDOFF)/ttd_tile/ttd_tile_%.sdc: $(ROW_TILE)/final_133_%.sdc flow/handoff_sdc.py
	@mkdir -p $(dir $@)
	python3 flow/handoff_sdc.py $< ttd_tile $* $@
$(ROW_HANDOFF)/ttd_tile/ttd_tile_150_%.sdc: $(ROW_TILE)/final_150_%.sdc flow/handoff_sdc.py
	@mkdir -p $(dir $@)
	python3 flow/handoff_sdc.py $< ttd_tile $* $@
$(ROW_HANDOFF)/ttd_tile/%: $(ROW_TILE)/views/%
	@mkdir -p $(dir $@)
	cp $< $@
$(ROW_HANDOFF)/ttd_channel/%: $(HANDOFF)/ttd_channel/%
	@mkdir -p $(dir $@)
	cp $< $@
ROW_HANDOFF_FILES := $(subst $(HANDOFF)/ttd_tile/,$(ROW_HANDOFF)/ttd_tile/,$(ttd_tile_HANDOFF)) \
  $(subst $(HANDOFF)/ttd_channel/,$(ROW_HANDOFF)/ttd_channel/,$(ttd_channel_HANDOFF))

# Folder of release 4.1 for the own checks, laid out as the flow's: the changed tile with the stages of
# release 4.0.1 that it was made from, the channel, the hand-off and the sign-off reports of both
ROW_TREE := $(BUILD)/release_4.1
ROW_BASE_FILES := $(addprefix $(BUILD)/ttd_tile/,scan_chains.txt synth_results.txt floorplan_size.txt \
  $(foreach stage,1_floorplan 2_scan_swap 3_power_grid 4_global_place 5_scan_stitch 6_place 7_clock_tree 8_global_route 9_route,\
  $(stage).def $(stage).odb $(stage).v) 5_scan_stitch_unscanned.v 9_route.spef)
$(ROW_TREE)/links.txt: $(ROW_BASE_FILES) $(ROW_TILE)/final.odb
	@mkdir -p $(ROW_TREE)/signoff
	@for file in $(notdir $(ROW_BASE_FILES)); do ln -sfn ../ttd_tile/$$file $(ROW_TILE)/$$file; done
	@ln -sfn ../ttd_channel $(ROW_TREE)/ttd_channel
	@ln -sfn ../ttd_tile_row $(ROW_TREE)/ttd_tile
	@ln -sfn ../handoff/release_4.1 $(ROW_TREE)/handoff
	@for name in ttd_channel ttd_channel_150; do ln -sfn ../../signoff/$$name $(ROW_TREE)/signoff/$$name; done
	@ln -sfn ../../signoff/ttd_tile_row $(ROW_TREE)/signoff/ttd_tile
	@ln -sfn ../../signoff/ttd_tile_row_150 $(ROW_TREE)/signoff/ttd_tile_150
	@find $(ROW_TREE) $(ROW_TILE) -maxdepth 2 -type l -printf '%p -> %l\n' | sort > $@
	@echo "[ttd_tile_row] release 4.1 folder in $(ROW_TREE)"

.PHONY: row row-views handoff-4.1 checks-4.1
row: $(ROW_TILE)/final.gds $(ROW_TREE)/links.txt
row-views handoff-4.1: $(ROW_HANDOFF_FILES)
	@ls $(ROW_HANDOFF)/*

# Every own check on release 4.1 at the grade of CHECK_GRADE, with the row header benches
checks-4.1: $(ROW_TREE)/links.txt $(ROW_SOURCES)
	@$(MAKE) --no-print-directory checks CHECK_BUILD=$(ROW_TREE) CHECK_RTL=$(ROW_SRC)/rtl \
	  CHECK_EXTRA="check-row-bench check-row-series-netlist"

# Drawing of the change: the added cells and the wires of the nets routed again
$(PICTURE_DIR)/ttd_tile_row_change.png: $(call hash,$(ROW_TILE)/final.odb flow/draw_eco.py)
	@mkdir -p $(PICTURE_DIR)
	$(call run_stage,ttd_tile_row,picture_change,$(KLAYOUT_PYTHON) flow/draw_eco.py $(ROW_TILE)/final.def --lef $(word 2,$(GDS_LEFS)) \
	  --cells u_packet_parser.eco_row_kind u_packet_parser.eco_hop_or_row --nets $(ROW_TILE)/rerouted_nets.txt --output $@)
