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
