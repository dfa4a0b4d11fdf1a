# Checks of the project's own, beside the sign-off command

include tools/sim.mk

# Build folder and RTL of the release whose layouts the checks read, the flow's own unless given.
# A release made by a change of a routed level has a folder of its own with both levels, the hand-off
# and the sign-off reports, and a patched copy of the RTL (flow/eco.mk).
CHECK_BUILD ?= $(BUILD)
CHECK_RTL ?= rtl
CHECKS_DIR := $(CHECK_BUILD)/checks

# Speed grade of the checks, the flow's own unless given
# Every check runs with the grade's four periods in its environment, which the constraints read,
# and keeps its work under the grade's folder.
CHECK_GRADE ?= $(FLOW_GRADE)
ifeq ($(filter $(CHECK_GRADE),$(GRADES)),)
$(error CHECK_GRADE is $(CHECK_GRADE), and the grades are $(GRADES))
endif
CHECK_ENV = CHECK_GRADE=$(CHECK_GRADE) $(GRADE_$(CHECK_GRADE)) TTD_BUILD=$(CHECK_BUILD)
GRADE_CHECKS := $(CHECKS_DIR)/$(CHECK_GRADE)
CHECK_RUN = $(CHECK_ENV) $(CHECK_TOOLS) python3
CHECK_PYTHON = $(CHECK_ENV) python3
CHECK_TARGETS := check-floorplan-placed check-scan-channel check-scan-tile check-reset-rtl check-reset-netlist \
  check-latency check-clocks check-flat-timing check-capture-timing check-antenna check-fft-limits check-handoff \
  check-units check-held-write check-tag-queue prove-unreset check-row-bench check-row-series-netlist check-reset-order check-clear-timing \
  check-gate-enables check-reset-bench check-fifo-reversal check-coef-backlog check-output-margin $(CHECK_EXTRA)

.PHONY: checks check-bad-inputs power-figures capture-mask prove-unreset prove-fft-bank-reset prove-delayed-im $(CHECK_TARGETS)

# Run every check, then count, so that one failure does not hide the others
checks:
	@echo "checks: grade $(CHECK_GRADE), $(GRADE_$(CHECK_GRADE)), layouts in $(CHECK_BUILD), RTL in $(CHECK_RTL), work in $(GRADE_CHECKS)"
	@passed=0; failed=0; \
	for check in $(CHECK_TARGETS); do \
	  echo "checks: start $$check"; \
	  if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check; then \
	    passed=$$((passed + 1)); echo "checks: passed $$check"; \
	  else \
	    failed=$$((failed + 1)); echo "checks: FAILED $$check"; \
	  fi; \
	done; \
	echo "checks: grade $(CHECK_GRADE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Utilization, keep-outs, pins, chains and plain-channel widths of both placed levels, as built,
# without the flow's own prerequisites of check-floorplan
check-floorplan-placed:
	$(CHECK_PYTHON) scripts/check_floorplan.py ttd_channel $(CHECK_BUILD)/ttd_channel/6_place.def
	$(CHECK_PYTHON) scripts/check_floorplan.py ttd_tile $(CHECK_BUILD)/ttd_tile/6_place.def

# Scan shift through every chain of the latest stitched netlists
check-scan-channel:
	$(CHECK_RUN) scripts/check_scan.py ttd_channel

check-scan-tile:
	$(CHECK_RUN) scripts/check_scan.py ttd_tile

# Four-state reset of the tile RTL and of the latest tile netlist
check-reset-rtl:
	$(CHECK_RUN) scripts/check_reset.py rtl --rtl $(CHECK_RTL)

check-reset-netlist:
	$(CHECK_RUN) scripts/check_reset.py netlist

# Latency in both modes and the mode switch on the RTL, the synthesized and the latest netlists
LATENCY_JOBS ?= 4

