.. ----------------------------------------------------------------------------
.. compact.rst : Gardiner-PA compact derivative, floorplan plan
.. ----------------------------------------------------------------------------

###################################
Gardiner-PA Compact Derivative
###################################

The compact derivative is release 1.1 of Gardiner-PA laid out again, from
synthesis to GDS, in a die at least 15% smaller than the 850 MHz block's. It
serves the GPU's cost-reduced derivative, which keeps four raster pipes at
850 MHz in a smaller tile, so each copy of the block gets a slot of at most
23,500 um\ :sup:`2`, still about 1.5 times wider than tall. The function, the
RTL and the testbench are release 1.1's: the derivative builds from the same
twice-patched sources as the 1.0 GHz grade and is judged by release 1.1's
testbench as it stands. The clocks, the port budgets and the other limits are
the 850 MHz block's. The pins stand on release 1.1's edges and in its order
along each edge, so that the derivative's top routes its buses the same way.

The frozen block, releases 1.0 and 1.1 and the 1.0 GHz grade are not changed
by the derivative. Every figure here is planned unless a run is named with it.
The SRAMs have typical-corner Liberty only, so every figure that rests on them
is an estimate.


=======================
1  Clocks and budgets
=======================

The clocks, uncertainties and port budgets are release 1.1's.

===================================  ============  ========================
Item                                 Value         Constraint
===================================  ============  ========================
clk                                  1.176 ns      ``func``
clk_reg                              10 ns         ``func``
both clocks in scan shift            10 ns         ``shift``
uncertainty, hold and setup          8 ps, 35 ps   both modes
tile command (west)                  470 ps        input and output delay
triangle output (east)               412 ps        input and output delay
AXI read and test pins               588 ps        input and output delay
register port (south)                4.5 ns        input and output delay
every port in scan shift             5 ns          input and output delay
===================================  ============  ========================

The reset gates of release 1.1 keep its bounds. In ``func`` the bound of one
clk period runs from ``rst_n`` to the four gated clk outputs and leaves, after
the port's budget, 706 ps for ``tile_cmd_ready``, 764 ps for ``tri_valid``
and 588 ps for ``axi_arvalid`` and ``axi_rready``. ``reg_ack``'s bound, and
every bound in ``shift``, ends at the gate's reset input, since one clk period
at the pin cannot express the 4.5 ns and 5 ns budgets. As in the 1.0 GHz
grade, synthesis keeps each gate as one AND cell under its RTL instance
(``u_tile_cmd_ready_gate`` and so on), and the constraints find its reset
input by the port that reaches it (``compact/func.sdc``).

The clock tree must keep insertion delay at most 350 ps and skew within 80 ps
at SS, and SLVT is held to at most 32% of the cells. The limits ask for hold
at FF with the 8 ps uncertainty and no negative slack. The derivative is
designed, as the 1.0 GHz grade is, to keep at least 10 ps of hold at FF in
sign-off, because flat timing at the GPU top reads hold inside a block 4 to
6 ps worse than the block alone.


==========================
2  Measured starting point
==========================

The plan starts from the following figures of release 1.1 and of the 1.0 GHz
grade, both laid out in the 850 MHz block's die of 202.50 x 136.62 um.

==========================================  =================  =============================
Figure                                      Value              Source
==========================================  =================  =============================
synthesized cells, release 1.1's settings   42,881             sign-off run 15
cell area after routing, scan and repair    7,920 um2          sign-off run 15
taps and end caps                           135 um2            layout run 7
19 macros                                   6,574 um2          plan, section 3
rows left by the macro halos                17,686 um2         layout run 7
global-route edges over derated capacity    69, all on M6      layout run 7
IR drop, VDD and VSS                        1.950%, 1.580%     sign-off run 15
block power at the workload                 92.04 mW (est.)    sign-off run 15
clock insertion, skew (own check)           274 to 308 ps,     release 1.1, runs/011
                                            33.1 ps
hold at FF in sign-off                      +4.9 ps            sign-off run 15
hold repairs after the tree, 20 ps margin   5,070 cells        1.0 GHz grade, layout run 10
==========================================  =================  =============================

