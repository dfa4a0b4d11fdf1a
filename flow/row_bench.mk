# Row header benches

ROW_BENCH := ttd_row_header_tb
ROW_BENCH_DIR = $(abspath $(GRADE_CHECKS))/row_bench
ROW_BENCH_RUNS := "+case=row_headers +seed=1" "+case=row_headers +mode=n +seed=4" "+case=row_reset +seed=2" \
  "+case=row_series +mode=n +seed=3"

# RTL of release 4.0.1, which has no row header, taken from its commit
ROW_OLD_COMMIT := e1d3c17
ROW_OLD_RTL = $(ROW_BENCH_DIR)/rtl_401/rtl

# Tile netlist upstream of the RTL, by default the routed netlist
ROW_NETLIST ?= $(CHECK_BUILD)/ttd_tile/final.v
ROW_SERIES_RUN := "+case=row_series +seed=5"

.PHONY: check-row-bench check-row-series-netlist

# Every run passes on the RTL, in Verilator as the sign-off command runs it and in the simulator.
# On the release 4.0.1 RTL every run must fail, since each case holds row headers that a tile with
# hop other than 0 acts on.
check-row-bench:
	@rm -rf $(ROW_BENCH_DIR)/rtl_401 && mkdir -p $(ROW_BENCH_DIR)/rtl_401
	git archive $(ROW_OLD_COMMIT) rtl | tar -x -C $(ROW_BENCH_DIR)/rtl_401
	@echo "check-row-bench: RTL in $(CHECK_RTL), Verilator"
	$(CHECK_ENV) sh -c 'tests/bench/run_bench.sh $(ROW_BENCH) $(ROW_BENCH_DIR)/verilator_row $$PCLK_W_PERIOD \
	  --rtl $(CHECK_RTL) $(ROW_BENCH_RUNS)'
	@echo "check-row-bench: release 4.0.1 RTL, Verilator, every run must fail"
	$(CHECK_ENV) sh -c 'tests/bench/run_bench.sh $(ROW_BENCH) $(ROW_BENCH_DIR)/verilator_401 $$PCLK_W_PERIOD \
	  --rtl $(ROW_OLD_RTL) --expect-fail $(ROW_BENCH_RUNS)'
	@echo "check-row-bench: RTL in $(CHECK_RTL), simulator"
	$(CHECK_ENV) $(CHECK_TOOLS) sh -c 'tests/bench/sim_bench.sh $(ROW_BENCH) $(ROW_BENCH_DIR)/sim_row $$PCLK_W_PERIOD \
	  --rtl $(CHECK_RTL) $(ROW_BENCH_RUNS)'
	@echo "check-row-bench: release 4.0.1 RTL, simulator, every run must fail"
	$(CHECK_ENV) $(CHECK_TOOLS) sh -c 'tests/bench/sim_bench.sh $(ROW_BENCH) $(ROW_BENCH_DIR)/sim_401 $$PCLK_W_PERIOD \
	  --rtl $(ROW_OLD_RTL) --expect-fail $(ROW_BENCH_RUNS)'
	@echo "check-row-bench: passed"

# Two tiles in series, the netlist upstream of the RTL, with the netlist's scan inputs low
check-row-series-netlist:
	@test -f $(ROW_NETLIST) || { echo "FAIL  check-row-series-netlist: no netlist $(ROW_NETLIST)"; exit 1; }
	@echo "check-row-series-netlist: $(ROW_NETLIST) upstream of $(CHECK_RTL)"
	$(CHECK_ENV) $(CHECK_TOOLS) SIM_TIMEOUT=3600 sh -c 'tests/bench/sim_bench.sh $(ROW_BENCH) $(ROW_BENCH_DIR)/series_netlist \
	  $$PCLK_W_PERIOD --rtl $(CHECK_RTL) --netlist $(abspath $(ROW_NETLIST)) $(ROW_SERIES_RUN)'
