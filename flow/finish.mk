# last repair on the routed layout (flow/scripts/eco.tcl), margins in percent of each limit and in ns
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
export ECO_SETUP_MARGIN = 0.03
# rounds of repair and reroute at most
export ECO_ROUNDS = 3