The 69 M6 edges lie where the 512 bank read nets cross columns C2 and C3 on
their way to the read select in channel B (36 edges), and beside the queue
macro, whose own grid puts M5 straps at half the core pitch (20 edges). All
had free tracks, and detailed routing closed with no marker. The 1.0 GHz
grade showed that hold repair to 20 ps with the HB delay cells and a hold ECO
on the routes keeps more than 10 ps at sign-off, and that spare groups beside
each interface edge let a late change of an output stay on spares.


=====================
3  Floorplan
=====================

3.1  Die and core
-----------------

The die may cover at most 23,500 um\ :sup:`2`. At 1.5 to 1 that is a die of
187.7 x 125.2 um, or a core of 183.4 x 120.8 um inside the 2.16 um margin.
The height is set by the macro stack of section 3.3: the cluster, two halos
and the queue macro take 118.69 um, and the queue keeps its 2 um halo above
the core's south edge, so 120.69 um is the least core height. The core is 449
rows (121.23 um) tall, which leaves 0.54 um for the cluster's distance from
the north edge and for the macros' snap to the manufacturing grid, and the
width follows from the area.

===============================  ==========================  ===============
Item                             Derivation                  Value
===============================  ==========================  ===============
core height                      449 rows of 0.27 um         121.230 um
die height                       121.230 + 2 x 2.16          125.550 um
die width                        23,500 / 125.550, down to   187.164 um
                                 the 0.054 um site
core width                       187.164 - 2 x 2.16          182.844 um
die area                         187.164 x 125.550           23,498.4 um2
core area                        182.844 x 121.230           22,166.2 um2
aspect, die and core             1.49 and 1.51               about 1.5
reduction                        1 - 23,498.4 / 27,665.55    15.06%
===============================  ==========================  ===============

3.2  Utilization
----------------

Utilization counts standard cells with their scan flops, taps and macros over
the core area, as in the 850 MHz block. The requirements fixed the 850 MHz
block's outline at 53% starting utilization. At that figure the core would
need 26,180 um\ :sup:`2`, more than the derivative's whole die, so the
derivative's starting figure follows from its die and is 62.6%. Release 1.1's
synthesis gives about 7,180 um\ :sup:`2` of cells with scan flops. Routing
grows the cell area by the tree, the repairs and the port buffers, as it did
in release 1.1 (7,920 um\ :sup:`2` from 7,186), and the 20 ps hold margin adds
about 170 um\ :sup:`2` more, as in the 1.0 GHz grade.

=================================  ===============  ===============
Item                               Start            Final
=================================  ===============  ===============
standard cells                     7,180 um2        8,100 um2
taps and end caps                  120 um2          120 um2
macros                             6,574 um2        6,574 um2
utilization of 22,166 um2          62.6%            66.8%
cells over the rows left by halos  53%              59%
=================================  ===============  ===============

The last line is the density that placement and routing see. Release 1.1
routed at 45% of its rows, so the derivative is about a third denser in the
logic. The rows fall into four regions. The table gives each region's
contents and the density that it reached after routing in the trial layout of
section 4.1 (run 11), from which the plan's regions were read.

=====================  ===========  ===========================================  ==========
Region                 Rows (um2)   Contents                                     Run 11
=====================  ===========  ===========================================  ==========
west, 58 um wide       6,090        decoder, rebuilder, lookup, fetch and AXI    62%
                                    units, ring pair
south strip, 32 um     2,850        queue head, register port and file, reset    58%
tall                                and scan logic, spill of the lookup and
                                    the fill engine
channels A and B       1,940        bank addresses, fill write data, read        45%
                                    select
east, 24 um of rows    2,910        crossbar registers, output buffer            65%
=====================  ===========  ===========================================  ==========

The west region cannot hold the units west of the cluster at the average
density, so about 1,500 um\ :sup:`2` of their cells must spill into the south
strip, within 30 to 90 um of their partners, where the clock allows
1,141 ps between registers. The placement density target stays at 0.60, and
each region's density is read on the placed design before routing.

3.3  Bank cluster and queue
---------------------------

The bank cluster keeps release 1.1's four columns of four and its 15 um
channels, because the data flow inside it does not change: each bank's two
halves face each other across a channel that holds their address flops, fill
write data and first read select. Narrower channels would take the room that
the padded read select gates use in channel B. The cluster measures 96.9 x
86.7 um.

