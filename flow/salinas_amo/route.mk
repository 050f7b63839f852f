# Top clock tree and routing settings

# Clock tree: the gates' branches, then the trees from the clock ports, and repair after the
# constraints are read again on the built tree
export PRE_CTS_TCL = $(DESIGN_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/bank_clocks.tcl
export LEVEL_SDC = $(SDC_FILE)
# The gates' branches are built of buffers alone, of the sizes that the tree builder picks for them
# (BUFx12f, BUFx16f, BUFx24). The stock flow copies each inverter of the clock network out to its
# loads after the hook that builds these branches, so an inverter in a branch became one copy per
# leaf, all driven by one cell: with the x3 clock gates, 73 ps at the copies' inputs in a bank and
# 114 ps at the top, against the 40-ps clock-path limit.
export CTS_GATED_BUFFERS = BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R
export CTS_GATED_ARGS = -max_slew 30 -max_skew 30 -buf_list "$(CTS_GATED_BUFFERS)"
# No wire of the tree runs more than 60 um between two of its cells. The tree builder's -max_slew is
# its aim at register clock pins; its trunks ran 84 to 99 um along the spine between cells and reached
# up to 47.3 ps at SS once routed, against the 40-ps clock-path limit.
export CTS_ARGS = -max_slew 30 -max_skew 30 -clk_nets {clk reg_clk} -distance_between_buffers 60

# Estimated slew to which the post-tree step sizes the tree's own cells up (flow/common/clock_slew_repair.tcl),
# 8 ps under the clock-path limit for what routing adds
export CLOCK_SLEW_TARGET = 32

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
