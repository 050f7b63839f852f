# Top clock tree and routing settings

# Clock tree: the gates' branches, then the trees from the clock ports, and repair after the
# constraints are read again on the built tree
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/bank_clocks.tcl
export LEVEL_SDC = $(SDC_FILE)
export CTS_GATED_ARGS = -max_slew 30 -max_skew 30
export CTS_ARGS = -max_slew 30 -max_skew 30 -clk_nets {clk reg_clk}

# Mean clock insertion of a bank's registers from its clock pin at SS, from the bank's sign-off (215 ps),
# which sets the arrival that the bank pins are balanced to
export BANK_CLOCK_INSERTION = 215

export HOLD_SLACK_MARGIN = 10

# Routed repair: setup at SS to this slack, and hold at FF to the hold margin
export ECO_SETUP_MARGIN = 0

# The banks' layouts go into the GDS
export ADDITIONAL_GDS = $(BANK_VIEWS)/6_final.gds

export SKIP_REPORT_METRICS = 1

# Keep the clock tree nets on the grade's clock layers, and route them first
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/clock_layers.tcl
export PRE_DETAIL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/clock_first.tcl
