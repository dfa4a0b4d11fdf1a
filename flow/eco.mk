# Release 1.1: patches on a copy of the release 1.0.1 sources, and a metal-only change of the routed tile

ECO_RELEASE := release_1.1
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_RELEASE)/*.patch))
ECO_TREES := rtl tb model tests
ECO_TREE_FILES := $(shell find $(ECO_TREES) -type f -not -name '*.pyc' | sort)
ECO_SRC := $(BUILD)/eco/src
ECO_TILE := $(BUILD)/eco/ttd_tile
ECO_SOURCES := $(ECO_SRC)/sources.sha256

.PHONY: eco-sources eco eco-gds

eco-sources: $(ECO_SOURCES)
eco: $(ECO_TILE)/final.odb
eco-gds: $(ECO_TILE)/final.gds

# Copy the sources afresh and apply every patch in name order, failing on any hunk that does not apply,
# then write the test cases again from the patched model. Later stages follow the hashes of the copy's
# files, so they rerun only when a file of the copy changes.
$(ECO_SOURCES): $(call hash,$(ECO_PATCHES) $(ECO_TREE_FILES))
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -a $(ECO_TREES) $(ECO_SRC).new/
	@find $(ECO_SRC).new -name '__pycache__' -prune -exec rm -rf {} +
	@for patch in $(ECO_PATCHES); do \
	  echo "[eco] applying $$patch"; \
	  patch -p1 -d $(ECO_SRC).new --forward --batch --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@cd $(ECO_SRC).new && python3 model/gen_cases.py > gen_cases.log
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@cd $(ECO_SRC) && find $(ECO_TREES) -type f -not -name '*.pyc' | sort | xargs sha256sum > sources.sha256
	@echo "[eco] $(ECO_RELEASE) sources in $(ECO_SRC)"

# Synthesis of the patched RTL, the reference of the changed layout
$(ECO_SRC)/rtl.sha256: $(ECO_SOURCES)
	@cd $(ECO_SRC) && sha256sum rtl/*.sv | cmp -s - rtl.sha256 || sha256sum rtl/*.sv > rtl.sha256
$(ECO_TILE)/synth.v: $(call hash,$(ECO_SRC)/rtl.sha256 tools/synth.tcl flow/kit.tcl $(ttd_tile_SDC) $(TOOL_VERSIONS))
	@mkdir -p $(ECO_TILE)
	$(call run_stage,ttd_tile,eco_synth,TOP=ttd_tile RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv)" SDC=$(ttd_tile_SDC) OUT_DIR=$(ECO_TILE) \
	  BLACKBOX=ttd_channel FLOW_DIR=flow THREADS=$(THREADS) $(SYNTH_RUN))

# Connection changes on the spare cells, found in the routed release 1.0.1 tile
$(ECO_TILE)/edits.tcl: $(call hash,$(BUILD)/ttd_tile/final.odb flow/eco_release_1.1.py)
	@mkdir -p $(ECO_TILE)
	$(call run_stage,ttd_tile,eco_edits,python3 flow/eco_release_1.1.py $(BUILD)/ttd_tile/final.v $(BUILD)/ttd_tile/final.def \
	  --edits $@ --report $(ECO_TILE)/edits.txt)
	@cat $(ECO_TILE)/edits.txt

# The changed tile, rewired and routed again on the release 1.0.1 database
$(ECO_TILE)/final.odb: $(call hash,$(BUILD)/ttd_tile/final.odb $(ECO_TILE)/edits.tcl flow/eco_route.tcl $(ttd_tile_LATE_INPUTS))
	$(call run_stage,ttd_tile,eco_route,$(ttd_tile_LATE_ENV) ECO_DIR=$(ECO_TILE) ECO_EDITS=$(ECO_TILE)/edits.tcl \
	  $(PNR_RUN) flow/eco_route.tcl)
	@grep -E "^(before|after) the change|^(w|n|shift)_(slow|fast) |nets rerouted" $(LOGS)/ttd_tile_eco_route.log | cut -c1-160
$(ECO_TILE)/final.def $(ECO_TILE)/final.v $(ECO_TILE)/final.spef: $(ECO_TILE)/final.odb

$(ECO_TILE)/final.gds: $(call hash,$(ECO_TILE)/final.odb flow/merge_gds.py $(ttd_tile_GDS_LEFS) $(ttd_tile_GDS_CELLS))
	$(call run_stage,ttd_tile,eco_gds,$(KLAYOUT_PYTHON) flow/merge_gds.py $(ECO_TILE)/final.def $@ --map $(GDS_MAP) \
	  $(addprefix --lef ,$(ttd_tile_GDS_LEFS)) $(addprefix --cells ,$(ttd_tile_GDS_CELLS)))
	@tail -1 $(LOGS)/ttd_tile_eco_gds.log

# The release 1.1 testbench's packets run on the patched RTL, where it must pass, and on the release 1.0.1
# RTL, its bad input, where it must fail. The bench reads its cases from the copy, so it runs there.
ECO_MODELS = $(addprefix $(KIT_ROOT)/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
ECO_BENCH = --top ttd_tile_tb +test=packets +seed=1 tb/ttd_tb_pkg.sv tb/ttd_tile_tb.sv $(ECO_MODELS)
.PHONY: check-eco-bench
check-eco-bench: $(ECO_SOURCES)
	@mkdir -p $(BUILD)/eco/bench
	@cd $(ECO_SRC) && $(abspath $(SIM_RUN)) $(ECO_BENCH) $$(ls rtl/*.sv) > $(abspath $(BUILD))/eco/bench/release_1.1.log 2>&1; \
	  grep -q "BENCH PASS" $(abspath $(BUILD))/eco/bench/release_1.1.log || { tail -5 $(abspath $(BUILD))/eco/bench/release_1.1.log; \
	  echo "FAIL  the release 1.1 bench fails on the release 1.1 RTL"; exit 1; }
	@echo "pass  the release 1.1 bench passes on the release 1.1 RTL"
	@cd $(ECO_SRC) && $(abspath $(SIM_RUN)) $(ECO_BENCH) $(addprefix $(CURDIR)/,$(RTL)) > $(abspath $(BUILD))/eco/bench/release_1.0.1.log 2>&1; \
	  grep -q "BENCH FAIL" $(abspath $(BUILD))/eco/bench/release_1.0.1.log || { tail -5 $(abspath $(BUILD))/eco/bench/release_1.0.1.log; \
	  echo "FAIL  the release 1.1 bench does not fail on the release 1.0.1 RTL"; exit 1; }
	@grep -m1 "BENCH FAIL" $(abspath $(BUILD))/eco/bench/release_1.0.1.log
	@echo "pass  the release 1.1 bench fails on the release 1.0.1 RTL, as it must"

# Parasitics of the changed tile at each extraction corner
$(ECO_TILE)/spef/ttd_tile_%.spef: $(call hash,$(ECO_TILE)/final.spef flow/corner_spef.py)
	$(call run_stage,ttd_tile,eco_spef_$*,python3 flow/corner_spef.py $(ECO_TILE)/final.spef $* $@)

# Flat timing, clocks and capture of the changed tile, with the channel's release 1.0.1 layout
ECO_VIEWS = --tile-netlist $(ECO_TILE)/final.v --tile-spef '$(ECO_TILE)/spef/ttd_tile_{corner}.spef'
.PHONY: check-eco-timing
check-eco-timing: $(foreach corner,slow fast,$(ECO_TILE)/spef/ttd_tile_$(corner).spef)
	@status=0; \
	$(CHECK_RUN) scripts/check_flat_timing.py $(ECO_VIEWS) --work $(CHECKS_DIR)/eco_flat_timing || status=1; \
	$(CHECK_RUN) scripts/check_clocks.py $(ECO_VIEWS) --work $(CHECKS_DIR)/eco_clocks || status=1; \
	$(CHECK_RUN) scripts/check_capture_timing.py $(ECO_VIEWS) --work $(CHECKS_DIR)/eco_capture_timing || status=1; \
	exit $$status

# Unit tests of the top and of the model in the patched copy
.PHONY: check-eco-units
check-eco-units: $(ECO_SOURCES)
	@mkdir -p $(BUILD)/eco/units
	@cd $(ECO_SRC) && python3 -m unittest discover -s tests/unit -p 'test_model.py' > $(abspath $(BUILD))/eco/units/model.log 2>&1; \
	  tail -1 $(abspath $(BUILD))/eco/units/model.log | grep -q '^OK' || { tail -20 $(abspath $(BUILD))/eco/units/model.log; \
	  echo "FAIL  the model's unit tests fail in the release 1.1 copy"; exit 1; }
	@echo "pass  the model's unit tests pass in the release 1.1 copy"
	@BUILD_DIR=$(abspath $(BUILD))/eco/units/top bash $(ECO_SRC)/tests/unit/run_top.sh > $(abspath $(BUILD))/eco/units/top.log 2>&1; \
	  grep -q ' 0 failed' $(abspath $(BUILD))/eco/units/top.log || { tail -20 $(abspath $(BUILD))/eco/units/top.log; \
	  echo "FAIL  the top's unit tests fail in the release 1.1 copy"; exit 1; }
	@tail -1 $(abspath $(BUILD))/eco/units/top.log
	@echo "pass  the top's unit tests pass in the release 1.1 copy"

# Worst slack into the parser's request registers on the base and on the changed layout
.PHONY: eco-report
eco-report: $(ECO_TILE)/final.odb
	$(call run_stage,ttd_tile,eco_report_before,$(ttd_tile_LATE_ENV) ECO_DIR=$(ECO_TILE) ECO_LAYOUT=before $(PNR_RUN) flow/eco_report.tcl)
	$(call run_stage,ttd_tile,eco_report_after,$(ttd_tile_LATE_ENV) ECO_DIR=$(ECO_TILE) ECO_LAYOUT=after $(PNR_RUN) flow/eco_report.tcl)
	@cat $(ECO_TILE)/reports/parser_paths_before.txt $(ECO_TILE)/reports/parser_paths_after.txt

# Hand-off views of the changed tile, beside the channel's views of release 1.0.1, which do not change
ECO_HANDOFF := $(HANDOFF)/release_1.1/ttd_tile
$(ECO_TILE)/abstracts/%: $(BUILD)/ttd_tile/abstracts/%
	@mkdir -p $(dir $@)
	@cmp -s $< $@ || cp $< $@
ECO_ABSTRACTS = $(addprefix $(ECO_TILE)/abstracts/,ttd_channel.lef $(foreach corner,$(VIEW_CORNERS),ttd_channel_$(corner).lib))

$(ECO_TILE)/views/ttd_tile.lef: $(call hash,$(ECO_TILE)/final.odb flow/abstract.tcl) $(ECO_ABSTRACTS)
	$(call run_stage,ttd_tile,eco_abstract,LEVEL=ttd_tile BUILD_DIR=$(ECO_TILE) FLOW_SDC=$(ttd_tile_SDC) $(PNR_RUN) flow/abstract.tcl)

define eco_view_rule
$(ECO_TILE)/views/ttd_tile_$(1)_$(2).lib: $$(call hash,$(ECO_TILE)/final.odb $(ECO_TILE)/spef/ttd_tile_$(2).spef flow/views.tcl) $(ECO_ABSTRACTS)
	$$(call run_stage,ttd_tile,eco_view_$(1)_$(2),LEVEL=ttd_tile BUILD_DIR=$(ECO_TILE) FLOW_SDC=$(ttd_tile_SDC) MODES=$(1) CORNERS=$(2) \
	  PNR_HOOKS=$(PNR_HOOKS) $$(PNR_RUN) flow/views.tcl)

endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view_rule,$(mode),$(corner)))))

$(ECO_HANDOFF)/ttd_tile.gds: $(ECO_TILE)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@
$(ECO_HANDOFF)/ttd_tile.v: $(ECO_TILE)/final.odb
	@mkdir -p $(dir $@)
	cp $(ECO_TILE)/final.v $@
$(ECO_HANDOFF)/ttd_tile_%.spef: $(ECO_TILE)/spef/ttd_tile_%.spef
	@mkdir -p $(dir $@)
	cp $< $@
$(ECO_HANDOFF)/ttd_tile_%.sdc: $(ECO_TILE)/final.odb flow/handoff_sdc.py
	@mkdir -p $(dir $@)
	python3 flow/handoff_sdc.py $(ECO_TILE)/final_$*.sdc ttd_tile $* $@
$(ECO_HANDOFF)/ttd_tile_spares.csv: $(call hash,$(ECO_TILE)/final.odb flow/spare_map.py)
	@mkdir -p $(dir $@)
	python3 flow/spare_map.py $(ECO_TILE)/final.def --regions $(BUILD)/ttd_tile/6_place.def --level ttd_tile --output $@ \
	  $(addprefix --lef ,$(ttd_tile_GDS_LEFS))
$(ECO_HANDOFF)/%: $(ECO_TILE)/views/%
	@mkdir -p $(dir $@)
	cp $< $@
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF)/,ttd_tile.gds ttd_tile.lef ttd_tile.v ttd_tile_spares.csv \
  $(foreach corner,$(VIEW_CORNERS),ttd_tile_$(corner).spef) $(foreach mode,$(MODES),ttd_tile_$(mode).sdc) \
  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),ttd_tile_$(mode)_$(corner).lib)))

# The channel's views of release 1.0.1 complete the set
$(HANDOFF)/release_1.1/ttd_channel/%: $(HANDOFF)/ttd_channel/%
	@mkdir -p $(dir $@)
	cp $< $@
ECO_HANDOFF_FILES += $(subst $(HANDOFF)/ttd_channel/,$(HANDOFF)/release_1.1/ttd_channel/,$(ttd_channel_HANDOFF))

.PHONY: handoff-1.1 check-eco-handoff
handoff-1.1: $(ECO_HANDOFF_FILES)
	@ls $(ECO_HANDOFF)

# Read the views of release 1.1 back and compare them with the sign-off of the changed tile
check-eco-handoff:
	$(CHECK_RUN) scripts/check_handoff.py --handoff $(HANDOFF)/release_1.1 --work $(CHECKS_DIR)/eco_handoff --jobs $(LATENCY_JOBS)