# Output deadline margin of the RTL in every switch ordering and burst, which must leave 20 ns
check-output-margin:
	$(CHECK_ENV) RTL_DIR=$(CHECK_RTL) MARGIN_OUT=$(GRADE_CHECKS)/margin MARGIN_JOBS=$(LATENCY_JOBS) \
	  scripts/measure_output_margin.sh $(CHECK_GRADE)

check-latency:
	$(CHECK_RUN) scripts/check_latency.py --levels rtl,synth,final --rtl $(CHECK_RTL) --jobs $(LATENCY_JOBS)

# Skew, insertion delay and flat timing of the whole tile
check-clocks:
	$(CHECK_RUN) scripts/check_clocks.py

check-flat-timing:
	$(CHECK_RUN) scripts/check_flat_timing.py

# Scan capture of the flat tile, with tck on both roots, against the list of masked registers
check-capture-timing:
	$(CHECK_RUN) scripts/check_capture_timing.py

# Rewrite the list of masked registers from the reports of the last check-capture-timing
capture-mask:
	$(CHECK_PYTHON) scripts/capture_mask.py

# Antenna ratios of the tile's GDS, channels inside, with no diode counted that only a higher metal joins
check-antenna:
	$(CHECK_RUN) scripts/check_antenna.py $(CHECK_BUILD)/ttd_tile/final.gds --top ttd_tile --threads $(THREADS)

# Saturation branches of FFT stages 4 and 6 that no operand reaches, by equivalence of the two mutants
check-fft-limits:
	$(CHECK_RUN) scripts/check_fft_limits.py

# Hand-off views of both levels in a fresh timing session for each mode and corner, against the sign-off timing
check-handoff:
	$(CHECK_RUN) scripts/check_handoff.py --jobs $(LATENCY_JOBS)

# Processing resets across held coefficient writes at the grade's pclk_w period, on the RTL and
# on the RTL whose held_valid has lost its reset, which every run must fail
HELD_WRITE_SEEDS := +seed=1 +seed=2 +seed=3

check-held-write:
	$(CHECK_ENV) sh -c 'tests/bench/run_bench.sh ttd_held_write_tb $(abspath $(GRADE_CHECKS))/held_write/rtl $$PCLK_W_PERIOD \
	  --rtl $(CHECK_RTL) $(HELD_WRITE_SEEDS)'
	$(CHECK_ENV) sh -c 'tests/bench/run_bench.sh ttd_held_write_tb $(abspath $(GRADE_CHECKS))/held_write/unreset $$PCLK_W_PERIOD \
	  --patch tests/cases/held_valid_unreset.patch --expect-fail $(HELD_WRITE_SEEDS)'

# Tag queue mutants of the mutant check, proved by induction in the channel's frame order
check-tag-queue:
	scripts/prove_tag_queue.sh $(GRADE_CHECKS)/tag_queue

# Registers without reset: the edges that a channel's processing reset spans, then the frame
# reader and the rotator against their copies without the reset, both proved by induction
prove-unreset:
	scripts/prove_unreset.sh $(GRADE_CHECKS)/unreset reset_path frame_reader rotator

# The FFT whose bank counter has lost its reset, against the original: the counters, each
# banked stage under a select offset that holds between resets, and the transform around them.
# The proofs of stage 1 and of the transform have ended without a verdict, which fails the target.
prove-fft-bank-reset:
	PROOF_TIMEOUT=600 scripts/prove_unreset.sh $(GRADE_CHECKS)/fft_bank_reset fft_counters fft_stage1 fft_stage2 fft_stage3 fft_bank

# The calibration whose delayed_im has lost its reset, against the original behind the tile's
# reset synchronizers. The proof has ended without a verdict, which fails the target.
DELAYED_IM_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/ttd_channel.json'))['files']))") \
  rtl/ttd_reset_sync.sv tests/formal/ttd_channel_resets.sv

