# ----------------------------------------------------------------------------
# settings.mk : layout settings of the low-power release
# ----------------------------------------------------------------------------
# Read only with GRADE=lp, after flow/settings.mk. Each value here replaces
# the 850 MHz block's for the release's own build, and every stage script is
# the frozen flow's unless a GRADE_SCRIPT_ entry names another. The outline,
# the pins and the macro places are release 1.1's (flow/settings.mk). The
# figures are derived in doc/low_power.rst.

LP_DIR                         =  build/lp
FLOW_BUILD                     =  $(LP_DIR)/flow

# ----------------------------------------------------------------------------
# Design: the copy with the macro clock gates, the release's constraints
# ----------------------------------------------------------------------------
LP_RTL_DIR                     =  build/lp/src/rtl
export RTL_FILES               := $(LP_RTL_DIR)/$(notdir $(RTL_PACKAGE)) \
                                  $(filter-out %/$(notdir $(RTL_PACKAGE)),$(sort $(wildcard $(LP_RTL_DIR)/*.sv)))
export SDC_FUNC                =  lp/func.sdc
export SDC_SHIFT               =  lp/shift.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Release 1.1's balance of area and delay at 1.176 ns, RVT and LVT.
export SYNTH_GOAL              =  balanced

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The weak xp cells stay barred but for the HB delay cells, which hold repair
# needs.
export DONT_USE_CELLS          =  *x1p*_ASAP7* *xp2_* *xp25* *xp33* *xp5_* *xp75* INVxp67* NAND2xp67* \
                                  NOR2xp67* AOI31xp67* OAI31xp67* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*

# A repair at placement can split rst_n's net past its port buffer, so the
# input port nets are kept from every repair.
export PORT_NETS_DONT_TOUCH    =  1

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The macro gates are taken off the tree before it is built and hung on the
# input net of the flops' leaf buffer nearest to their macros afterwards, as
# release 1.1 hung the macros. Each drives its macros through a buffer of
# MACRO_CLOCK_BUFFER at their pins. The gate cell is LVT for its delay: as
# ICGx4 RVT driving two 25 fF pins itself, it took 113 ps and gave 207 ps of
# slew at SS in the first layout.
GRADE_SCRIPT_clock_tree        =  lp/clock_tree.tcl
export MACRO_GATE_CELL         =  ICGx2_ASAP7_75t_L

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

# The first layout with the hold ECO (run 14) left six markers on M4 at a
# ring macro's pin, where a delay cell's net was routed without the macro
# edge strips, so the ECO's routes get them too.
export HOLD_ECO_EDGE_STRIPS    =  1
