.. ----------------------------------------------------------------------------
.. 010_reset_eco.rst : reset gates on the handshake outputs, release 1.1
.. ----------------------------------------------------------------------------

#######################################
Run 9: reset gates on run 8
#######################################

Run 9 takes the second change into the routed database of run 8, the
negative-delta ECO of release 1.0, with ``make eco-reset``. The patched RTL
(``eco/reset/rtl.patch``) ANDs ``tile_cmd_ready``, ``tri_valid``,
``axi_arvalid`` and ``axi_rready`` with the raw ``rst_n``, and ``reg_ack`` with
the raw ``rst_reg_n``, so that each falls with its reset rather than at the
third edge of its clock. The script is ``flow/reset_eco.tcl`` and its settings
are the ``RESET_*`` lines of ``flow/settings.mk``.

1  Spares or filler sites
=========================

The spare groups stand beside the rebuilder (about 22, 66 um) and the lookup
(about 89, 20 um). The gated outputs leave at the west edge
(``tile_cmd_ready``), the north-east corner (``tri_valid``, ``axi_arvalid``),
the north edge (``axi_rready``) and the south-west corner (``reg_ack``), and the
reset inputs enter at the middle of the south edge. A first trial put all five
gates on spares (two AND2, three AO22 with B1 and B2 on their tie cell) and
routed them. Its functional output paths at SS, from the layout tool's timer
on the routed trial, read as follows. The distance is from the spare to the
output buffer, and the release 1.0 column is the same report on run 8.

==================  ========================  ===========  ============  ======================
Output              Spare tried               To buffer    Release 1.0   Through the spare
==================  ========================  ===========  ============  ======================
``tile_cmd_ready``  ``spare_u_rebuilder_14``  47 um        +329.5 ps     +287.0 ps
``tri_valid``       ``spare_u_lookup_9``      224 um       +439.6 ps     -284.3 ps, 577 ps slew
``axi_arvalid``     ``spare_u_lookup_14``     224 um       +157.0 ps     -26.0 ps
``axi_rready``      ``spare_u_lookup_10``     173 um       +320.7 ps     -171.9 ps, 392 ps slew
``reg_ack``         ``spare_u_rebuilder_9``   85 um        +5,226.4 ps   +5,045.3 ps
==================  ========================  ===========  ============  ======================

Three outputs miss their budgets through a spare, and two of them also break
the 320 ps slew limit of the cells' Liberty. No spare stands nearer to them, and
a threshold swap of the spare would change the base layers as well. Their gates
are therefore new AND2 cells (``AND2x2_ASAP7_75t_R``) in the filler run nearest
each output buffer, 0.3 to 2.5 um from it. ``tile_cmd_ready`` keeps its AND2
spare beside the rebuilder, and ``reg_ack`` takes the AO22 spare of the lookup
(``spare_u_lookup_9``), nearer to ``rst_reg_n``.

A second trial with those three gates in filler sites left the reset net
``net3984`` on ``rst_n``'s input buffer, a BUFx2, which then drove about 500 um
of wire to the rebuilder spare and the three edge gates. Its slew reached 392
ps at the gates' B pins and 359 ps at the synchronizer's first stage, against
the limit of 320 ps. The edge gates now take their reset from a new
``BUFx4f_ASAP7_75t_R`` (``reset_buffer_rst_n``) in the filler run beside the
input buffer, and the electrical report of the routed ECO is empty.

2  Changes
==========

``flow/def_changes.py`` compares the DEF of run 8 with run 9's
(``build/eco-reset/flow/reports/changes.rpt``)::

    def changes: 4 cells added, 13 removed, 0 moved or changed, 16 nets changed
    def changes: layers with changed wires or vias: M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67

The table lists the cells.

==========================  ======================  ==================================
Cell                        Master                  Change
==========================  ======================  ==================================
``reset_gate_tri_valid``    AND2x2, RVT             new, at 199.10 134.19 um
``reset_gate_axi_arvalid``  AND2x2, RVT             new, at 197.05 134.19 um
``reset_gate_axi_rready``   AND2x2, RVT             new, at 150.23 134.19 um
``reset_buffer_rst_n``      BUFx4f, RVT             new, at 104.98 2.16 um
``spare_u_rebuilder_14``    AND2x2, RVT             spare, now gates ``tile_cmd_ready``
``spare_u_lookup_9``        AO22x1, RVT             spare, now gates ``reg_ack``
13 fillers                  FILLER, RVT and LVT     removed where the new cells stand
==========================  ======================  ==================================

