.. ----------------------------------------------------------------------------
.. 013_release_1_2.rst : clean sign-off of all four layouts, release 1.2
.. ----------------------------------------------------------------------------

###############################################################
Sign-off runs 13 to 17: release 1.2 from a clean checkout
###############################################################

Release 1.2 was built from a fresh clone of the repository at commit
``0cbb13e``, beside the locked limits, with ``build/`` linked to an empty
folder on a newly started machine. One call, ``make -k signoff
NUM_THREADS=8``, built the frozen layout, release 1.0's ECO on it, release
1.1's ECO on that, and the 1.0 GHz grade from release 1.1's copy, ran every own
check of each and signed each off with ``--record`` (sign-off runs 13 to 16).
The release run of the grade followed in the same clone (sign-off run 17,
section 4).

1  Layouts
==========

The four layouts came out with the figures of their earlier builds, runs 7,
8, 9 and 10 of ``runs/README.rst``: the three recording runs of the 850 MHz
layouts left ``runs/signoff.csv`` unchanged, and the grade's flow log gave
the same figures as run 10.

=====================  =========  =====================================================
Stage                  Time (s)   Figures
=====================  =========  =====================================================
Synthesis, frozen      19         frozen RTL
Floorplan to GDS       170        setup +78.9 ps at SS, hold +4.2 ps at FF, 50,883
                                  cells (run 7)
ECO, release 1.0       14         setup +10.9 ps at SS (run 8)
Reset ECO, 1.1         22         setup +10.8 ps at SS (run 9)
Synthesis, 1.0 GHz     129        release 1.1's copy, for delay: 42,727 cells, est.
                                  892 ps
Grade, to GDS          251        setup +53.4 ps at SS, hold +16.4 ps at FF after the
                                  hold ECO (5 delay cells), 53,318 cells (run 10)
=====================  =========  =====================================================

2  Sign-off
===========

The four recording runs ended with the lines below. On eight threads they took
53, 60, 73 and 64 minutes; the faults of release 1.1 and the grade,
four each, add about a quarter of an hour to their runs.

.. code-block:: text

   run 13  SIGNOFF PASS gardiner_pa: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
   run 14  SIGNOFF PASS gardiner_pa_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, record
   run 15  SIGNOFF PASS gardiner_pa_reset_eco: 30 passed; not applicable:
           antenna, rebuilt, levels, record
   run 16  SIGNOFF PASS gardiner_pa_1g: 30 passed; not applicable: antenna,
           rebuilt, levels, record

The lines below are taken from the reports of the grade's run 16.

.. code-block:: text

   slack    setup/func/SS +64.0 ps, u_rebuilder.chunk_q[0] to u_rebuilder.current_q[31]
   slack    hold/func/FF +14.1 ps (est.), u_axi.rdata_q[109] to bank 6's upper SRAM wd_in[45]
   slack    hold/func/SS +46.2 ps, TT +28.5 ps, reg_wdata[19] to u_reg_port.wdata_in_q[19]
   slack    output_setup/func/SS +117.0 ps, axi_araddr[19]; output_hold/func/FF +53.3 ps
   sta      rst_n to axi_arvalid +165.5, axi_rready +171.9, tri_valid +246.6,
            tile_cmd_ready +298.4 ps at SS against 500, 500, 650 and 600 ps
   frozen   0 changes of ports, pins, pin order, outline against release 1.1
   clocks   mean arrival 251.5 ps at SS, skew 32.7 ps, port skew 20.2 ps (50),
            clock slew 32.3 ps at TT
   ir       drop/VDD 2.2836 % at bank 5's lower SRAM, drop/VSS 1.8436 %
   power    107.89 mW, SRAMs 95.51 mW (est.)
   equiv    10283 of 10283 registers' next states proved equal to the synthesised netlist
   rtl      9279 of 10298 next states proved, the rest on 64 random runs, 0 differences
   faults   ungated_outputs 162 errors, stale_command 4, reg_ack_reset_high 9,
            stale_request 9: each caught by the reset_outputs run
   mutants  29 of 30 caught, 20 of 20 in control logic
   drc      0 judged markers in 59 windows; 28,324 markers of 15 stock rules not judged

The record check wrote the grade's 20 figures into ``runs/signoff.csv``; the
three 850 MHz runs wrote theirs unchanged. The DRC group alone was run again on
the same layout in the working tree with the seeds 1 and 2 (two more draws of
59 windows each); both passed with no judged marker. Runs with the seeds 3 and
4 were stopped unfinished to free the machine for the release run.

3  Own checks
=============

Each recording run followed its layout's own checks in the same call, all
passing, with their must-fail inputs failing as they must. For the frozen
block and both releases they gave the results of ``runs/011_release.rst``,
section 3. The grade's own checks on run 10 gave:

- clock insertion 259.2 to 292.7 ps (mean 274.0 ps) and skew 33.4 ps, against
  350 and 80 ps;
- SLVT 1,413 cells, 2.65% of 53,318, against 32%;
- scan shift through all 8 chains of the routed netlist (8 passed, 0 failed);
- the four-state reset check on the copy's RTL and on the routed netlist, 15
  of 15 each;
- the equivalence of the routed netlist with release 1.1's twice-patched RTL:
  EQUIVALENT, with ``scan_en`` held at 0 and the control rule off;
- the workload rate of requirement 3 on the routed netlist at a 1.0 ns clock:
  1,504 strip triangles in 1,504 cycles and 1,500 list triangles in 1,500
  cycles on 3 lanes;
- the power estimate at one activity of 0.1 for every net: 122.12 mW at
  1.0 GHz against 104.09 mW for release 1.1 at 850 MHz, each with its SRAMs at
  the specification's figure (19 x 1.77 and 19 x 1.50 mW).

4  Release run
==============

With the grade's figures recorded, ``signoff run
signoff/gardiner_pa_1g.toml --release -j 14`` ran in the same clone with
nothing in ``signoff/pending`` and nothing else on the machine. Sign-off run 17
took 48 minutes and ended as below, its record check comparing 22 figures with
the rows that run 16 wrote.

.. code-block:: text

   PASS  faults       4 of 4 items passed, 835 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_pa_1g: 31 passed; not applicable: antenna, rebuilt,
   levels

The clean ``make signoff`` had run for 4 h 53 min on a machine that started
with an empty cache.

5  Hand-off views
=================

``make grade-views NUM_THREADS=2`` in the working tree, on a layout that the
same commit built with the same figures, wrote the grade's views into
``build/grade/handoff``, one session a corner, from the functional SDC without
the ports' driving cell. As in release 1.1's views, the Liberty models keep
the combinational arcs from ``rst_n`` to the four gated outputs and from
``rst_reg_n`` to ``reg_ack``, and leave out the exceptions with ``-to``
(``LPN-0006``, once in each corner's session), so the reset bounds stand in
the SDC handed over with them (``doc/grade_1g.rst``, section 5). The three SPEF
files are equal, since one set of RC rules serves every corner.
