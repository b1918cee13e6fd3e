# place and route with laypnr, which takes OpenROAD's command line, Tcl and flow variables
OPENROAD_EXE = /usr/local/bin/laypnr

# its placer's seed, pinned so that runs repeat
PNR_SEED = 1

LAYOUT_ARGS = OPENROAD_EXE=$(OPENROAD_EXE) PNR_SEED=$(PNR_SEED)