The queue macro stays below the line where C2 and C3 meet, with its pins west
toward the head logic at the mouth of channel A. Release 1.1 had 8 um of rows
above the cluster and 5.6 um below the queue. The derivative stands the
cluster 0.3 um below the core's north edge, and the stack is then the
following.

======================================  ==========
Part, north to south                    Height
======================================  ==========
space above the cluster                 0.30 um
cluster, four rows of 21.6 um and gaps  86.69 um
halos between cluster and queue         4.00 um
queue macro                             28.00 um
space below the queue                   2.24 um
total, the core height                  121.23 um
======================================  ==========

The space below the queue keeps its halo inside the core. Above the cluster
1.7 um of the top row's halo lies beyond the core's north edge, where no row
can stand, so the halo still keeps every cell 2 um from the macros. The rows
above the cluster in release 1.1 held AXI read-data registers, which now stand
at the channels' north mouths and west of the cluster.

The cluster stands 26 um from the core's east edge, 4 um closer than in
release 1.1, so that the west region keeps 58 um of rows. The east strip holds
the crossbar registers and the output buffer, about 1,380 um\ :sup:`2` of cells
after synthesis, which take 47% of its 24 x 121 um of rows before the port
buffers and the repairs. The west region holds the decoder, the rebuilder,
the lookup, the fetch and AXI units, with the ring pair.

3.4  Stream ring
----------------

The two ring macros stay in the north-west, 16 um from the core's west edge
and 2 um below its north edge, facing each other across the stream fetch logic,
because the stream beats arrive on the north edge above them.

3.5  Pins
---------

The pins keep release 1.1's edges, layers and order. The pin script places
them by query from the macros' positions, as in release 1.1, so their
positions follow the new outline.

=====  ======  =======================================  ===========================
Edge   Pins    Stretch                                  Pitch on each of 2 layers
=====  ======  =======================================  ===========================
west   66      30% to 70% of the die height (50 um)     1.52 um
east   418     2 um from either corner (121.6 um)       0.58 um, 12 M4 tracks
north  204     135 read pins from the west ring edge    read 1.83 um, AR 1.17 um
               to C4's west edge, 69 AR pins east of
               them
south  96      register port, clocks, resets, scan,     1.6 um or more
               ``clk`` at the middle
=====  ======  =======================================  ===========================

The east edge stays the densest, one pin per 0.29 um, against 0.32 um in
release 1.1. Each layer still has a pin on about every twelfth M4 track and
every ninth M6 track.

3.6  Power grid
---------------

The grid keeps release 1.1's layers and pitches: M5 and M6 at 5.4 um, M7 at
21.6 um, M8 at 21.0 um and M9 at 21.6 um, with the queue macro's own grid. The
block draws about the same power in 15% less area, and the static drop rises
with the current under each strap.

=======  ===========  =====================  ============
Rail     Release 1.1  Derivative, expected   Limit
=======  ===========  =====================  ============
VDD      1.950%       2.5% (est.)            3%
VSS      1.580%       2.05% (est.)           3%
=======  ===========  =====================  ============

The SRAMs keep their area and their 28.5 mW, so the whole loss of area falls
on the logic, whose 63.5 mW (est.) now stands on 22% fewer rows. Scaled by
that density, the worst drop, which lies in the logic, rises by about 30%.

The M9 straps, the block's supply pins, number nine pairs across 182.8 um
of core.

3.7  Clock
----------

The ``clk`` pin stays at the middle of the south edge, and the tree is built
as in release 1.1: LVT BUFx4, BUFx8 and BUFx12f with a BUFx16f root, wires
estimated on M5, trunks on M5 and M6 with double spacing, and the SRAM clock
pins on the register tree. The farthest sinks are the top-row banks' clock pins
in the channels' north mouths, 172 um from the clock pin along the routes'
directions (132 um straight), the AXI read registers under the north edge, and
the flops in the east strip's north-east corner, 213 um away. In release 1.1
the same sinks lay 4 to 11 um farther. The insertion delay is therefore
expected no longer than release 1.1's 274 to 308 ps, and the skew near its
33 ps.

