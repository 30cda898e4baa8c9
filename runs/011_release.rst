.. ----------------------------------------------------------------------------
.. 011_release.rst : clean sign-off of the frozen block and both releases
.. ----------------------------------------------------------------------------

###########################################################
Runs 7, 8 and 9: release 1.1 from a clean checkout
###########################################################

Release 1.1 was built from a fresh clone of the repository, beside the locked
limits, with ``build/`` linked to an empty folder. ``make signoff-frozen
signoff-eco NUM_THREADS=8`` at commit ``cd13d84`` built the frozen layout (run
7) and release 1.0's ECO on it (run 8), ran their own checks and signed both
off with ``--record`` (sign-off runs 8 and 9). The same clone was then brought
to commit ``1969800``, whose changes touch no stage, check or sign-off
configuration of the frozen block or release 1.0, and ``make
signoff-reset-eco NUM_THREADS=8`` built release 1.1's ECO on run 8 (run 9),
ran its own checks and signed it off with ``--record`` (sign-off run 10). The
release runs are in section 4.

1  What changed since release 1.0
=================================

The RTL, the constraints of the frozen block and the outline are those of
release 1.0, and the frozen layout and release 1.0's ECO were rebuilt from
them. The table lists the changes that these runs are the first clean build
of.

==========================================  =========================================
Change                                      Record
==========================================  =========================================
Base layers held in release 1.0's table     this record, section 2
Reset gates as a second ECO, release 1.1    ``010_reset_eco.rst`` (run 9)
Hand-off views from release 1.1's database  ``010_reset_eco.rst``
Landing checks in three lanes               ``doc/build.rst``, section 1
==========================================  =========================================

2  Stage figures
================

The flow took about three and a half minutes from synthesis to GDS on eight
threads and gave the same layouts as for release 1.0: sign-off recorded run 7's and run
8's 20 figures each with the values of release 1.0's records, so
``runs/signoff.csv`` kept its rows for both. The reset ECO took 29 seconds.

=====================  =========  ===================================================
Stage                  Time (s)   Figures
=====================  =========  ===================================================
Synthesis              21         frozen RTL, 10,283 registers
Floorplan to finish    128        setup +78.9 ps at SS, hold +4.2 ps at FF, 50,883
                                  cells (frozen)
ECO, release 1.0       13         4 edits, 3 spare cells, setup +10.9 ps at SS
Reset ECO, 1.1         29         5 gates (2 spares, 3 new), 1 new buffer, 13 nets
                                  routed again, setup +10.8 ps at SS
=====================  =========  ===================================================

3  Sign-off
===========

The three recording runs ended with the lines below.

.. code-block:: text

   SIGNOFF PASS gardiner_pa: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SIGNOFF PASS gardiner_pa_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, record
   SIGNOFF PASS gardiner_pa_reset_eco: 30 passed; not applicable: antenna,
   rebuilt, levels, record

The lines below are taken from the reports of runs 9 and 10.

.. code-block:: text

   run 9   frozen   0 changes of ports, pins, pin order, outline, clock tree,
                    placement, base layers; cells added 0, nets rerouted 15
   run 10  frozen   0 changes of ports, pins, pin order, outline, clock tree,
                    placement, layers V7, M8, V8, M9; cells added 4, removed 0,
                    resized 0, moved 0, nets rerouted 16
   run 10  slack    setup/func/SS +25.9 ps, u_rebuilder.chunk_q[0] to u_rebuilder.item_q[132]
   run 10  slack    hold/func/SS +21.0 ps, scan_in[7] to u_reg_port.addr_in_q[2]/SI
   run 10  figures  hold_slack_ns 0.004926 (FF), exceptions 26, excepted endpoints 1140
   run 10  ir       drop/VDD 1.9501 %, drop/VSS 1.5801 %
   run 10  equiv    10283 of 10283 registers' next states proved equal to the synthesised netlist
   run 10  rtl      9277 of 10298 next states proved, the rest on 64 random runs, 0 differences
   run 10  faults   ungated_outputs caught by the reset_outputs run: BENCH FAIL, 162 errors
   run 10  mutants  29 of 30 caught, 20 of 20 in control logic

The own checks of the release 1.1 database passed in the same call: clock
insertion 274.3 to 307.5 ps and skew 33.1 ps, SLVT share 0% of 50,887 cells,
scan shift through all 8 chains, the four-state reset check on the patched RTL
and on the routed netlist (15 of 15 each) and failing on release 1.0's RTL as
it must, equivalence with the twice-patched RTL and difference from release
1.0's, the twelve bench runs on the copy, and the reset_outputs run failing on
release 1.0 with 162 errors, all reset-output failures, naming all five
outputs.

4  Release runs
===============

With the figures recorded, ``signoff run --release -j 12`` ran in the same
clone, one configuration at a time, with ``runs/signoff.csv`` holding the new
rows. Sign-off run 11 on release 1.1 ended as below, its record check comparing
22 figures with the file.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_pa_reset_eco: 31 passed; not applicable: antenna,
   rebuilt, levels

Sign-off run 12 on release 1.0, with the base layers now held in its frozen
table, ended as below.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_pa_eco: 31 passed; not applicable: antenna, rebuilt,
   levels

Each release run took about an hour. The frozen block's release run was not
repeated, for lack of time in the session. Its configuration and its layout are
those of release 1.0's release run (sign-off run 6, SIGNOFF PASS), and run 8
recorded the same 20 figures as that release's record.

5  Hand-off views
=================

``make views NUM_THREADS=2`` in the same clone wrote the views of the release
1.1 database into ``build/handoff``, one session a corner. The Liberty views
carry the new combinational arcs from ``rst_n`` to the four gated clk outputs
and from ``rst_reg_n`` to ``reg_ack``. As for release 1.0, the timing models
leave out the exceptions with ``-to`` (``LPN-0006``), so the reset bounds stand
in the SDC handed over with them, not in the Liberty.
