# Configuration burst and reset release benches

RESET_BENCH := ttd_reset_config_tb
RESET_BENCH_PRE := ttd_reset_config_pre_tb
RESET_BENCH_DIR ?= $(abspath $(CHECKS_DIR))/reset_bench

# RTL before the mends of the configuration path and the reset release: release 4.1, which is
# its commit's RTL with the row header patch of that commit
PRE_RTL_COMMIT := 42e7edf
PRE_RTL_DEFAULT = $(RESET_BENCH_DIR)/pre_rtl/rtl
PRE_RTL ?= $(PRE_RTL_DEFAULT)

# Runs that must fail on that RTL: header bursts with and without a mode switch, and reset
# releases just before a block start. Block start k comes at the k-th sclk edge after the release.
RESET_BENCH_FAULT_RUNS := "+case=burst +repeats=2 +seed=1" "+case=burst +mode=n +repeats=2 +seed=2" \
  "+case=burst_switch +repeats=4 +seed=3" \
  "+case=release +reset=p +first=3 +last=6 +seed=4" "+case=release +reset=p +first=3 +last=6 +mode=n +seed=5" \
  "+case=release +reset=both +first=2 +last=6 +seed=6" "+case=release +reset=both +first=2 +last=6 +mode=n +seed=7"

# Runs that measure the release windows of each reset in both modes
RESET_BENCH_FIGURE_RUNS := $(foreach mode,w n,$(foreach reset,p s both,\
  "+case=release +reset=$(reset) +first=1 +last=10 +phases=4 +mode=$(mode) +seed=8"))

# Narrowed windows, each of which the RTL misses, so that every window check is seen to fail
RESET_BENCH_NARROW_RUNS := "+case=release +reset=p +first=2 +last=2 +phases=4 +taken_from=2 +seed=9" \
  "+case=release +reset=p +first=8 +last=8 +phases=8 +drop_limit=2 +seed=9" \
  "+case=release +reset=p +first=8 +last=8 +phases=4 +mode=n +pulse_min=20 +pulse_max=50 +drop_limit=2 +seed=9" \
  "+case=release +reset=s +first=8 +last=8 +phases=2 +take_limit=2 +seed=9"

# A processing clear taken from the mux's stop request instead of stopped, before both gates are
# closed, which the clear monitor must catch. In mode W it changes at the edge of the last root
# pulse, and in mode N while the pclk_n gate still runs.
RESET_BENCH_CLEAR_RUNS := "+case=release +reset=p +first=5 +last=6 +phases=4 +mode=w +seed=10" \
  "+case=release +reset=s +first=5 +last=6 +phases=4 +mode=n +seed=11"

# prst_n pulses shorter than the specification's minimum, which end before the stop that they began
# has ended (interface, section Resets: a stop that has begun ends in the clear even when the reset is
# released before). The processing clear then comes with both resets high, and only the held request
# clears the sample side of the crossings. The stop takes longest in mode N. In mode W the clear
# comes at the 5th pclk_w edge after the fall, so the pulses there end by 26 ns, which is under four
# pclk_w periods at either grade and over two.
RESET_BENCH_PULSE_RUNS := "+case=release +reset=p +first=1 +last=10 +phases=2 +mode=n +pulse_min=20 +pulse_max=50 +seed=12" \
  "+case=release +reset=p +first=1 +last=10 +phases=2 +mode=w +pulse_min=16 +pulse_max=26 +seed=13"

# The same pulses with the request not held, which leaves the sample side uncleared and the beam off
RESET_BENCH_HOLD_PATCH := tests/cases/cross_hold_ignored.patch
RESET_BENCH_HOLD_RUNS := $(patsubst %",% +verilator+error+limit+1000",$(RESET_BENCH_PULSE_RUNS))

# An RTL assertion ends a Verilator run at once. On the old RTL the runs go on past it,
# so that the bench itself has to find the lost change or the wrong beam.
RESET_BENCH_PRE_RUNS := $(patsubst %",% +verilator+error+limit+1000",$(RESET_BENCH_FAULT_RUNS))

.PHONY: check-reset-bench

$(PRE_RTL_DEFAULT)/ttd_tile.sv:
	@rm -rf $(dir $(PRE_RTL_DEFAULT)) && mkdir -p $(dir $(PRE_RTL_DEFAULT))
	git archive $(PRE_RTL_COMMIT) rtl | tar -x -C $(dir $(PRE_RTL_DEFAULT))
	git show $(PRE_RTL_COMMIT):eco/release_4.1/20-rtl.patch | patch -p1 -s -d $(dir $(PRE_RTL_DEFAULT))
	@echo "check-reset-bench: RTL of $(PRE_RTL_COMMIT) with its row header patch in $(PRE_RTL_DEFAULT)"

