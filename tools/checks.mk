# Tools of the project's own checks. scripts/checks.mk names only the variables below.

CHECK_THREADS := 3

# odb and timing scripts on the router
CHECK_ROUTER = timeout 1200 laypnr -threads $(CHECK_THREADS) -exit

# $(call SIMULATE_FOUR_STATE,TOP,FILES,PLUSARG FILE): four states from unknown registers, cell models without timing
SIMULATE_FOUR_STATE = timeout 900 poppy sim $(2) --top $(1) --timescale 1ns/1ps -nospecify \
	--threads $(CHECK_THREADS) --seed 1 $(if $(3),-f $(3))

# $(call SIMULATE_ACTIVITY,TOPS,FILES,PLUSARGS): the same simulator with more than one top, for dumps of activity
SIMULATE_ACTIVITY = timeout 300 poppy sim $(2) $(addprefix --top ,$(1)) --timescale 1ns/1ps -nospecify \
	--threads $(CHECK_THREADS) --seed 1 $(3)

# names that the router gives the buffers of its hold repair and the leaf buffers of its clock trees
HOLD_PREFIX := hold
CLOCK_LEAF_PREFIX := clkbuf_leaf_
