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

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export MACRO_HALO              =  2
export BANK_CHANNEL_WIDTH      =  15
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
# Picture
# ----------------------------------------------------------------------------
export PICTURE_RESOLUTION      =  0.2
