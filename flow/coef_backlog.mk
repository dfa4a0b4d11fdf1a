# Coefficient write backlog bench

COEF_BACKLOG_BENCH := ttd_coef_backlog_tb
COEF_BACKLOG_DIR ?= $(abspath $(CHECKS_DIR))/coef_backlog
COEF_BACKLOG_RUNS := "+seed=1" "+seed=2"

# RTL whose configuration FIFO pops coefficient requests in consecutive cycles
COEF_BACKLOG_PATCH := tests/cases/config_ready_always.patch

# An RTL assertion ends a Verilator run at once. The mutant runs go on past it, so that the
# bench itself has to find the lost coefficient write in the beam.
COEF_BACKLOG_MUTANT_RUNS := "+seed=1 +verilator+error+limit+1000" "+seed=2 +verilator+error+limit+1000"

# pclk_w period of a grade, from its settings in the Makefile
coef_backlog_period = $(patsubst PCLK_W_PERIOD=%,%,$(filter PCLK_W_PERIOD=%,$(GRADE_$(1))))

# Runs of one grade on the RTL and on the mutant, in Verilator and in the simulator
define coef_backlog_grade
	@echo "check-coef-backlog: grade $(1), pclk_w $(call coef_backlog_period,$(1)) ns, RTL in $(CHECK_RTL), Verilator"
	tests/bench/run_bench.sh $(COEF_BACKLOG_BENCH) $(COEF_BACKLOG_DIR)/$(1)/verilator $(call coef_backlog_period,$(1)) \
	  --rtl $(CHECK_RTL) $(COEF_BACKLOG_RUNS)
	@echo "check-coef-backlog: grade $(1), $(COEF_BACKLOG_PATCH), Verilator, every run must fail"
	tests/bench/run_bench.sh $(COEF_BACKLOG_BENCH) $(COEF_BACKLOG_DIR)/$(1)/verilator_mutant \
	  $(call coef_backlog_period,$(1)) --rtl $(CHECK_RTL) --patch $(COEF_BACKLOG_PATCH) --expect-fail \
	  $(COEF_BACKLOG_MUTANT_RUNS)
	@echo "check-coef-backlog: grade $(1), RTL in $(CHECK_RTL), simulator"
	$(CHECK_TOOLS) tests/bench/sim_bench.sh $(COEF_BACKLOG_BENCH) $(COEF_BACKLOG_DIR)/$(1)/sim \
	  $(call coef_backlog_period,$(1)) --rtl $(CHECK_RTL) $(COEF_BACKLOG_RUNS)
	@echo "check-coef-backlog: grade $(1), $(COEF_BACKLOG_PATCH), simulator, every run must fail"
	$(CHECK_TOOLS) tests/bench/sim_bench.sh $(COEF_BACKLOG_BENCH) $(COEF_BACKLOG_DIR)/$(1)/sim_mutant \
	  $(call coef_backlog_period,$(1)) --rtl $(COEF_BACKLOG_DIR)/mutant/rtl --expect-fail $(COEF_BACKLOG_RUNS)

endef

.PHONY: check-coef-backlog

# Every run passes on the RTL at both grades, and fails on the mutant
check-coef-backlog:
	@test -f $(CHECK_RTL)/ttd_tile.sv || { echo "FAIL  check-coef-backlog: no RTL in $(CHECK_RTL)"; exit 1; }
	@rm -rf $(COEF_BACKLOG_DIR)/mutant && mkdir -p $(COEF_BACKLOG_DIR)/mutant
	cp -r $(CHECK_RTL) $(COEF_BACKLOG_DIR)/mutant/rtl
	patch -s -p1 -d $(COEF_BACKLOG_DIR)/mutant < $(COEF_BACKLOG_PATCH)
	$(foreach grade,$(GRADES),$(call coef_backlog_grade,$(grade)))
	@echo "check-coef-backlog: passed"
