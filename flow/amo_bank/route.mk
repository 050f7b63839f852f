# Bank clock tree and routing settings

# Clock tree: the gates' branches, then the trees from the clock ports, and repair after the
# constraints are read again on the built tree
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
export CTS_GATED_ARGS = -max_slew 30 -max_skew 30
export CTS_ARGS = -max_slew 30 -max_skew 30 -clk_nets clk

# Hold margin for the flat timing of the top, which reads hold inside a block a few ps worse
export HOLD_SLACK_MARGIN = 10

# Routed repair: setup at SS to this slack, and hold at FF to the hold margin
export ECO_SETUP_MARGIN = 0

# The stock report stage is long and reports nothing that sign-off does not
export SKIP_REPORT_METRICS = 1

# Keep the clock tree nets on the grade's clock layers
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/clock_layers.tcl
