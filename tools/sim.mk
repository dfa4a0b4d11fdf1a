# Simulator and timer of the project's own checks

# Simulation wrapper, one thread a run
SIM_RUN := tools/simulate.sh
SIM_THREADS ?= 1

# Timer wrapper, on the placement tool's timer
TIMER_RUN := tools/timer.sh

CHECK_TOOLS = SIM_RUN=$(SIM_RUN) SIM_THREADS=$(SIM_THREADS) TIMER_RUN=$(TIMER_RUN) THREADS=$(THREADS)