3.8  Spare cells
----------------

Six spare groups of 15 gates and 2 flops stand beside the rebuilder and the
lookup, and beside each interface edge, 12 um inside the core at the median of
that edge's ports, as in the 1.0 GHz grade (``grade/spares.tcl``). In the
denser rows a late change of an output can then take spares close to its pin.

3.9  Hold
---------

Hold is repaired to 20 ps at the fast corner after the tree and at global
route, with the HB delay cells allowed, and a hold ECO on the routed database
puts a delay cell in front of every endpoint that keeps less than 15 ps on the
extracted routes, as in the 1.0 GHz grade. Sign-off is then expected to keep
more than 10 ps.

3.10  Crossbar nets
-------------------

The 512 bank read nets run from the macros' pins in channel A and channel B to
the read select in channel B and the crossbar registers east of the cluster.
M1 to M4 are blocked over the macros, M5 and M7 run north and south, so the
nets from channel A cross C2 and C3 on M6. That crossing has the same height
and the same nets as in release 1.1, so about 36 M6 edges are expected there
over the capacity derated by 25%, with free tracks, and about 20 beside the
queue macro. Release 1.1's other 13 edges lay over C1 and channel A. Over the
86.7 um of the crossing, M6 has 1,354 tracks, 1,162 beside the straps and 872
after the derate, for 256 read nets from channel A and the nets that cross
the block from west to east. The rest of the block is denser, so edges on M2
to M4 may exceed the derated capacity as well, and any such edge is read on
the congestion map before detailed routing.


=============
4  Results
=============

4.1  Layouts
------------

A trial layout (run 11) was routed before the review of section 3, to see
the macro stack fit the core, and the plan's regional densities were read on
it. It met timing and routed with no marker, but sign-off's electrical group
failed one item: the setup repair at placement had split ``rst_n``'s net and
joined the first stage of its synchronizer to the pin past the port buffer.
Layout run 12 keeps the input port nets from every repair and is the
derivative's layout. The table gives the layout tool's figures.

=======================  ===============  ===============
Figure                   Run 11 (trial)   Run 12
=======================  ===============  ===============
Setup, SS, placed        +45.6 ps         +45.6 ps
Setup, SS, routed        +51.5 ps         +75.3 ps
Hold, FF, routed         +15.4 ps         +15.1 ps
Hold ECO cells           3                1
M6 edges over derated    62               90
capacity
Router markers           0                0
Cells                    53,519           53,752
Cell area                8,027 um2        8,018 um2
Clock insertion, skew    265.8 to 319.5   257.0 to 292.1
(own check)              ps, 53.7 ps      ps, 35.0 ps
=======================  ===============  ===============

No layer but M6 goes over its derated capacity, and every such edge has free
tracks. In run 12 the congestion report's 90 marks lie 62 over C2 and C3, 25
over C1 and channel A, 2 beside the queue macro and 1 in the south strip (run
11: 52, 23 and 2 of 77), so the crossing of section 3.10 is where the plan put
it, and the queue's grid no longer crowds M6 as it did in release 1.1. The
crossing takes more edges than release 1.1's 36. The rows north of the
cluster, over which release 1.1 could route east and west on M4, are gone,
but which nets moved onto the crossing was not traced. The insertion delay
of run 11 reached 319.5 ps at the AXI read registers in channel B's north
mouth, 11 ps over release 1.1. Run 12, which differs only by the kept port
nets, placed them so that the tree reads 292.1 ps, within the plan's
expectation.

The regions of section 3.2 were read on run 11's placement and routed
database.

=====================  ==========  ==========  ==========
Region                 Rows        Placed      Routed
=====================  ==========  ==========  ==========
west                   6,087 um2   57.5%       61.7%
south strip            2,850 um2   55.1%       57.1%
channels               1,938 um2   42.5%       44.9%
east                   2,907 um2   59.3%       65.2%
all rows               13,781 um2  55.3%       59.1%
=====================  ==========  ==========  ==========

4.2  Sign-off
-------------

Sign-off run 24 of the clean ``make signoff`` (``runs/015_release_1_3.rst``)
signed off layout run 12 with ``signoff/gardiner_pa_compact.toml``: 30 checks
passed, with antenna, rebuilt, levels and record not applicable. The table
gives its worst slack in ps.

