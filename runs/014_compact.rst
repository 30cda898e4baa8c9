.. ----------------------------------------------------------------------------
.. 014_compact.rst : layout runs 11 and 12, the compact derivative
.. ----------------------------------------------------------------------------

####################################################
Layout runs 11 and 12: the compact derivative
####################################################

The compact derivative lays release 1.1's twice-patched copy out again at
850 MHz in a die of 187.164 x 125.550 um (23,498.4 um2), 15.06% smaller than
the 850 MHz block's, with release 1.1's pins in their order on each edge. The
plan is the Gardiner-PA Compact Derivative document, and findings 22 to 30 of
the design review corrected it.

1  Trial layout, run 11
=======================

Before the review, one layout from synthesis to GDS checked that the macro
stack fits the core of 449 rows: the bank cluster 0.3 um below the north edge,
the queue macro 4 um below it and 2.26 um above the south edge. Synthesis with
release 1.1's settings gave 42,803 cells (7,178 um2 with scan flops), 62.60%
of the core at the floorplan. The whole flow ran in 3 minutes on 8 threads.

.. code-block:: text

   report         setup_wns_ps 45.6, hold_wns_ps 15.0 (placed, ideal clocks)
   GRT-9038       Overflow: 62 tracks on 62 gcell edges, 0 edges short of tracks
                  M6  367924 resource, 171891 demand, 46.72%, 62 edges
   DRT-0199       Number of violations = 0.
   final          setup_wns_slow_ps 51.5, hold_wns_fast_ps 15.4, 53,519 cells
   clock check    insertion 265.8 to 319.5 ps, mean 278.3 ps, skew 53.7 ps

Sign-off's layout and timing groups (sign-off run 18, stopped once the
electrical group had failed) passed placement, frozen, macros and slack, with
hold at FF +15.8 ps, and failed one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The port buffer that detailed placement put on ``rst_n`` drove both the first
stage of the reset synchronizer and the reset gates. The setup repair after
placement rebuffered that net to speed the gates' bounds and moved the
synchronizer's input onto the pin's own net, past the buffer. The nets of
the stage files show it:

.. code-block:: text

   3_3_detail_place   ( PIN rst_n ) ( rebuffer8 A )
   3_6_place_repair   ( PIN rst_n ) ( u_rst_sync.stage1_q$_DFF_P_ D ) ( rebuffer3698 A )

The derivative therefore keeps every input port net but the clocks' from the
repairs (``PORT_NETS_DONT_TOUCH`` in ``compact/settings.mk``, read by
``flow/place_repair.tcl``). The other layouts leave the setting unset, and
their stage inputs are unchanged apart from the script's text.

The trial also gave the regions' densities for the plan's review, read from
its placed and routed DEFs: west 57.5% and 61.7%, south strip 55.1% and
57.1%, channels 42.5% and 44.9%, east 59.3% and 65.2% of their rows. The
congestion report's 77 marks lay 52 over C2 and C3, 23 over C1 and channel A
and 2 beside the queue macro. The insertion delay reached 319.5 ps at the AXI
read registers in channel B's north mouth.

2  Layout, run 12
=================

Run 12 is run 11 with the port nets kept, from the same placement. The
repair left ``rst_n`` on its buffer alone (``( PIN rst_n ) ( rebuffer8 A )``
in every later stage).

=========================  ===============  ===============
Figure                     Run 11           Run 12
=========================  ===============  ===============
Setup, SS, routed          +51.5 ps         +75.3 ps
Hold, FF, routed           +15.4 ps         +15.1 ps
Hold ECO cells             3                1
M6 edges over derated      62               90
capacity
Router markers, antennas   0, 0             0, 0
Cells, cell area           53,519, 8,027    53,752, 8,018
                           um2              um2
Utilization, routed        66.43%           66.39%
Clock insertion (own)      265.8 to 319.5   257.0 to 292.1
                           ps               ps
Skew (own)                 53.7 ps          35.0 ps
=========================  ===============  ===============