prove-delayed-im:
	rm -rf $(GRADE_CHECKS)/delayed_im && mkdir -p $(GRADE_CHECKS)/delayed_im/copy
	cp -r rtl $(GRADE_CHECKS)/delayed_im/copy/rtl
	patch -s -p1 -d $(GRADE_CHECKS)/delayed_im/copy < tests/cases/delayed_im_unreset.patch
	THREADS=$(THREADS) $(EQUIV_RESET_RUN) ttd_channel_resets $(GRADE_CHECKS)/delayed_im/proof 2 $(DELAYED_IM_FILES) -- \
	  $(foreach file,$(DELAYED_IM_FILES),$(if $(filter rtl/%,$(file)),$(GRADE_CHECKS)/delayed_im/copy/$(file),$(file)))

# Unit tests of the model, of the top's units and of the transforms
check-units:
	$(CHECK_PYTHON) -m unittest discover -s tests/unit -p 'test_model.py'
	$(CHECK_ENV) BUILD_DIR=$(abspath $(GRADE_CHECKS))/unit/top RTL_DIR=$(abspath $(CHECK_RTL)) bash tests/unit/run_top.sh
	$(CHECK_ENV) $(CHECK_TOOLS) BUILD_DIR=$(abspath $(GRADE_CHECKS))/unit/cmul bash tests/unit/run_cmul.sh
	$(CHECK_PYTHON) tests/unit/fft_vectors.py --out $(abspath $(GRADE_CHECKS))/unit/fft
	$(CHECK_PYTHON) tests/unit/rotator_vectors.py --out $(abspath $(GRADE_CHECKS))/unit/rotator
	$(CHECK_PYTHON) tests/unit/fft_vectors.py --patch tests/cases/fft_bank_select_unreset.patch \
	  --out $(abspath $(GRADE_CHECKS))/unit/fft_bank_reset
	env -u PCLK_W_PERIOD -u PCLK_N_PERIOD -u SCLK_W_PERIOD -u SCLK_N_PERIOD \
	  python3 scripts/grade_bench.py 150 $(GRADE_CHECKS)/unit/ttd_tile_tb_150.sv
	@cmp tests/bench/ttd_tile_tb_150.sv $(GRADE_CHECKS)/unit/ttd_tile_tb_150.sv || \
	  { echo "FAIL  tests/bench/ttd_tile_tb_150.sv differs from what scripts/grade_bench.py writes"; exit 1; }

# Power of the flat tile on the workload window in modes W and N at the typical, fast and slow
# corners. It gives figures and judges only whether they could be made, so it is not among the checks.
POWER_SCENES ?= w_typ,w_fast,n_typ,w_slow,n_slow

power-figures:
	$(CHECK_RUN) scripts/power_corners.py --scenes $(POWER_SCENES) --jobs $(LATENCY_JOBS)

# Run a check on a bad input, which must fail with the expected line
BAD_DIR := $(GRADE_CHECKS)/bad
define expect_failure
	@mkdir -p $(BAD_DIR)
	@echo "[bad input] $(1)"
	@if $(2) > $(BAD_DIR)/$(1).log 2>&1; then \
	  tail -5 $(BAD_DIR)/$(1).log; echo "[bad input] $(1): the check passed"; exit 1; fi
	@grep -q -e "$(3)" $(BAD_DIR)/$(1).log || { \
	  tail -5 $(BAD_DIR)/$(1).log; echo "[bad input] $(1): the check failed for another reason"; exit 1; }
	@grep -e "$(3)" $(BAD_DIR)/$(1).log | head -3
	@echo "[bad input] $(1): failed as it must, log in $(BAD_DIR)/$(1).log"
endef

TILE_ROUTED := $(CHECK_BUILD)/ttd_tile/final

# Mode W constraints of the tile in the hand-off at the grade, named as check_handoff.py names them
# (ttd_tile_w.sdc at the specification's grade, ttd_tile_150_w.sdc at the 150 MHz grade)
SPECIFICATION_GRADE := 133
HANDOFF_TILE_W := ttd_tile$(if $(filter $(SPECIFICATION_GRADE),$(CHECK_GRADE)),,_$(CHECK_GRADE))_w.sdc