============  ======  =========  =========
Mode          Corner  Setup      Hold
============  ======  =========  =========
func          SS      +88.5      +42.0
func          TT      +331.1     +25.8
func          FF      +399.7     +15.3
shift         SS      +446.3     +42.0
shift         FF      +808.6     +15.3
============  ======  =========  =========

The worst setup path runs in the fetch unit from the read length into the
read address register, and the worst hold path is a scan link between two of
the fetch unit's beat response flops. Output setup keeps +151.2 ps at SS
(``axi_araddr[32]``) and output hold +55.4 ps at FF. The reset bounds keep
+249.2 ps (``axi_rready``), +291.2 ps (``axi_arvalid``), +342.0 ps
(``tri_valid``) and +345.9 ps (``tile_cmd_ready``) at SS against 588, 588, 764
and 706 ps. The other figures of the run are the following.

===================================  ===================  =============================
Figure                               Limit                Sign-off run 24
===================================  ===================  =============================
Mean clock arrival, SS, TT, FF       <= 350 ps            246, 182 and 147 ps
Clock skew, port skew at SS          <= 80, 58.8 ps       33.9, 17.6 ps
Clock slew at the sinks, TT          <= 60 ps             32.2 ps
Static drop, VDD and VSS (est.)      <= 3%                2.32% at bank 2's upper SRAM,
                                                          2.19% at bank 3's upper SRAM
Block power on the workload (est.)   none                 91.91 mW, 81.53 mW in SRAMs
Worst slew and capacitance, SS       320 ps, 23.04 fF     272 ps, 11.99 fF
Die area                             <= 23,500 um2        23,498 um2
Ports and pin order, release 1.1     unchanged            0 changes
Strip and list rate                  >= 0.99 a cycle      1.00 and 1.00
Coverage, lines and branches         >= 90%               100%, 100%
Mutants caught                       85%, 70%             29 of 30, 20 of 20
DRC, judged markers                  none                 0 in 50 of 247 windows
Equivalence with synthesis           proved               10,283 of 10,283 registers
RTL check                            matches              1 of 32,992 points on random
                                                          cycles, 0 differences
Faults of release 1.1                each caught          4 of 4
===================================  ===================  =============================

The drop is lower than the plan's estimate of 2.5% on VDD and higher than its
2.05% on VSS. Both worst nodes lie on SRAMs of column C2, not in the logic
that the plan expected to set the drop. The release run on the same layout is
sign-off run 25 (section 4 of ``runs/015_release_1_3.rst``).


==================
5  Integration
==================

5.1  Outline and pins
---------------------

The derivative's die is 187.164 x 125.550 um (23,498.4 um2) with a core of
182.844 x 121.230 um, 2.16 um inside it. The pins keep release 1.1's edges,
layers and order, so the top routes its buses as it does to release 1.1, but
they stand at new positions along the shorter edges. The table gives each
edge's stretch, measured from the die's south-west corner on layout run 12.

=====  ======  ============  ===================  ===================================
Edge   Pins    Layers        Stretch (um)         Ports
=====  ======  ============  ===================  ===================================
west   66      33 M4, 33 M6  y 38.03 to 87.50     ``tile_cmd_*``
east   418     209 M4,       y 2.12 to 123.41     ``tri_*``
               209 M6
north  204     103 M5,       x 18.64 to 141.80    135 read-channel pins (``axi_r*``)
               101 M7        x 144.59 to 184.86   69 address-channel pins
                                                  (``axi_ar*``)
south  96      50 M5, 46 M7  x 2.41 to 65.10      ``reg_*``
                             x 66.68 to 90.40     ``clk_reg``, ``rst_reg_n``,
                                                  ``scan_en``, ``scan_in*``
                             x 93.56              ``clk``
                             x 97.02 to 120.20    ``rst_n``, ``scan_out*``
=====  ======  ============  ===================  ===================================

The block routes signals on M1 to M7. M8 and M9 inside the outline carry its
power mesh, so the top routes no signal over the block on those layers.

5.2  Supply pins
----------------

