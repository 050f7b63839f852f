# Bank placement settings

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/../common/write_placed.tcl
export PLACE_DENSITY = 0.62
