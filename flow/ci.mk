# Continuous integration

CI_OUT ?= build/ci
CI_CORES ?= 8
CI_CHANNEL_PLACED ?= build/ttd_channel/5_scan_stitch.def
CI_TILE_NETLIST ?= build/ttd_tile/synth.v

# The tile netlist is judged before the channel has timing views
CI_NO_CHANNEL_VIEWS := -D channel_slow= -D channel_typical= -D channel_fast=

CI_STEPS := ci-signoff-tile check-row-bench ci-signoff-channel ci-channel ci-tile-synth ci-early-channel ci-early-tile

.PHONY: ci ci-signoff-tile ci-signoff-channel ci-tile-synth ci-early-channel ci-early-tile

# Run every step, then count
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: start $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "ci: passed $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: FAILED $$step"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design, testbench, coverage and mutants
ci-signoff-tile:
	signoff run signoff/ttd_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/ttd_tile

ci-signoff-channel:
	signoff run signoff/ttd_channel.toml --only lock,design -j $(CI_CORES) --out $(CI_OUT)/ttd_channel

# Tile netlist for its early run
ci-tile-synth:
	$(MAKE) --no-print-directory $(CI_TILE_NETLIST)

# Constraints of both levels
ci-early-channel:
	signoff run signoff/ttd_channel.toml --early $(CI_CHANNEL_PLACED) -j $(CI_CORES) --out $(CI_OUT)/ttd_channel.early

ci-early-tile:
	signoff run signoff/ttd_tile.toml --early $(CI_TILE_NETLIST) $(CI_NO_CHANNEL_VIEWS) -j $(CI_CORES) --out $(CI_OUT)/ttd_tile.early
