# ----------------------------------------------------------------------------
# settings.mk : layout settings of the block, by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_TOP              =  gardiner_pa
export PLATFORM_DIR            ?= $(FLOW_HOME)/platforms/asap7
export MACRO_NAMES             =  fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export CELL_VT                 =  RVT LVT
export SDC_FUNC                =  constraints/func.sdc
export SDC_SHIFT               =  constraints/shift.sdc

RTL_PACKAGE                    =  rtl/gardiner_pa_pkg.sv
export RTL_FILES               ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Flops without a scan twin and scan flops themselves are barred, so every
# register maps to DFFHQN and the layout swaps it for SDFH.
export SYNTH_DONT_USE          =  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION        =  53
export CORE_ASPECT             =  1.5
export CORE_MARGIN             =  2.16
# Outline fixed at RTL freeze (53.00% with the netlist of commit b7bde4d)
export CORE_SIZE               =  198.180 132.300

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export MACRO_HALO              =  2
export BANK_CHANNEL_WIDTH      =  15
export BANK_ROW_GAP            =  0.096
export CLUSTER_EAST_SPACE      =  30
export CLUSTER_NORTH_SPACE     =  8
export RING_WEST_SPACE         =  16
export RING_NORTH_SPACE        =  2
export RING_CHANNEL_WIDTH      =  15

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_LAYERS_EAST_WEST    =  M4 M6
export PIN_LAYERS_NORTH_SOUTH  =  M5 M7

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
export TAP_CELL                =  TAPCELL_ASAP7_75t_R
export TAP_DISTANCE            =  25

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       =  M2
export MAX_ROUTING_LAYER       =  M7
export DONT_USE_CELLS          =  *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
export PLACE_DENSITY           =  0.60
export CELL_PAD_SITES          =  1
export READ_SELECT_PAD_SITES   =  8
export SLEW_MARGIN             =  10
export CAP_MARGIN              =  10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 6 hold the clk flops and chain 7 the clk_reg flops.
export SCAN_CHAINS             =  8
export SCAN_BAND_HEIGHT        =  2.7
export SCAN_ENABLE_BUFFER      =  BUFx4_ASAP7_75t_R
export SCAN_ENABLE_FANOUT      =  24

# ----------------------------------------------------------------------------
# Placement timing repair
# ----------------------------------------------------------------------------
# Margins in ps; the tree and the routes take back some of the setup margin.
export PLACE_SETUP_MARGIN      =  30

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export CTS_BUFFERS             =  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER         =  BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW            =  40
export CTS_CLUSTER_SIZE        =  24
export CTS_CLUSTER_DIAMETER    =  40
export CLOCK_WIRE_LAYER        =  M5
export CLOCK_TRUNK_LAYERS      =  M5-M6
export MACRO_CLOCK_PINS        =  clk wclk rclk
export MACRO_CLOCK_BUFFER      =  BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------------
export SETUP_MARGIN            =  15
export HOLD_MARGIN             =  10
export HOLD_BUFFER_PERCENT     =  10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
export SPARE_UNITS             =  u_rebuilder u_lookup
export SPARE_GATES             =  NAND2x1 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NOR2x1 INVx2 INVx2 INVx2 \
                                  AO22x1 AO22x1 OAI21x1 XOR2x1 XOR2x1 AND2x2
export SPARE_FLOPS             =  SDFHx1 SDFHx1
export SPARE_VT                =  R

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export ROUTE_ADJUSTMENT        =  0.25
export ROUTE_SETUP_MARGIN      =  10
export CLOCK_TRUNK_NDR_LAYERS  =  M5:M6
export MACRO_EDGE_VIA_LAYER    =  V4
export MACRO_EDGE_STRIP        =  0.1
export DETAIL_ROUTE_ITERATIONS =  64
export FILL_CELLS              =  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
export ECO_SWAP_ROUNDS         =  4

# ----------------------------------------------------------------------------
# Reset ECO
# ----------------------------------------------------------------------------
# Each gate is OUTPUT:RESET:SPARE, or OUTPUT:RESET:site for a new cell in the
# filler sites beside the output buffer. tri_valid, axi_arvalid and axi_rready
# miss their budgets through the spares, which stand 170 to 225 um away.
export RESET_GATES             =  tile_cmd_ready:rst_n:spare_u_rebuilder_14 \
                                  tri_valid:rst_n:site \
                                  axi_arvalid:rst_n:site \
                                  axi_rready:rst_n:site \
                                  reg_ack:rst_reg_n:spare_u_lookup_9
export RESET_GATE_CELL         =  AND2x2_ASAP7_75t_R
export RESET_BUFFER_CELL       =  BUFx4f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------
# The kit's SRAMs have no layout and stay empty cells, black boxes to sign-off.
export GDS_EMPTY_CELLS         =  fake(ram|regfile).*

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
export PICTURE_RESOLUTION      =  0.2
