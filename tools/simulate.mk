# SIMULATION
# $(call SIMULATE_RTL,FILE_LIST,TOP,PLUSARGS) compiles and runs at once, in four states. A netlist
# runs on the kit's cell models with their timing paths and checks off, from unknown flops.
SIMULATE_RTL = poppy sim -f $(1) --top $(2) --threads $(THREADS) $(3)
SIMULATE_NETLIST = poppy sim -f $(1) --top $(2) --threads $(THREADS) -nospecify $(3)
