# Reset order and clear timing of the processing domain

.PHONY: check-reset-order check-clear-timing check-reset-bad-inputs

# Inputs that reach a coefficient SRAM write pin through logic and clears, and the clears of the
# sample registers that the processing side reads, on the synthesized netlists of both levels
RESET_ORDER_OPTIONS ?=

check-reset-order:
	$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS)

# The fall of prst_n against the last clock edge at the coefficient SRAMs, and the synchronous
# assertion into their write pins, on the routed flat tile at the slow and fast corners
# CLEAR_TIMING_OPTIONS=--synthesized times the synthesized netlists instead, with ideal clocks.
CLEAR_TIMING_OPTIONS ?=

check-clear-timing:
	$(CHECK_RUN) scripts/check_clear_timing.py $(CLEAR_TIMING_OPTIONS)

# Rewire the netlists as before the change of the reset order, which every check must fail
# The processing synchronizers are cleared by prst_n itself, and the sample crossing reset by srst_n.
CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_process_(cross_)?reset\.stage/RESET_B=prst_n'
SAMPLE_CLEAR_FROM_PORT := --reconnect 'u_clocking\.u_sample_cross_reset\.stage/RESET_B=srst_n'

check-reset-bad-inputs:
	$(call expect_failure,reset_order_prst,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(CLEAR_FROM_PORT),^FAIL  fault 4: prst_n reaches)
	$(call expect_failure,reset_order_srst,$(CHECK_RUN) scripts/check_reset_order.py $(RESET_ORDER_OPTIONS) \
	  $(SAMPLE_CLEAR_FROM_PORT),^FAIL  fault 5: the clear of)
	$(call expect_failure,clear_timing_prst,$(CHECK_RUN) scripts/check_clear_timing.py $(CLEAR_TIMING_OPTIONS) \
	  $(CLEAR_FROM_PORT) --work $(BAD_DIR)/clear_timing_prst,^FAIL  slow mode w: prst_n fall: the clear reaches)
