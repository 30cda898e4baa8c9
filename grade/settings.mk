# ----------------------------------------------------------------------------
# settings.mk : layout settings of the 1.0 GHz grade, over flow/settings.mk
# ----------------------------------------------------------------------------
# Read only with GRADE=1g, after flow/settings.mk. Each value here replaces
# the 850 MHz grade's for the grade's own build; every stage script is the
# frozen flow's unless a GRADE_SCRIPT_ entry names the grade's own. The reasons
# are in doc/grade_1g.rst, section 3.

GRADE_DIR                      =  build/grade
FLOW_BUILD                     =  $(GRADE_DIR)/flow

# ----------------------------------------------------------------------------
# Design: release 1.1's copy with the record-path mend, the grade's constraints
# ----------------------------------------------------------------------------
GRADE_RTL_DIR                  =  build/record-path/src/rtl
export RTL_FILES               := $(GRADE_RTL_DIR)/$(notdir $(RTL_PACKAGE)) \
                                  $(filter-out %/$(notdir $(RTL_PACKAGE)),$(sort $(wildcard $(GRADE_RTL_DIR)/*.sv)))
export SDC_FUNC                =  grade/func.sdc
export SDC_SHIFT               =  grade/shift.sdc

# Flops are RVT, clock buffers LVT (CTS_BUFFERS), and the logic takes RVT,
# LVT and SLVT as synthesis for delay and the repairs choose.
export CELL_VT                 =  RVT LVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_DONT_USE_850            :=  $(SYNTH_DONT_USE)
# Built for delay: at a free period the estimate of the layout comes to about
# 890 ps (RVT and LVT alone: 925 ps, with 7% more cells). LVT flops came to
# 830 ps but needed 8,961 hold repairs at 20 ps against 4,963 for RVT ones.
export SYNTH_GOAL              =  speed
export SYNTH_EFFORT            =  high
export SYNTH_DONT_USE          =  $(SYNTH_DONT_USE_850) DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Each of the two second-level scan_en nets spans half the die to 16 buffers.
# With BUFx4 sign-off read 361 ps of slew at their far ends, against 271 ps
# with BUFx8 and 436 ps with BUFx12f, whose larger inputs load the same nets.
export SCAN_ENABLE_BUFFER      =  BUFx8_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# The weak xp cells stay barred but for the HB delay cells, which hold repair
# needs: one HB replaces a chain of buffers on a scan link.
export DONT_USE_CELLS          =  *x1p*_ASAP7* *xp2_* *xp25* *xp33* *xp5_* *xp75* INVxp67* NAND2xp67* \
                                  NOR2xp67* AOI31xp67* OAI31xp67* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
export PLACE_SETUP_MARGIN      =  30

# ----------------------------------------------------------------------------
# Repair after the tree and at global route
# ----------------------------------------------------------------------------
# Hold is repaired to 20 ps at the fast corner, so that sign-off keeps at
# least 10 ps with the routes' and the extraction's spread.
export SETUP_MARGIN            =  15
export HOLD_MARGIN             =  20
export HOLD_BUFFER_PERCENT     =  15
export ROUTE_SETUP_MARGIN      =  10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups beside the rebuilder and the lookup, as in the 850 MHz grade, and one
# beside each interface edge: AXI north, tile command west, triangle output
# east, register port and resets south. An edge group stands at the median of
# its ports along the edge, SPARE_EDGE_INSET um inside the core.
GRADE_SCRIPT_spares            =  grade/spares.tcl
export SPARE_EDGES             =  north:axi_* west:tile_cmd_* east:tri_* south:reg_*,rst_n,rst_reg_n
export SPARE_EDGE_INSET        =  12

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# SLVT cells sit on their own implant, so their gaps take SLVT fillers.
export FILL_CELLS              =  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L \
                                  FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Hold ECO on the routed block: a delay cell in front of each endpoint under
# 15 ps at the fast corner on extracted routes, where setup keeps 60 ps.
GRADE_SCRIPT_finish            =  grade/finish.tcl
export HOLD_ECO_MARGIN         =  15
export HOLD_ECO_SETUP_FLOOR    =  60
export HOLD_ECO_CELL           =  HB1xp67_ASAP7_75t_R
export HOLD_ECO_ROUNDS         =  3
