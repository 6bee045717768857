# SIMULATION
# $(call SIMULATE_RTL,FILE_LIST,TOP,PLUSARGS) compiles and runs at once, in four states. A netlist
# runs on the kit's cell models with their timing paths and checks off, from unknown flops.
SIMULATE_RTL = poppy sim -f $(1) --top $(2) --threads $(THREADS) $(3)
SIMULATE_NETLIST = poppy sim -f $(1) --top $(2) --threads $(THREADS) -nospecify $(3)
# $(call SIMULATE_RTL_RANDOM,FILE_LIST,TOP,PLUSARGS,MODULE,SEED) runs MODULE and all below it in two
# states, from a start state drawn with SEED, as the silicon starts its registers. The design's
# assertions are dropped, since a drawn state can break them before the first reset.
SIMULATE_RTL_RANDOM = poppy sim -f $(1) --top $(2) --threads $(THREADS) --no-assert --two-state=random:$(5) --two-state-module $(4) $(3)