The new cells fill the runs of the removed fillers exactly, so no filler was
added and no placed cell moved. Sixteen nets changed: the six new nets
(``eco_reset_*``), the five nets that fed the output buffers, the two buffered
reset nets, the two tie nets of the spare groups, which lost the spares'
inputs, and ``net1282``, a neighbour that the router moved.
Their wires lie on M1 to M7, so the change reaches every signal layer, and the
new cells change the base layers. The clock nets, M8, M9 and the power grid are
unchanged.

3  Constraints
==============

A first form of the bounds ended each at the output buffer's driver pin. The
timer then made that pin an endpoint for every path through it, and
``report_checks -to`` the gated ports found no path from their flops, so the
functional outputs would have gone untimed. In func mode the bounds now end at
the four clk ports, where each port's output delay takes its budget off one clk
period. ``reg_ack``'s bound, and every bound in shift mode, ends at the gate's
reset input (``spare_u_lookup_9/A2`` and the B pins of the other four gates),
which only the reset's paths cross. Sign-off's exceptions check counts 26
exceptions over 1,140 endpoints, against 22 over 1,120 in release 1.0, and its
constrained check passes.

Sign-off's crossings check passes with the release 1.0 entries and reports no
unlisted crossing, so the raw resets that reach the gates needed no entry of
their own.

4  Timing and checks
====================

The table compares release 1.0 (run 8) with release 1.1 (run 9) by sign-off's
figures at SS, and by hold at FF.

===============================  ==============  ==============
Figure                           Run 8           Run 9
===============================  ==============  ==============
Setup, worst path                +25.9 ps        +25.9 ps
Hold, worst path (FF)            +5.1 ps         +4.9 ps
Output setup, worst port         +150.4 ps       +153.7 ps
``axi_arvalid`` output setup     +194.2 ps       +165.6 ps
``tile_cmd_ready`` output setup  +372.6 ps       +333.9 ps
``axi_rready`` output setup      +352.1 ps       +326.8 ps
``tri_valid`` output setup       +473.5 ps       +445.0 ps
``reg_ack`` output setup         +5,236.3 ps     +5,033.6 ps
``rst_n`` to ``axi_arvalid``     none            +240.0 ps
Placed cells                     50,883          50,887
Power, TT (est.)                 92.04 mW        92.04 mW
Static drop, VDD (est.)          1.950%          1.950%
Static drop, VSS (est.)          1.580%          1.580%
===============================  ==============  ==============

The worst setup path of the new database is release 1.0's: the rebuilder's
lane-3 carry through ``spare_u_rebuilder_2``, ``_8`` and ``_10`` into
``u_rebuilder.item_q[132]``, at +25.9 ps before and after. The gates take 25
to 39 ps of each clk output's margin and 203 ps of ``reg_ack``'s, whose AO22
spare stands 105 um from its output buffer. ``axi_arvalid`` keeps the least,
+165.6 ps, since its feed already ran 105 um from the lookup's side to the
north-east corner. The worst
hold path is still ``scan_in[7]`` into chain 7's first flop, 0.2 ps lower.

Margin on release 1.0's path can be bought back by threshold swaps. With the
three spares of that path moved to their low-threshold masters in a scratch
session on the new database, the layout tool's timer read +38.6 ps on it
against +10.8 ps before, about 28 ps gained. Sign-off reads that path 15 ps
better than the layout tool. The swap changes the base layers of the
rebuilder's spare group, which release 1.0 keeps, and it was not made.

The project's own checks on the new database all passed: clock insertion 274.3
to 307.5 ps with 33.1 ps of skew, 0% SLVT of 50,887 cells, all eight scan chains
shifted (8 passed, 0 failed), and the four-state reset check on the patched RTL
and on the routed netlist (15 passed, 0 failed each). The four-state check
fails on release 1.0's RTL at the falls of the resets (12 passed, 3 failed),
as it must. The routed netlist is proved equal to the twice-patched RTL and
unequal to release 1.0's. All twelve bench runs pass on the copy, the workload
gives 1,504 strip triangles in 1,504 cycles and 1,500 list triangles in 1,500,
and the reset_outputs run fails on release 1.0 with 162 errors, all of them
reset-output failures.

5  Not checked
==============

The bench runs without delays, so its check one bound after each fall does not
measure the gate's delay, which rests on the constraints. The must-fail run
prints its first 40 errors. With each output's resets in a row they named only
three of the five outputs, so the run now takes the phases in turn, and the
printed errors name all five, which its verdict requires. The ``reg_ack``
check at the rise of ``rst_reg_n`` was never seen to fail, because release 1.0
keeps it low there too. The DRC deck judged 59 of the die's 294 windows.
