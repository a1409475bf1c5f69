# four-state simulator, for the reset check
FOUR_STATE_SIM ?= poppy sim
FOUR_STATE_SIM_FLAGS ?= --seed 1 --threads 2
