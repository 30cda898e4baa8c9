# ----------------------------------------------------------------------------
# settings.mk : layout settings of the compact derivative
# ----------------------------------------------------------------------------
# Read only with GRADE=compact, after flow/settings.mk. Each value here
# replaces the 850 MHz block's for the derivative's own build, and every stage
# script is the frozen flow's unless a GRADE_SCRIPT_ entry names another. The
# figures are derived in doc/compact.rst, section 3.

COMPACT_DIR                    =  build/compact
FLOW_BUILD                     =  $(COMPACT_DIR)/flow

# ----------------------------------------------------------------------------
# Design: release 1.1's copy with the record-path mend, the derivative's constraints
# ----------------------------------------------------------------------------
COMPACT_RTL_DIR                =  build/record-path/src/rtl
export RTL_FILES               := $(COMPACT_RTL_DIR)/$(notdir $(RTL_PACKAGE)) \
                                  $(filter-out %/$(notdir $(RTL_PACKAGE)),$(sort $(wildcard $(COMPACT_RTL_DIR)/*.sv)))
export SDC_FUNC                =  compact/func.sdc
export SDC_SHIFT               =  compact/shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Release 1.1's balance of area and delay at 1.176 ns, RVT and LVT.
export SYNTH_GOAL              =  balanced

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die 187.164 x 125.550 um (23,498 um2), 449 rows. The utilization names the
# figure the die was sized for, release 1.1's start with scan flops, taps and
# macros (62.6%), rounded. The mended netlist starts at 64.3%.
export CORE_UTILIZATION        =  63
export CORE_SIZE               =  182.844 121.230

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The cluster stands against the north edge, so that the queue macro still
# fits below C2 and C3 with a halo above and below it.
export CLUSTER_EAST_SPACE      =  26
export CLUSTER_NORTH_SPACE     =  0.3

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The weak xp cells stay barred but for the HB delay cells, which hold repair
# needs.
export DONT_USE_CELLS          =  *x1p*_ASAP7* *xp2_* *xp25* *xp33* *xp5_* *xp75* INVxp67* NAND2xp67* \
                                  NOR2xp67* AOI31xp67* OAI31xp67* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# A repair at placement split rst_n's net and tied the first stage of its
# synchronizer to the pin past the port buffer, so the input port nets are
# kept from every repair.
export PORT_NETS_DONT_TOUCH    =  1

# ----------------------------------------------------------------------------
# Repair after the tree and at global route
# ----------------------------------------------------------------------------
# Hold is repaired to 20 ps at the fast corner, so that sign-off keeps at
# least 10 ps after routing and extraction.
export HOLD_MARGIN             =  20
export HOLD_BUFFER_PERCENT     =  15

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Beside the rebuilder and the lookup, and beside each interface edge at the
# median of its ports.
GRADE_SCRIPT_spares            =  grade/spares.tcl
export SPARE_EDGES             =  north:axi_* west:tile_cmd_* east:tri_* south:reg_*,rst_n,rst_reg_n
export SPARE_EDGE_INSET        =  12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Hold ECO on the routed block: a delay cell in front of each endpoint under
# 15 ps at the fast corner on extracted routes, where setup keeps 60 ps.
GRADE_SCRIPT_finish            =  grade/finish.tcl
export HOLD_ECO_MARGIN         =  15
export HOLD_ECO_SETUP_FLOOR    =  60
export HOLD_ECO_CELL           =  HB1xp67_ASAP7_75t_R
export HOLD_ECO_ROUNDS         =  3
