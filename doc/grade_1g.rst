.. ----------------------------------------------------------------------------
.. grade_1g.rst : Gardiner-PA 1.0 GHz speed grade
.. ----------------------------------------------------------------------------

###############################
Gardiner-PA 1.0 GHz Speed Grade
###############################

The 1.0 GHz grade is release 1.1 of Gardiner-PA, the primitive-list assembler
with the reset gates on its handshake outputs, implemented again from
synthesis to GDS for a 1.0 ns core clock. It serves the GPU's faster bin, whose
four raster pipes run at 1.0 GHz. The outline, the pins and their order are
release 1.1's, so the GPU top can take either grade in the same slot. The
function is release 1.1's exactly: the grade builds from the same twice-patched
sources and is judged by release 1.1's testbench as it stands.

The 850 MHz grade (the frozen block, release 1.0 and release 1.1) is not
changed by this grade and is still built by make. Every figure here is planned
unless a run is named with it. The SRAMs have typical-corner Liberty only, so
every figure that rests on them is an estimate.


=======================
1  Clocks and budgets
=======================

1.1  Clocks
-----------

The register port keeps its 100 MHz clock, and scan shift keeps 10 ns on both
clocks. Uncertainty is jitter and margin in absolute terms, so it is the 850 MHz
grade's.

=========  ============  ============  ==========================
Clock      850 MHz       1.0 GHz       Uncertainty (hold, setup)
=========  ============  ============  ==========================
clk        1.176 ns      1.000 ns      8 ps, 35 ps
clk_reg    10 ns         10 ns         8 ps, 35 ps
shift      10 ns         10 ns         8 ps, 35 ps
=========  ============  ============  ==========================

1.2  Port budgets
-----------------

Each interface keeps the share of the period that the 850 MHz grade gives it,
so the neighbours' own budgets scale with the clock. The table gives the delay
outside the block, which the constraints set as input and output delay.

=======================  =========  ========  =========
Interface                Share      850 MHz   1.0 GHz
=======================  =========  ========  =========
Tile command (west)      40%        470 ps    400 ps
Triangle output (east)   35%        412 ps    350 ps
AXI read (north)         50%        588 ps    500 ps
Other functional ports   50%        588 ps    500 ps
Register port (south)    45% of     4.5 ns    4.5 ns
                         clk_reg
Every port in shift      50%        5 ns      5 ns
=======================  =========  ========  =========

The crossings between clk and clk_reg keep their bound of one clk period, now
1.0 ns, as do the paths from the reset inputs to the first stages of their
synchronizers.

1.3  Reset bounds
-----------------

A neighbour must see a gated output low at the second edge of its clock after
the fall of the reset. One clk period minus the port's budget leaves the time
from ``rst_n`` to the port. In ``func`` the bound of 1.0 ns is counted to the
ports, so the output delay takes off the budget.

================  ============  ===========  =========
Output            Reset         850 MHz      1.0 GHz
================  ============  ===========  =========
tile_cmd_ready    rst_n         706 ps       600 ps
tri_valid         rst_n         764 ps       650 ps
axi_arvalid       rst_n         588 ps       500 ps
axi_rready        rst_n         588 ps       500 ps
reg_ack           rst_reg_n     5.5 ns       5.5 ns
================  ============  ===========  =========

The limits cap any bound at one clk period, 1.0 ns. The register requester
leaves ``reg_ack`` 5.5 ns, which no bound of 1.0 ns to the port can state
against its 4.5 ns budget, so the bound from ``rst_reg_n`` ends at the reset
input of the gate, as in release 1.1. In ``shift`` the ports' 5 ns budgets leave
no room either, and all five bounds end at the gates' reset inputs. The gates
are named by their RTL instances (``u_tile_cmd_ready_gate`` and so on). Each is
kept as one AND cell under its instance, and the constraints take as its reset
input the one input that the reset port reaches, so that no bound ends a
functional path.

