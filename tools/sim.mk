# SIMULATION
# One bench run in the simulator, four-state, and the same from a random start state.
SIM := poppy
.PHONY: sim-% sim-random-%
sim-%:
	$(SIM) sim -f tb/bench.f --top dint_tb --seed 1 +test=$* +period_ns=0.6975

sim-random-%:
	$(SIM) sim -f tb/bench.f --top dint_tb --seed 1 --two-state=random:7 --two-state-module dint_top +test=$* +period_ns=0.6975