# pclk_w period of a grade, from its settings in the Makefile
reset_bench_period = $(patsubst PCLK_W_PERIOD=%,%,$(filter PCLK_W_PERIOD=%,$(GRADE_$(1))))

# Runs of one grade: every run on the RTL, the fault runs on the old RTL, in Verilator and in the
# simulator, and the short pulses without the held request
define reset_bench_grade
	@echo "check-reset-bench: grade $(1), pclk_w $(call reset_bench_period,$(1)) ns, RTL in $(CHECK_RTL), Verilator"
	tests/bench/run_bench.sh $(RESET_BENCH) $(RESET_BENCH_DIR)/$(1)/verilator $(call reset_bench_period,$(1)) \
	  --rtl $(CHECK_RTL) $(RESET_BENCH_FAULT_RUNS) $(RESET_BENCH_FIGURE_RUNS) $(RESET_BENCH_PULSE_RUNS)
	@echo "check-reset-bench: grade $(1), short prst_n pulses without the held request, Verilator, every run must fail"
	tests/bench/run_bench.sh $(RESET_BENCH) $(RESET_BENCH_DIR)/$(1)/cross_hold_ignored $(call reset_bench_period,$(1)) \
	  --rtl $(CHECK_RTL) --patch $(RESET_BENCH_HOLD_PATCH) --expect-fail $(RESET_BENCH_HOLD_RUNS)
	@echo "check-reset-bench: grade $(1), RTL in $(PRE_RTL), Verilator, every run must fail"
	tests/bench/run_bench.sh $(RESET_BENCH_PRE) $(RESET_BENCH_DIR)/$(1)/verilator_pre $(call reset_bench_period,$(1)) \
	  --rtl $(PRE_RTL) --expect-fail $(RESET_BENCH_PRE_RUNS)
	@echo "check-reset-bench: grade $(1), RTL in $(CHECK_RTL), simulator"
	$(CHECK_TOOLS) tests/bench/sim_bench.sh $(RESET_BENCH) $(RESET_BENCH_DIR)/$(1)/sim $(call reset_bench_period,$(1)) \
	  --rtl $(CHECK_RTL) $(RESET_BENCH_FAULT_RUNS) $(RESET_BENCH_FIGURE_RUNS) $(RESET_BENCH_PULSE_RUNS)
	@echo "check-reset-bench: grade $(1), RTL in $(PRE_RTL), simulator, every run must fail"
	$(CHECK_TOOLS) tests/bench/sim_bench.sh $(RESET_BENCH_PRE) $(RESET_BENCH_DIR)/$(1)/sim_pre $(call reset_bench_period,$(1)) \
	  --rtl $(PRE_RTL) --expect-fail $(RESET_BENCH_FAULT_RUNS)

endef

# Every run passes on the RTL at both grades, with the clear monitor bound into the clocking
# block, and the fault runs fail on the old RTL, as do the short pulses without the held request.
# Then the narrowed windows and the early clear must fail at the specification's grade.
check-reset-bench: $(if $(filter $(PRE_RTL_DEFAULT),$(PRE_RTL)),$(PRE_RTL_DEFAULT)/ttd_tile.sv)
	@test -f $(PRE_RTL)/ttd_tile.sv || { echo "FAIL  check-reset-bench: no RTL in $(PRE_RTL)"; exit 1; }
	$(foreach grade,$(GRADES),$(call reset_bench_grade,$(grade)))
	@echo "check-reset-bench: narrowed windows and a processing clear before the stop, Verilator, every run must fail"
	tests/bench/run_bench.sh $(RESET_BENCH) $(RESET_BENCH_DIR)/narrow $(call reset_bench_period,133) --rtl $(CHECK_RTL) \
	  --expect-fail $(RESET_BENCH_NARROW_RUNS)
	tests/bench/run_bench.sh $(RESET_BENCH) $(RESET_BENCH_DIR)/clear_before_stopped $(call reset_bench_period,133) \
	  --rtl $(CHECK_RTL) --patch tests/cases/process_clear_before_stopped.patch --expect-fail $(RESET_BENCH_CLEAR_RUNS)
	@echo "check-reset-bench: passed"

# Configuration FIFO of the tile's depth through a reversed mux handover, with a request in every slot
.PHONY: check-fifo-reversal
check-fifo-reversal:
	tests/unit/run_fifo_reversal.sh $(RESET_BENCH_DIR)/fifo_reversal
