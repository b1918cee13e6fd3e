# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_gate.tcl
# repair on global routes keeps these margins, since sign-off extracts its slow corner with 11% more RC
# (slew and load in percent, setup in ns)
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 10
export ROUTE_SETUP_MARGIN = 0.1
# worst setup slack at the slow corner that detailed routing may start from
export ROUTE_SETUP_FLOOR = -0.15

# fill cells only: the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
