# place and route with laypnr, which takes OpenROAD's command line, Tcl and flow variables
OPENROAD_EXE = /usr/local/bin/laypnr

# its placer's seed, pinned so that runs repeat
PNR_SEED = 1

# the tree builder spends skew on data paths unless bounded; half the specification's 0.6 ns stays for routing
# and the trees built by hand
CLOCK_TREE_ARGS = -max_skew 0.3

LAYOUT_ARGS = OPENROAD_EXE=$(OPENROAD_EXE) PNR_SEED=$(PNR_SEED) CLOCK_TREE_ARGS="$(CLOCK_TREE_ARGS)"
