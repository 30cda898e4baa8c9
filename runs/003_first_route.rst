.. ----------------------------------------------------------------------------
.. 003_first_route.rst : clock tree, routing and first sign-off groups
.. ----------------------------------------------------------------------------

##########################################
Run 3: clock tree, routing and GDS
##########################################

Run 3 took the RTL of commit ``b7bde4d`` with the flow of commit ``b7de864``
from synthesis to a routed, filled and streamed layout in 4 min 15 s on 8
threads (``make route``). Sign-off's timing, layout and deck groups were then
run on it with ``--only``. The outline grew with the netlist to a core of
198.18 x 132.30 um (die 202.50 x 136.62 um), because the flow still sizes the
core from the netlist at the floorplan. The outline is fixed at RTL freeze.

1  Stages
=========

The table gives the figures after each stage, setup at SS and hold at SS and
FF, in ps.

=========================================  ======  =============  ======
Stage                                      Setup   Hold SS/FF     Cells
=========================================  ======  =============  ======
Placed                                     +45.8   +12.8 / --     46,878
Placement repair, 30 ps margin             +90.2   +20.5 / --     46,598
Clock tree built, before repair            +49.3   -60.8 / -47.6  47,286
Setup and hold repair (1,484 buffers)      +60.5   +19.8 / +8.9   48,637
Shift-mode hold repair (27 buffers)        --      +19.6 / +9.8   48,664
Global route, before repair                +34.1   +6.5 / -4.8    48,700
Global route, repaired (1,309 buffers)     +53.0   +30.3 / +10.1  50,050
Routed and extracted                       +63.6   +23.1 / +5.6   50,050
=========================================  ======  =============  ======

2  Problems, causes and fixes
=============================

Ring register-file pins. The first detailed route left 705 markers at the two
``fakeregfile_128x64`` macros. Their LEF leaves M4 open for 0.1 um inside the
pin edge, and their pins lie exactly on an M5 track, so the router dropped V4
vias whose M4 landing broke spacing. An M4 blockage made it worse (1,501
markers). A V4 blockage along the macro edges, present only while routing,
took the count to 12.

Stacked banks. The last 12 markers sat where a bank's lowest pin lies 0.048
um from the bank below, against 0.072 um of wide-metal spacing. The bank rows
now stand 0.096 um apart (``BANK_ROW_GAP``), and the route closes with none.
The floorplan check still passes.

SRAM clock pins. Hung straight on a leaf net of the register tree, each 25 fF
macro clock pin pushed the leaf slew to about 200 ps and the macro's arrival
to 373 ps, over the 350 ps cap. Each macro now has its own ``BUFx12f`` beside
the nearest leaf buffer that drives flops. Insertion is 259.6 to 304.9 ps
(macro pins 259.6 to 294.3 ps) and skew 45.3 ps at SS, measured by
``flow/checks/clock_tree_check.tcl`` on the routed database.

Clock rule. A double-width rule on M5 and M6 was written as taper, since the
width tables allow no width between one and five times the minimum. The trunk
rule is double spacing only.

Global-route overflow, not fixed. The read crossbar (about 1,700 cells) is
placed in channel B, so read data from banks 0 to 3 crosses columns C2 and
C3, where M6 is the only horizontal layer. 55 M6 edges end one track over the
capacity derated by 25%, though every one has free tracks and the fullest
spot is at 98%. More iterations changed nothing, a smaller M6 and M7
reserve made it worse, and region adjustments can only cut capacity. The
route was taken to detailed routing anyway and closed with no marker. The
proper fix is the plan's: the first level of the read select in each channel
and reads leaving the channel ends to the south.

Hold buffers. About 2,850 hold buffers come from a 10 ps margin at both
corners.

3  Sign-off groups
==================

The lines below are from ``report.json`` of ``signoff run ... --only
slack,electrical,clocks`` (folder ``build/signoff-timing``) and ``--only
routing,placement,macros,grid,antenna,drc,lvs`` (``build/signoff-layout``).

.. code-block:: text

   PASS  slack        setup/func/SS 0.073256 ns, u_decoder.raw_read_q to
                      u_decoder.preset_block_q[31]
                      hold/func/FF  0.007943 ns
   PASS  clocks       clock_latency 0.2516 ns, clock_skew 0.0383 ns,
                      port_skew 0.0268 ns, clock_slew 30.4 ps
   PASS  electrical
   PASS  placement    utilisation 55.7 %, 50,050 cells
   PASS  routing      router_violations 0, wire 454,688 um
   N/A   antenna      the kit has no antenna rules
   PASS  drc          0 judged markers (26,891 stock-rule markers)
   PASS  lvs

The whole sign-off run, with function, logic, power and drop, is recorded in
the README once it has been made.