1.4  Clock tree, threshold voltage and hold
-------------------------------------------

The limits of the 850 MHz grade stand: insertion delay at most 350 ps and skew
within 80 ps at the slow corner, SLVT at most 32% of the cells, and hold judged
at the fast corner. Hold is repaired to leave at least 10 ps at the fast corner
in sign-off, because flat timing at the GPU top reads hold inside a block 4 to
6 ps worse than the block alone.


===========================================
2  Release 1.1 at 1.0 ns
===========================================

Release 1.1's routed database was timed at a 1.0 ns period with the grade's
budgets, at the slow corner on extracted routes, before any layout of the grade
(``grade/probe.tcl``). 1,102 setup endpoints are negative, the worst by
165.2 ps, with a total of -48.1 ns.

==================  =========  ==========
Endpoint unit       Negative   Worst (ps)
==================  =========  ==========
u_lookup            674        -91.2
u_rebuilder         271        -165.2
u_decoder           65         -83.8
u_banks (SRAMs)     48         -32.3
u_queue             20         -97.1
u_fetch             17         -70.5
u_reg_file          7          -72.4
==================  =========  ==========

Every negative path starts at a flop. 48 end at SRAM inputs (24 bank address
and data inputs from the lookup, 24 at the queue's macro), and none starts at
an SRAM output or a port. The slack spreads as follows.

====================  ==========
Slack (ps)            Endpoints
====================  ==========
-175 to -150          5
-150 to -125          37
-125 to -100          55
-100 to -75           106
-75 to -50            207
-50 to -25            253
-25 to 0              439
====================  ==========

The worst paths run in the rebuilder from the chunk register through six full
adders (FAx1) of the delta accumulation and two of release 1.0's RVT spare
gates to the item register: 1,090 ps of data path with 25 cells. The
lookup's paths run from the tag compare through the allocation into the
reference counts. Release 1.1 was synthesized at medium effort for a balance
of area and delay at 1.176 ns with RVT and LVT, so the shortfall is spread over
many paths of moderate depth and is a matter of mapping and threshold, not of
pipeline depth.


=========================
3  Implementation plan
=========================

3.1  Synthesis for delay
------------------------

Synthesis builds for delay at high effort with RVT, LVT and SLVT offered. Trial
syntheses of the copy, before any layout, gave these estimates of the layout's
period.

==============================================  =========  ========  ==========
Synthesis                                       Period     Cells     SLVT share
==============================================  =========  ========  ==========
Balanced, medium effort (release 1.1's)         996 ps     42,782    7%
Delay, high effort, RVT and LVT                 925 ps     46,040    0%
Delay, high effort, RVT, LVT and SLVT           798 ps     43,156    13%
Same, flops held to LVT                         831 ps     43,710    --
Same, flops held to RVT (the grade)             892 ps     42,727    11%
==============================================  =========  ========  ==========

All five were built from the copy with the grade's constraints, the first with
SLVT offered as well.

Delay mapping with SLVT offered gains about 100 to 200 ps over release 1.1's
settings by the estimate, for under 1% of area. SLVT is used where the mapping
needs it. The plan expected the repairs to take it only for a path that
misses, but the setup repairs at placement and at global route re-size the
whole design once any endpoint misses its margin, and they swapped most SLVT
cells to LVT and RVT: the routed grade keeps 1,413 SLVT cells (2.65%) of the
4,627 of synthesis (10.8%). The counts by stage and their cause are given in
the Gardiner-PA Compact Derivative document, section 7.

3.2  Threshold mix
------------------

Flops are RVT, clock buffers LVT, and the logic takes what synthesis and repair
choose. LVT flops were 60 ps faster by the estimate, but at the grade's hold
margin of 20 ps they needed 8,961 hold repairs against 4,963 for RVT flops, most
of them on scan links, where the LVT flop's short clock-to-output meets the
next flop's hold. The hold repair may use the kit's HB delay cells, which the
850 MHz grade bars with the other weak cells, so that one delay cell replaces a
chain of buffers on a scan link.

3.3  Clock tree
---------------

The tree is built as in the 850 MHz grade: LVT BUFx4, BUFx8 and BUFx12f with a
BUFx16f root, wires estimated on M5, trunks on M5 and M6 with double spacing,
and the SRAMs' clock pins on the register tree. Release 1.1's tree gives 274.3
to 307.5 ps of insertion and 33.1 ps of skew, so the 350 ps limit is met with
the same structure, and a shorter clock does not change it.

3.4  Macros and pins
--------------------

The macros stay where release 1.1 has them. No negative path starts at an SRAM,
the 48 SRAM-input endpoints miss by at most 97 ps and shorten with the logic,
and the read data pins on the north edge are placed from the macros' positions,
so moving a macro would move pins that the GPU top holds. The floorplan check
holds every macro's place and orientation, and every edge's pins and their
order, to release 1.1's routed DEF (``make check-floorplan-grade``).

3.5  Spares
-----------

Release 1.1 needed four new cells in filler sites, because the spares stood only
beside the rebuilder and the lookup, 170 to 225 um from the outputs that
changed. The grade has six spare groups of 15 gates and 2 flops each: beside
the rebuilder and the lookup, and beside each interface edge, 12 um inside the
core at the median of its ports (AXI north, tile command west, triangle output
east, register port and resets south).

3.6  Hold
---------

The 850 MHz grade signs off at +5 ps at the fast corner on ``scan_in[7]``, with
a repair margin of 10 ps in the flow. The grade repairs hold to 20 ps in the
flow, after the tree and again at global route, so that sign-off keeps at least
10 ps.


=============
4  Results
=============

4.1  Layout
-----------

The first layout of the plan met every target (layout run 10, commit
``54237a4``, ``runs/012_grade_1g.rst``). Two trial runs before it
stopped in hold repair after the tree: with LVT flops, 8,961 endpoints missed
20 ps and the repair used up its 10% of buffers, and with RVT flops and the
weak cells barred, 4,963 did. With the HB delay cells the repair needed 5,070
cells and left +19.2 ps. The table gives the layout tool's figures by stage.

=======================  ===========  ==========  ======  ==========
Stage                    Setup, SS    Hold, FF    Cells   Cell area
=======================  ===========  ==========  ======  ==========
Placement repair         +72.0 ps     --          46,207  7,529 um2
Tree and repair          +35.4 ps     +19.2 ps    51,972  7,959 um2
Global route, repaired   +33.2 ps     +16.2 ps    53,313  8,094 um2
Routed, hold ECO         +53.4 ps     +16.4 ps    53,318  8,094 um2
=======================  ===========  ==========  ======  ==========

Detailed routing ended with no marker and no antenna violation. The routes
took the worst hold to +8.3 ps on ``scan_in[7]``, so a hold ECO on the routed
database puts an HB delay cell in front of each endpoint under 15 ps and
reroutes only the split nets. It placed five cells. Utilization is 56% of the
core with the macros.

4.2  Sign-off timing
--------------------

Sign-off's timing groups (slack, electrical, clocks, corners and frozen, run on
layout run 10 before the whole run) give these worst slacks in ps. The whole
sign-off run 16 of the clean ``make signoff`` read the same figures on the same
layout (``runs/013_release_1_2.rst``).

============  ======  =========  =========
Mode          Corner  Setup      Hold
============  ======  =========  =========
func          SS      +64.0      +46.2
func          TT      +229.1     +28.5
func          FF      +286.8     +14.1
shift         SS      +298.4     +46.2
shift         FF      +650.4     +14.1
============  ======  =========  =========

The worst setup path runs in the rebuilder from the chunk register into the
current-record register, and the next ones in the fetch address, the lookup's
reference counts and the fill pointer, all within 2.2 ps of it. The worst hold
path is an AXI read data register into bank 6's upper macro (an estimate, on
the SRAM's typical view), and the worst without an SRAM is ``reg_wdata[19]``
at +15.1 ps. Hold therefore keeps more than the 10 ps that the grade asks
for. The reset bounds keep +165.5 ps (``axi_arvalid``), +171.9 ps
(``axi_rready``), +246.6 ps (``tri_valid``) and +298.4 ps
(``tile_cmd_ready``) at SS.

4.3  Own checks
---------------

The project's own checks ran on the routed database of run 10.

================================  ===================  =====================
Check                             Limit                Result
================================  ===================  =====================
Clock insertion, SS, extracted    <= 350 ps            259.2 to 292.7 ps
Clock skew                        <= 80 ps             33.4 ps
SLVT share                        <= 32%               2.65% of 53,318 cells
Scan shift, eight chains          every chain          8 passed, 0 failed
Four-state reset, RTL             every check          15 passed, 0 failed
Four-state reset, routed          every check          15 passed, 0 failed
Routed netlist against the RTL    equal                equivalent
Workload, strip, routed netlist   >= 0.99 a cycle      1,504 in 1,504 cycles
Workload, list, routed netlist    >= 0.99 a cycle      1,500 in 1,500 cycles
================================  ===================  =====================

4.4  Power
----------

The project's estimate (``make grade-power``) times both grades' routed
databases at TT at their own clocks, with every net at 0.1 transitions a clk
cycle, and adds each SRAM's figure from the specification to its Liberty power.
It is an estimate on the SRAMs' abstract models.

======================  ==========  ==========
Figure                  850 MHz     1.0 GHz
======================  ==========  ==========
Internal                65.06 mW    76.45 mW
Switching               8.08 mW     9.57 mW
Leakage                 2.46 mW     2.47 mW
SRAMs, specification    28.50 mW    33.63 mW
Total                   104.09 mW   122.12 mW
======================  ==========  ==========

Dynamic power rises by 17%, as the clock does, and leakage is about the same
in both grades.


=====================
5  Hand-off views
=====================

``make grade-views`` writes the grade's views into ``build/grade/handoff``
from the routed database of run 10: the GDS, the LEF abstract, Liberty and SPEF
at SS, TT and FF (one session a corner, from the functional SDC without the
ports' driving cell), the netlist, and the SDC of both modes. The Liberty views
hold the paths from ``rst_n`` to ``tile_cmd_ready``, ``tri_valid``,
``axi_arvalid`` and ``axi_rready``, and from ``rst_reg_n`` to ``reg_ack``, as
combinational arcs with their delays, so the GPU top can time the reset bounds
against them. The bounds themselves are constraints and stand in the grade's
SDC, which the top reads. The timing model leaves out every exception with
``-to`` or ``-through``, as the 850 MHz grade's does: the crossings' bounds to
the synchronizers' first stages, the false hold paths and the bounds that end
at the gates' reset inputs. Paths inside the block that these exceptions relax
are therefore timed tighter in the model than in the SDC.


=================
6  Open items
=================

The table lists what stands beside the grade's sign-off.

==================================  ==================================================
Item                                Reason
==================================  ==================================================
Bounds at the gates' reset inputs   ``reg_ack``'s bound and every bound in ``shift``
                                    end at the gate, because one clk period at the pin
                                    cannot express the 4.5 ns and 5 ns budgets, so the
                                    gate and its output buffer are timed only on the
                                    output's clocked path.
Hold on SRAM inputs                 The worst hold path ends at an SRAM input, whose
                                    view is typical only, so that figure is an
                                    estimate.
Power estimate                      The own estimate gives every net one activity;
                                    sign-off's figure uses the workload's activity.
RTL, testbench and reset caveats    as for release 1.1 (README, section 5)
==================================  ==================================================
