# four-state simulator of the project's own simulations
export SIMULATOR = poppy sim -nospecify --threads 1

# A random two-state start of the whole design, SEED replaced by the run's seed. The cells' specify blocks are left
# out, which the simulator needs before it can draw a netlist's state again during the run. The include folder
# holds the macro DRAW_STATE(seed, scope), which draws every register and memory under scope afresh.
export RANDOM_START = --two-state=random:SEED --two-state-module pimc --two-state-untimed +incdir+$(CURDIR)/tools
