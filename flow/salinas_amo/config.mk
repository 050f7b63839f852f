# Top flow settings

export DESIGN_NAME = salinas_amo
export DESIGN_NICKNAME = salinas_amo
export PLATFORM = asap7

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/salinas_amo/synth/salinas_amo.v
export SDC_FILE = $(BUILD_DIR)/salinas_amo/synth/salinas_amo.sdc

# Cells, the placed bank's views and corners
export BANK_VIEWS = $(BUILD_DIR)/amo_bank/results/asap7/amo_bank/base
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(BANK_VIEWS)/amo_bank.lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/amo_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/amo_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/amo_bank_fast.lib
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(BANK_VIEWS)/amo_bank_typ.lib
export GDS_ALLOW_EMPTY = fake.*

# Plain flops with Q have no scan twin, and the clock gates stay as instantiated.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG*

# Floorplan: two rows of four banks about a spine of 280 rows of 0.27 um.
# The core starts on the 0.432-um grid, common to the sites and to the M3 and M5 tracks.
export DIE_AREA = 0 0 577.152 246.78
export CORE_AREA = 0.432 0.27 576.72 246.51
override export MAKE_TRACKS = $(DESIGN_DIR)/tracks.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# Rows stop 2 um beside a bank, where the grid's halo about the bank ends, which leaves rows of
# 6.08 um in each 10.08-um channel for the north and south ports' buffers, and 2 um off its port edge
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2

# M7 supply straps: a pair every 2.88 um on free tracks, VDD first and VSS 0.064 um east of it.
# The first VDD strap stands at x = 2.000 um, which keeps every strap 0.58 um or more from the ends of the
# banks' M6 straps.
export M7_STRAP_PITCH = 2.88
export M7_STRAP_START = 2.000

# The hand-off abstract keeps the top's own M7 shapes, because chip integration routes over the top on
# the reserved M7 tracks between its straps, and closes every other layer that the top uses.
export ABSTRACT_OPEN_LAYERS = M7

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER = M7

# Placement, clock tree and routing settings stay in their own files, so that a change there reruns
# only the stages from it on
include $(dir $(lastword $(MAKEFILE_LIST)))place.mk
include $(dir $(lastword $(MAKEFILE_LIST)))route.mk
