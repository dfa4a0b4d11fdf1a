# Reset order, clear timing and clock gate enables of the processing domain

.PHONY: check-reset-order check-clear-timing check-gate-enables check-reset-bad-inputs

# Inputs that reach a coefficient SRAM write pin through logic and clears, and the clears of the
# sample registers that the processing side reads, on the synthesized netlists of both levels
RESET_ORDER_OPTIONS ?=

check-reset-order:
	$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS)

# The clear against the last clock edge at the coefficient SRAMs after the stop of each mux gate, the
# stages that each reset passes to it, and the tied input of the processing crossing reset, on the
# routed flat tile at the slow and fast corners
# CLEAR_TIMING_OPTIONS=--synthesized times the synthesized netlists instead, with ideal clocks.
CLEAR_TIMING_OPTIONS ?=

check-clear-timing:
	$(CHECK_RUN) scripts/check_clear_timing.py $(CLEAR_TIMING_OPTIONS)

# Clock roots of the mux gates, the registers behind their enables and the clears of every mux register,
# on the synthesized tile netlist
GATE_ENABLES_OPTIONS ?=

check-gate-enables:
	$(CHECK_RUN) scripts/check_gate_enables.py $(GATE_ENABLES_OPTIONS)

# Rewire the netlists so that a reset or a clear skips the stop of the root, which every check must fail
# The processing crossing reset is cleared by prst_n itself, and the sample crossing reset by srst_n.
CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_process_cross_reset\.stage/RESET_B=prst_n'
SAMPLE_CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_sample_cross_reset\.stage/RESET_B=srst_n'
# cross_hold takes the stop request in place of the stop, so the sample side is cleared while the root runs.
ROOT_KEPT_RUNNING := --reconnect 'u_clocking\.cross_hold/D=u_clocking.u_pclk_mux.halt'
# root_stop[0] no longer takes either reset, so neither stops the root.
ROOT_STOP_TIED := --reconnect "u_clocking\.root_stop\[0\]/D=1'b0"
# The processing crossing reset takes srst_n into its first stage, as a synchronous assertion.
CROSS_RESET_FROM_PORT := --reconnect 'u_clocking\.u_process_cross_reset\.stage1/D=srst_n'
# The pclk_n gate is seen closed at once, so the clear does not wait for it in mode N.
STOP_WITHOUT_IDLE := --reconnect "u_clocking\.u_pclk_mux\.u_sync_idle\.q/D=1'b1"
# The pclk_w gate's register is cleared by prst_n, and the pclk_n gate's first stage by a pclk_w register.
GATE_CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_pclk_mux\.hold_w/RESET_B=prst_n'
GATE_CLEAR_FROM_PCLK_W := --reconnect 'u_clocking\.u_pclk_mux\.request_seen/RESET_B=u_clocking.root_stop[1]'

# Time the rewired tile at the slow corner alone, where every bad input already fails
BAD_CLEAR_TIMING = $(CHECK_RUN) scripts/check_clear_timing.py $(CLEAR_TIMING_OPTIONS) --corners slow

check-reset-bad-inputs:
	$(call expect_failure,reset_order_prst,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(CLEAR_FROM_PORT),^FAIL  fault 4: prst_n reaches)
	$(call expect_failure,reset_order_srst,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(SAMPLE_CLEAR_FROM_PORT),^FAIL  fault 5: the clear of .* srst_n=0 does not assert)
	$(call expect_failure,reset_order_root,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(ROOT_KEPT_RUNNING),^FAIL  fault 5: the clear of u_block_framing.write_gray.* u_clocking.cross_hold/Q=1)
	$(call expect_failure,clear_timing_prst,$(BAD_CLEAR_TIMING) $(CLEAR_FROM_PORT) \
	  --work $(BAD_DIR)/clear_timing_prst,^FAIL  slow mode w: prst_n fall reaches [0-9]* write pins through clears.* without the root stop)
	$(call expect_failure,clear_timing_srst,$(BAD_CLEAR_TIMING) $(ROOT_STOP_TIED) \
	  --work $(BAD_DIR)/clear_timing_srst,^FAIL  slow mode w: srst_n fall reaches no D pin of root_stop)
	$(call expect_failure,clear_timing_tie,$(BAD_CLEAR_TIMING) $(CROSS_RESET_FROM_PORT) \
	  --work $(BAD_DIR)/clear_timing_tie,^FAIL  slow: u_clocking.u_process_cross_reset.stage1.* not tied high)
	$(call expect_failure,clear_timing_idle,$(BAD_CLEAR_TIMING) $(STOP_WITHOUT_IDLE) \
	  --work $(BAD_DIR)/clear_timing_idle,^FAIL  slow mode n: u_pclk_mux.u_sync_idle.stage1 reaches no D pin of u_pclk_mux.u_sync_idle.q)
	$(call expect_failure,gate_enables_prst,$(CHECK_RUN) scripts/check_gate_enables.py $(GATE_ENABLES_OPTIONS) \
	  $(GATE_CLEAR_FROM_PORT),^FAIL  u_gate_w.u_icg (pclk_w): enable register u_clocking.u_pclk_mux.hold_w is cleared (RESET_B) from the port prst_n)
	$(call expect_failure,gate_enables_pclk_w,$(CHECK_RUN) scripts/check_gate_enables.py $(GATE_ENABLES_OPTIONS) \
	  $(GATE_CLEAR_FROM_PCLK_W),^FAIL  mux register request_seen (pclk_n) is cleared (RESET_B) from u_clocking.root_stop\[1\])