By layer, global routing of run 12 leaves no edge over the derated capacity on
M2, M3, M4, M5 or M7 and 90 on M6 (usage 19%, 31%, 34%, 21%, 22% and 47% of
the derated resource). Of run 12's 90 congestion marks, 62 lie over C2 and C3, 25 over C1 and
channel A, 2 beside the queue macro and 1 in the south strip, every one on M6
and with free tracks. The only change between the runs is on the reset's
input net, so the difference in routing and in the clock tree comes from the
repairs' new path through placement, not from the floorplan.

3  Sign-off of run 12
=====================

The whole sign-off run on run 12 in the working tree (sign-off run 19, ``-j
6``) passed every group it finished but one:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 85 s
         error run: signoff itself failed (FileNotFoundError(2, 'No such file or
         directory')) ... build/eco-reset/src/rtl/reset_gate.sv
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   ERROR goals        1 of 3 items passed

The bench error was the run's own doing, not the design's: ``make
compact-views``, started beside it, made release 1.1's copy again because the
plan's document had changed, and the copy's RTL was gone for a moment while
the bench compiled. The goals then had no bench figures. The run was stopped
before its faults and record groups to leave the memory to the clean ``make
signoff``, whose sign-off run 24 ran the derivative's whole sign-off on the
same layout (``runs/015_release_1_3.rst``). The groups that finished read:

.. code-block:: text

   slack    setup/func/SS +88.5 ps, u_fetch.read_left_q[6] to u_fetch.read_addr_q[23]
   slack    hold/func/FF +15.3 ps, u_fetch.beat_resp_q[104][1] to [106][1] (SI)
   slack    output_setup/func/TT +281.7 ps, axi_arvalid
   ir       VDD 2.32 % (16.2 mV) at bank 2's upper SRAM,
            VSS 2.19 % (15.3 mV) at bank 3's upper SRAM (est.)
   power    91.9 mW (est.)
   frozen   ports and pin order of release 1.1 kept

The drop is lower than the plan's estimate of 2.5% on VDD and higher than its
2.05% on VSS. Both worst nodes lie on SRAMs of column C2, where the plan
expected the logic, so the logic's denser rows did not set the drop.

4  Own checks
=============

The own checks ran on run 12 in the clean ``make signoff`` (``make
compact-checks``) and gave the figures below. The must-fail runs of the clock,
threshold and scan checks were added after that build and ran on the same
layout in the working tree.

=====================================  ================  ============================
Check                                  Limit             Result
=====================================  ================  ============================
Utilization at the floorplan           62.6% +- 0.5%     62.60%
Utilization, routed                    <= 70%            66.39%
Die area                               <= 23,500 um2     23,498.4 um2
Pin order against release 1.1          same on every     96, 418, 204 and 66 pins in
                                       edge              order
Clock insertion, SS, extracted         <= 350 ps         257.0 to 292.1 ps
Clock skew                             <= 80 ps          35.0 ps
SLVT share                             <= 32%            0% of 53,752 cells
Scan shift, eight chains               every chain       8 passed, 0 failed
Four-state reset, RTL and routed       every check       15 passed, 0 failed, each
Routed netlist against the RTL         equal             equivalent
Workload, routed netlist               >= 0.99 a cycle   1,504 in 1,504 (strip),
                                                         1,500 in 1,500 (list)
=====================================  ================  ============================

The floorplan check failed on its bad settings (4 faults) and on a reference
with two west pins swapped, the clock check on the placed block (skew 8,637
ps), the threshold check on the netlist made all SLVT, and the scan shift on
chain 3 with one flop bypassed (105 of 193 bits wrong), each as it must. The
scan check's broken netlist first stopped the simulator with a syntax error,
because the fed net of the derivative's chain 3 is an escaped name, and
``tests/scan/break_chain.py`` now keeps its closing space.

5  What was not checked
=======================

The congestion marks were counted by region, but the nets behind them were
not traced. The trial's electrical miss was found by sign-off, not by the
flow's own checks, which do not look at port buffers.