# Copy the RTL and apply a patch of tests/cases to the copy
define bad_rtl
	rm -rf $(BAD_DIR)/$(1) && mkdir -p $(BAD_DIR)/$(1) && cp -r rtl $(BAD_DIR)/$(1)/rtl
	patch -p1 -d $(BAD_DIR)/$(1) < tests/cases/$(1).patch
endef

# Shortest pclk phase of each grade, half its pclk_w period
SHORTEST_PULSE_133 := 3[.]75
SHORTEST_PULSE_150 := 3[.]333
SHORT_PULSE := ^FAIL  rtl switch: root_min_pclk_pulse_ns is [0-9.]* ns, under $(SHORTEST_PULSE_$(CHECK_GRADE)) ns
ONE_ROOT := ^FAIL  slow: sample root: [0-9]* of [0-9]* register clock pins not clocked by tck
UNMASKED_HOLD := ^FAIL  slow hold sample_to_processing: u_block_framing.u_count_sync.stage1.* not in the capture mask list

check-bad-inputs:
	$(call expect_failure,fft_limits,$(CHECK_RUN) scripts/check_fft_limits.py --patch tests/cases/fft_limit_upper_removed.patch \
	  --stage 6 --work $(BAD_DIR)/fft_limits,^FAIL  fft_limit_upper_removed.patch: not equivalent to the original stage 6)
	$(call expect_failure,cmul_narrow_pre_add,$(CHECK_ENV) $(CHECK_TOOLS) BUILD_DIR=$(abspath $(BAD_DIR))/cmul \
	  bash tests/unit/run_cmul.sh -D NARROW_PRE_ADD,^cmul calibration widths: FAIL)
	$(call expect_failure,size,$(CHECK_PYTHON) scripts/size_by_unit.py \
	  tests/cases/netlist_cut_pin.v,^FAIL  tests/cases/netlist_cut_pin.v line 23: cannot parse pin line)
	python3 tests/cases/cut_scan_chain.py $(CHECK_BUILD)/ttd_channel/5_scan_stitch.v \
	  $(CHECK_BUILD)/ttd_channel/scan_chains.txt $(BAD_DIR)/scan/ttd_channel_cut.v
	$(call expect_failure,scan,$(CHECK_RUN) scripts/check_scan.py ttd_channel $(BAD_DIR)/scan/ttd_channel_cut.v \
	  --chains $(CHECK_BUILD)/ttd_channel/scan_chains.txt --work $(BAD_DIR)/scan,^FAIL  chain 2 broken)
	rm -rf $(BAD_DIR)/reset && mkdir -p $(BAD_DIR)/reset && cp -r rtl $(BAD_DIR)/reset/rtl
	patch -p1 -d $(BAD_DIR)/reset < tests/cases/reset_removed.patch
	$(call expect_failure,reset,$(CHECK_RUN) scripts/check_reset.py rtl --rtl $(BAD_DIR)/reset/rtl \
	  --work $(BAD_DIR)/reset,^FAIL  unknown from .*u_block_framing.writing)
	$(call expect_failure,reset_slow_clock,$(CHECK_ENV) SCLK_N_PERIOD=50.0 $(CHECK_TOOLS) python3 scripts/check_reset.py rtl \
	  --work $(BAD_DIR)/reset_slow_clock,^FAIL  a reset of 135 ns is under 3 cycles of sclk_n)
	$(call expect_failure,latency,$(CHECK_RUN) scripts/check_latency.py --log tests/cases/latency_193.txt,^FAIL  log: latency_w_sclk is 193)
	$(call bad_rtl,clock_mux_acknowledge_ignored)
	$(call expect_failure,clock_mux_acknowledge_ignored,$(CHECK_RUN) scripts/check_latency.py --levels rtl \
	  --rtl $(BAD_DIR)/clock_mux_acknowledge_ignored/rtl --work $(BAD_DIR)/clock_mux_acknowledge_ignored,$(SHORT_PULSE))
	$(call expect_failure,fifo_reversal_depth_4,tests/unit/run_fifo_reversal.sh $(BAD_DIR)/fifo_reversal_4 4,^FAIL  fifo reversal: phases)
	$(call bad_rtl,clock_mux_hold_bypassed)
	$(call expect_failure,clock_mux_hold_bypassed,$(CHECK_ENV) RTL_DIR=$(BAD_DIR)/clock_mux_hold_bypassed/rtl \
	  MARGIN_OUT=$(BAD_DIR)/clock_mux_hold_bypassed/margin scripts/measure_output_margin.sh $(CHECK_GRADE),^FAIL  changes +test=switch +burst=changes5 .*output_overrun fired)
	$(call bad_rtl,clock_mux_acknowledge_read_low)
	$(call expect_failure,clock_mux_acknowledge_read_low,$(CHECK_RUN) scripts/check_latency.py --levels rtl \
	  --rtl $(BAD_DIR)/clock_mux_acknowledge_read_low/rtl --work $(BAD_DIR)/clock_mux_acknowledge_read_low,$(SHORT_PULSE))
	rm -rf $(BAD_DIR)/grade_bench && mkdir -p $(BAD_DIR)/grade_bench && cp tb/ttd_tile_tb.sv $(BAD_DIR)/grade_bench/
	patch -p1 -d $(BAD_DIR)/grade_bench < tests/cases/bench_pclk_n_changed.patch
	$(call expect_failure,grade_bench,$(GRADE_150) python3 scripts/grade_bench.py 150 $(BAD_DIR)/grade_bench/derived/ttd_tile_tb.sv \
	  --bench $(BAD_DIR)/grade_bench/ttd_tile_tb.sv,^FAIL  ttd_tile_tb.sv holds '#5.625;' 0 times)
	$(call expect_failure,floorplan,$(CHECK_PYTHON) scripts/check_floorplan.py ttd_tile tests/cases/floorplan_wide_channel.def \
	  --lef tests/cases/ttd_channel_outline.lef,^FAIL  plain channel of 60.48 um)
	python3 tests/cases/load_clock_net.py $(TILE_ROUTED).v $(TILE_ROUTED).spef $(BAD_DIR)/clocks/ttd_tile_loaded.spef --add-pf 4
	$(call expect_failure,clocks,$(CHECK_RUN) scripts/check_clocks.py --tile-netlist $(TILE_ROUTED).v \
	  --tile-spef $(BAD_DIR)/clocks/ttd_tile_loaded.spef --work $(BAD_DIR)/clocks,^FAIL  mode w: pclk_w skew)
	$(call expect_failure,flat_timing,$(CHECK_RUN) scripts/check_flat_timing.py --tile-netlist $(TILE_ROUTED).v \
	  --tile-spef $(BAD_DIR)/clocks/ttd_tile_loaded.spef --work $(BAD_DIR)/flat_timing,^FAIL  w_slow hold)
	python3 tests/cases/capture_one_root.py constraints/ttd_tile_capture.sdc $(BAD_DIR)/capture_one_root/ttd_tile_capture.sdc
	cp $(SDC_DIR)/ttd_grade.sdc $(BAD_DIR)/capture_one_root/
	$(call expect_failure,capture_one_root,$(CHECK_RUN) scripts/check_capture_timing.py --corners slow \
	  --sdc $(BAD_DIR)/capture_one_root/ttd_tile_capture.sdc --work $(BAD_DIR)/capture_one_root,$(ONE_ROOT))
	python3 tests/cases/load_clock_net.py $(TILE_ROUTED).v $(CHECK_BUILD)/ttd_tile/spef/ttd_tile_slow.spef \
	  $(BAD_DIR)/capture_hold/ttd_tile_slow_loaded.spef --register 'u_block_framing.u_count_sync.stage1[0]' --add-pf 2
	$(call expect_failure,capture_hold,$(CHECK_RUN) scripts/check_capture_timing.py --corners slow --tile-netlist $(TILE_ROUTED).v \
	  --tile-spef $(BAD_DIR)/capture_hold/ttd_tile_slow_loaded.spef --work $(BAD_DIR)/capture_hold,$(UNMASKED_HOLD))
	$(KLAYOUT_PYTHON) tests/cases/antenna_plate.py $(BAD_DIR)/antenna/antenna_plate.gds
	$(call expect_failure,antenna,$(CHECK_RUN) scripts/check_antenna.py $(BAD_DIR)/antenna/antenna_plate.gds \
	  --top antenna_plate --work $(BAD_DIR)/antenna --threads $(THREADS),^FAIL  Ant.b_Metal2: 2 markers)
	rm -rf $(BAD_DIR)/handoff && mkdir -p $(BAD_DIR)/handoff && cp -r $(CHECK_BUILD)/handoff/ttd_channel $(CHECK_BUILD)/handoff/ttd_tile $(BAD_DIR)/handoff
	cp $(SDC_DIR)/ttd_tile_w.sdc $(BAD_DIR)/handoff/ttd_tile/$(HANDOFF_TILE_W)
	$(call expect_failure,handoff,$(CHECK_RUN) scripts/check_handoff.py --handoff $(BAD_DIR)/handoff --levels ttd_tile \
	  --work $(BAD_DIR)/handoff_sessions,^FAIL  $(HANDOFF_TILE_W):[0-9]*: depends on something outside the file)
	rm -rf $(BAD_DIR)/handoff_bound && mkdir -p $(BAD_DIR)/handoff_bound && cp -r $(CHECK_BUILD)/handoff/ttd_channel $(CHECK_BUILD)/handoff/ttd_tile $(BAD_DIR)/handoff_bound
	sed -i 's/^\(set_max_delay .*\) [0-9.]*$$/\1 8.0000/; s/\]\] [0-9.]*$$/]] 8.0000/; s/\] [0-9.]*$$/] 8.0000/' \
	  $(BAD_DIR)/handoff_bound/ttd_tile/$(HANDOFF_TILE_W)
	$(call expect_failure,handoff_bound,$(CHECK_RUN) scripts/check_handoff.py --handoff $(BAD_DIR)/handoff_bound --levels ttd_tile \
	  --work $(BAD_DIR)/handoff_bound_sessions,^FAIL  $(HANDOFF_TILE_W): a set_max_delay of 8 ns)
	$(call expect_failure,power,$(CHECK_RUN) scripts/power_corners.py --scenes w_typ \
	  --vcd w=tests/cases/power_rtl_scopes.vcd --work $(BAD_DIR)/power,^FAIL  w_typ: 100.0% of the nets have no activity)
	$(call expect_failure,power_breakdown,$(CHECK_PYTHON) scripts/power_breakdown.py tests/cases/power_breakdown_cut,^FAIL  .*instances.tsv line 3: cannot parse)
	$(call expect_failure,tag_queue,scripts/prove_tag_queue.sh $(BAD_DIR)/tag_queue tag_pop_tag_stuck0,^FAIL  tag_pop_tag_stuck0: prove FAIL)
	@rm -rf $(BAD_DIR)/coef_sum_rtl && mkdir -p $(BAD_DIR) && cp -r rtl $(BAD_DIR)/coef_sum_rtl && \
	  patch -s -p2 -d $(BAD_DIR)/coef_sum_rtl < tests/cases/calibration_coef_sum_narrow.patch
	$(call expect_failure,coef_sum_narrow,$(CHECK_PYTHON) tests/unit/rotator_vectors.py --rtl $(abspath $(BAD_DIR))/coef_sum_rtl \
	  --out $(abspath $(BAD_DIR))/coef_sum,^[0-9]* passed. [1-9][0-9]* failed)
	$(call expect_failure,fft_bank_word_unreset,$(CHECK_PYTHON) tests/unit/fft_vectors.py \
	  --patch tests/cases/fft_bank_select_unreset.patch --patch tests/cases/fft_bank_word_unreset.patch \
	  --out $(abspath $(BAD_DIR))/fft_bank_word_unreset,^  fft64_reset_tb: [0-9]* cycles compared.* [1-9][0-9]* differences)
	$(call expect_failure,fft_bank_select_bits,$(CHECK_PYTHON) tests/unit/fft_vectors.py \
	  --patch tests/cases/fft_bank_select_unreset.patch --patch tests/cases/fft_bank_select_bits.patch \
	  --out $(abspath $(BAD_DIR))/fft_bank_select_bits,^  fft64_reset_tb: [0-9]* cycles compared.* [1-9][0-9]* differences)
	$(call expect_failure,unreset_reset_path,scripts/prove_unreset.sh $(BAD_DIR)/unreset reset_path:reset_stage_bypassed,^FAIL  reset_path with reset_stage_bypassed: counterexample)
	$(call expect_failure,unreset_frame_reader,scripts/prove_unreset.sh $(BAD_DIR)/unreset frame_reader:macro_valid_held,^FAIL  frame_reader with macro_valid_held: counterexample)
	$(call expect_failure,unreset_fft_counters,scripts/prove_unreset.sh $(BAD_DIR)/unreset fft_counters:fft_bank_select_bits,^FAIL  fft_counters with fft_bank_select_bits: counterexample)
	$(call expect_failure,unreset_fft_stage,scripts/prove_unreset.sh $(BAD_DIR)/unreset fft_stage3:fft_bank_word_unreset,^FAIL  fft_stage3 with fft_bank_word_unreset: counterexample)
	$(call expect_failure,unreset_rotator,scripts/prove_unreset.sh $(BAD_DIR)/unreset rotator:cordic_y_out_unreset_all,^FAIL  rotator with cordic_y_out_unreset_all: counterexample)
	@echo "[bad input] row_series_401: synthesizing the release 4.0.1 tile, which has no row header"
	@rm -rf $(BAD_DIR)/tile_401 && mkdir -p $(BAD_DIR)/tile_401
	@git archive $(ROW_OLD_COMMIT) rtl constraints | tar -x -C $(BAD_DIR)/tile_401
	@TOP=ttd_tile RTL_FILES="$$(ls $(BAD_DIR)/tile_401/rtl/*.sv)" SDC=$(BAD_DIR)/tile_401/constraints/ttd_tile_w.sdc \
	  OUT_DIR=$(BAD_DIR)/tile_401 BLACKBOX=ttd_channel FLOW_DIR=flow THREADS=$(THREADS) $(SYNTH_RUN) > $(BAD_DIR)/tile_401/synth.log 2>&1 \
	  || { tail -20 $(BAD_DIR)/tile_401/synth.log; echo "[bad input] row_series_401: synthesis failed"; exit 1; }
	@sed -e 's/^module ttd_tile(/module ttd_tile (/' $(BAD_DIR)/tile_401/synth.v > $(BAD_DIR)/tile_401/tile.v
	$(call expect_failure,row_series_401,$(MAKE) --no-print-directory check-row-series-netlist ROW_NETLIST=$(BAD_DIR)/tile_401/tile.v \
	  ROW_BENCH_DIR=$(abspath $(BAD_DIR))/row_series_401,^FAIL  ttd_row_header_tb +case=row_series +seed=5)
	$(MAKE) --no-print-directory check-reset-bad-inputs
	@echo "check-bad-inputs: every check failed on its bad input at grade $(CHECK_GRADE)"
