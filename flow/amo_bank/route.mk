# Bank clock tree and routing settings

# Clock tree: the gates' branches, then the trees from the clock ports, and repair after the
# constraints are read again on the built tree
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../common/cts_repair.tcl
export LEVEL_SDC = $(SDC_FILE)
# The gates' branches are built of buffers alone, of the sizes that the tree builder picks for them
# (BUFx12f, BUFx16f, BUFx24). The stock flow copies each inverter of the clock network out to its
# loads after the hook that builds these branches, so an inverter in a branch became one copy per
# leaf, all driven by one cell: with the x3 clock gates, 73 ps at the copies' inputs in a bank and
# 114 ps at the top, against the 40-ps clock-path limit.
export CTS_GATED_BUFFERS = BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_GATED_ARGS = -max_slew 30 -max_skew 30 -buf_list "$(CTS_GATED_BUFFERS)"
export CTS_ARGS = -max_slew 30 -max_skew 30 -clk_nets clk

# Hold margin for the flat timing of the top, which reads hold inside a block a few ps worse
export HOLD_SLACK_MARGIN = 10

# Routed repair: setup at SS to this slack, and hold at FF to the hold margin
export ECO_SETUP_MARGIN = 0

# The stock report stage is long and reports nothing that sign-off does not
export SKIP_REPORT_METRICS = 1

# Keep the clock tree nets on the grade's clock layers
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../../tools/hooks/clock_layers.tcl
