# Simulator and timer of the project's own checks

# Simulation wrapper, one thread a run
SIM_RUN := tools/simulate.sh
SIM_THREADS ?= 1

# Timer wrapper, on the placement tool's timer
TIMER_RUN := tools/timer.sh

# Equivalence of a changed RTL module against the original
EQUIV_RTL_RUN := tools/equiv_rtl.sh

# Equivalence after reset of a changed RTL level against the original
EQUIV_RESET_RUN := tools/equiv_reset.sh

CHECK_TOOLS = SIM_RUN=$(SIM_RUN) SIM_THREADS=$(SIM_THREADS) TIMER_RUN=$(TIMER_RUN) EQUIV_RTL_RUN=$(EQUIV_RTL_RUN) THREADS=$(THREADS)
