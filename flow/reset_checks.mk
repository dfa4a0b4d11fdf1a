# Reset order and clear timing of the processing domain

.PHONY: check-reset-order check-clear-timing check-reset-bad-inputs

# Inputs that reach a coefficient SRAM write pin through logic and clears, and the clears of the
# sample registers that the processing side reads, on the synthesized netlists of both levels
RESET_ORDER_OPTIONS ?=

check-reset-order:
	$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS)

# The falls of prst_n and srst_n against the last clock edge at the coefficient SRAMs, and the tied
# input of the processing crossing reset, on the routed flat tile at the slow and fast corners
# CLEAR_TIMING_OPTIONS=--synthesized times the synthesized netlists instead, with ideal clocks.
CLEAR_TIMING_OPTIONS ?=

check-clear-timing:
	$(CHECK_RUN) scripts/check_clear_timing.py $(CLEAR_TIMING_OPTIONS)

# Rewire the netlists as before the change of the reset order, which every check must fail
# The processing crossing reset is cleared by prst_n itself, and the sample crossing reset by srst_n.
CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_process_cross_reset\.stage/RESET_B=prst_n'
SAMPLE_CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_sample_cross_reset\.stage/RESET_B=srst_n'
# The pclk_w gate's enable loses its clear, so prst_n no longer stops the root at once.
ROOT_KEPT_RUNNING := --reconnect "u_clocking\.u_pclk_mux\.enable_w/RESET_B=1'b1"
# root_stop[0] no longer takes the sample reset, so srst_n does not stop the root.
ROOT_STOP_TIED := --reconnect "u_clocking\.root_stop\[0\]/D=1'b1"
# The processing crossing reset takes srst_n into its first stage, as a synchronous assertion.
CROSS_RESET_FROM_PORT := --reconnect 'u_clocking\.u_process_cross_reset\.stage1/D=srst_n'

# Time the rewired tile at the slow corner alone, where every bad input already fails
BAD_CLEAR_TIMING = $(CHECK_RUN) scripts/check_clear_timing.py $(CLEAR_TIMING_OPTIONS) --corners slow

check-reset-bad-inputs:
	$(call expect_failure,reset_order_prst,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(CLEAR_FROM_PORT),^FAIL  fault 4: prst_n reaches)
	$(call expect_failure,reset_order_srst,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(SAMPLE_CLEAR_FROM_PORT),^FAIL  fault 5: the clear of)
	$(call expect_failure,reset_order_root,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(ROOT_KEPT_RUNNING),^FAIL  fault 5: the clear of)
	$(call expect_failure,clear_timing_prst,$(BAD_CLEAR_TIMING) $(CLEAR_FROM_PORT) \
	  --work $(BAD_DIR)/clear_timing_prst,^FAIL  slow mode w: prst_n fall: the clear reaches)
	$(call expect_failure,clear_timing_srst,$(BAD_CLEAR_TIMING) $(ROOT_STOP_TIED) \
	  --work $(BAD_DIR)/clear_timing_srst,^FAIL  slow mode w: srst_n fall reaches no D pin of root_stop)
	$(call expect_failure,clear_timing_tie,$(BAD_CLEAR_TIMING) $(CROSS_RESET_FROM_PORT) \
	  --work $(BAD_DIR)/clear_timing_tie,^FAIL  slow: u_clocking.u_process_cross_reset.stage1.* not tied high)