The supply pins are the grid's M9 straps, 1.6 um wide and 121.25 um long
(y 2.15 to 123.40), nine for each rail at a 21.6 um pitch. The top connects
its grid to them.

=====  ==================================================================
Rail   Strap centres, x (um)
=====  ==================================================================
VDD    7.36, 28.96, 50.56, 72.16, 93.76, 115.36, 136.96, 158.56, 180.16
VSS    4.16, 25.76, 47.36, 68.96, 90.56, 112.16, 133.76, 155.36, 176.96
=====  ==================================================================

5.3  Clocks, budgets and resets
-------------------------------

The clocks, the port budgets and the reset bounds are release 1.1's (section
1), and so are the register port, the AXI master and the test pins, which the
integration notes of release 1.1 describe. The clock figures at the port
registers and the static drop are given in section 4.2.


=====================
6  Hand-off views
=====================

``make compact-views`` writes the derivative's views into
``build/compact/handoff`` from its routed database: the GDS, the LEF abstract,
Liberty and SPEF at SS, TT and FF (one session a corner, from the functional
SDC without the ports' driving cell), the netlist, and the SDC of both modes
(``compact/func.sdc`` and ``compact/shift.sdc``). As for release 1.1 and the
1.0 GHz grade, the timing model leaves out every exception with ``-to`` or
``-through``, so the reset bounds stand in the SDC, and the Liberty views keep
the paths from the resets to the gated outputs as combinational arcs.


======================================
7  Threshold voltage by stage
======================================

Synthesis of the 1.0 GHz grade gives 11% SLVT cells, and its routed block
2.65%. ``make vt-stages`` counts the cells of each threshold at every stage of
a layout (``flow/vt_by_stage.py``), and the table gives the counts.

======================  ===============================  ===============================
Stage                   1.0 GHz grade, run 10            Derivative, run 12
                        (RVT / LVT / SLVT, SLVT share)   (RVT / LVT, no SLVT)
======================  ===============================  ===============================
synthesis, floorplan    28,865 / 9,216 / 4,627, 10.8%    38,515 / 4,288
global placement        33,798 / 7,443 / 3,810, 8.5%     38,189 / 7,087
detailed placement      34,355 / 7,642 / 4,582, 9.8%     38,735 / 8,064
placement repair        37,471 / 5,741 / 2,995, 6.5%     42,146 / 4,668
tree and its repair     42,542 / 6,435 / 2,995, 5.8%     47,215 / 5,333
global route, repaired  46,893 / 5,007 / 1,413, 2.7%     48,399 / 5,352
routed, final           46,898 / 5,007 / 1,413, 2.65%    48,400 / 5,352
======================  ===============================  ===============================

The SLVT cells of the grade were not removed but swapped to slower
thresholds, at three steps that re-size the whole design: the timing-driven
global placement (960 to RVT and 1,597 to LVT), the setup repair after
placement (943 to RVT and 1,175 to LVT, with 801 of the port buffers that
detailed placement had made SLVT delay cells), and the setup repair at global
route (558 to RVT and 1,107 to LVT). At placement 40 endpoints and at global
route two were under their repair margins, and the repair then sizes every
cell for slack and area, also on paths that met, which swaps thresholds down
wherever the slack allows. About 10,600 cells were also added on the way,
nearly all RVT, most of them hold repairs after the tree, which would have
taken the share to 8.7% alone. Of the 4,627 SLVT cells of synthesis, 749 are
SLVT at the end. The derivative offers synthesis and repair only RVT and LVT,
as release 1.1 does, so it has no SLVT at any stage, and the same repairs
trade LVT for RVT.


=================
8  Open items
=================

The table lists what stands beside the derivative's sign-off.

==================================  ==================================================
Item                                Reason
==================================  ==================================================
Starting utilization                62.6%, not requirement 8's 53%, since the die of
                                    at most 23,500 um2 cannot hold a core at 53%
                                    (finding 22 of the design review).
Bounds at the gates' reset inputs   ``reg_ack``'s bound and every bound in ``shift``
                                    end at the gate, as in release 1.1.
Hold and power on SRAM views        The SRAMs' views are typical only, so the paths
                                    into them, the power and the drop are estimates.
RTL, testbench and reset caveats    as for release 1.1 (README, section 5).
==================================  ==================================================
