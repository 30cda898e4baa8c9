.. ----------------------------------------------------------------------------
.. 017_release_1_4.rst : clean sign-off of all six layouts, release 1.4
.. ----------------------------------------------------------------------------

##################################################################
Sign-off runs 29 to 35: release 1.4 from a clean checkout
##################################################################

Release 1.4 was built from a fresh clone of the repository at commit
``90f555d``, beside the locked limits, on a machine that had just been
replaced, with an empty ``build/`` folder and no swap space. One call, ``make
-k signoff NUM_THREADS=8``, built the frozen layout, release 1.0's ECO on it,
release 1.1's ECO on that, the 1.0 GHz grade, the compact derivative and
release 1.4, one after the other with their own checks, and then ran the six
whole sign-offs with ``--record`` (sign-off runs 29 to 34). Nothing else ran
on the machine but a once-a-minute sample of its used memory and, from 00:26
to 00:35, two short simulations of the working tree on two threads (the
enable shares and the enable check of release 1.4), and at 02:38 a copy of
the sources in the working tree.

1  Time and memory
==================

The call started at 00:22:33 and ended at 02:48:12, 2 h 26 min in all.

=========================================  ==========  ==========  =========================
Part                                       Time        Peak        Threads
=========================================  ==========  ==========  =========================
six layouts and their own checks           39 min                  8, one step at a time
sign-off runs, three lanes side by side    106 min     36.4 GB     5 each, 15 in all
  release 1.4, run 29 (lane 1)             56.7 min    14.9 GiB
  compact derivative, run 30 (lane 2)      50.2 min    15.5 GiB
  1.0 GHz grade, run 31 (lane 3)           50.0 min    16.8 GiB
  release 1.1, run 32 (lane 1)             49.7 min    15.2 GiB
  release 1.0, run 33 (lane 2)             46.5 min    12.7 GiB
  frozen block, run 34 (lane 3)            38.2 min    14.6 GiB
=========================================  ==========  ==========  =========================

The lanes followed from a provisional ``SIGNOFF_PEAK_GB`` of 12. Each run's
peak is ``scripts/peak_memory.py``'s, the sum of the resident memory of the
run's processes, which counts shared pages more than once; the 36.4 GB is the
machine's used memory, sampled once a minute, at 01:45 during the first round.
A run's peak grows with its threads. After the release run, the two largest
runs were measured side by side on seven threads each, as the first round of
two lanes would run them, without ``--record`` and into folders of their
own: the 1.0 GHz grade's reached 19.5 GiB in 38.3 minutes and the compact
derivative's 18.7 GiB in 35.8 minutes, both SIGNOFF PASS, and the machine's
used memory peaked at 37.8 GB. The default is now 20 GB a run, which gives
two lanes of seven threads (``doc/build.rst``, section 3); the whole build has
not been run on it.

2  Layouts
==========

Every layout came out with the figures of its earlier build, and the five
recording runs of the earlier levels left their rows of ``runs/signoff.csv``
as they were. Release 1.4's flow repeated layout run 15: 43,434 cells after
synthesis (43,415 in sign-off's count of the placed netlist's logic), 53,708
placed, +58.2 ps of setup by the layout tool and no routing marker. Its own
checks read as follows.

.. code-block:: text

   floorplan   utilization 53.06 %, pins of all four edges in release 1.1's
               order, die as in the reference, 19 macros at the reference's
               places and orientations; fails on a moved and a mirrored macro
   clock       insertion 261.5 to 320.7 ps, mean 274.7 ps, skew 59.2 ps,
               macros 293.3 to 320.7 ps; fails on the placed block
   vt          SLVT 0.00 % of 53708 cells; fails on the all-SLVT netlist
   scan        8 passed, 0 failed; fails with chain 3 cut
   reset-x     15 passed on the RTL and 15 on the routed netlist
   equiv       EQUIVALENT, routed netlist against the copy's RTL
   workload    1504 strip cycles for 1504 triangles, 1500 list cycles for
               1500, on the routed netlist
   gates       12 gates, 0 faults, setup >= 403.7 ps at SS, hold >= 106.1 ps
               at FF; fails with the queue's read gate moved ahead of the tree
   enables     12 runs, 0 enables without an open gate; 282 on the copy whose
               bank gate misses the fill write

3  Sign-off
===========

The six recording runs ended with these lines.

.. code-block:: text

   run 29  SIGNOFF PASS gardiner_pa_lp: 30 passed; not applicable: antenna,
           rebuilt, levels, record
   run 30  SIGNOFF PASS gardiner_pa_compact: 30 passed; not applicable:
           antenna, rebuilt, levels, record
   run 31  SIGNOFF PASS gardiner_pa_1g: 30 passed; not applicable: antenna,
           rebuilt, levels, record
   run 32  SIGNOFF PASS gardiner_pa_reset_eco: 30 passed; not applicable:
           antenna, rebuilt, levels, record
   run 33  SIGNOFF PASS gardiner_pa_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, record
   run 34  SIGNOFF PASS gardiner_pa: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record

The lines below are taken from the report of release 1.4's run 29.

.. code-block:: text

   goals    power_mw 54.356 (at most 76), die_area_um2 27666, both rates 1
   power    54.36 mW: internal 19.49, switching 3.90, leakage 2.46; clock
            2.42, sequential 5.27, combinational 2.56, macro 44.10 (est.)
   ir       drop/VDD 1.1224 %, 7.86 mV, drop/VSS 1.3341 %, 9.34 mV, both at
            u_queue.u_store.u_macro (est.)
   slack    setup/func/SS +66.7 ps, u_rebuilder.chunk_q[2] to item_q[111]
   slack    hold/func/FF +14.7 ps, u_axi.rdata_q[29] to
            u_fetch.u_ring_low.u_macro/wdata_in[29] (est.)
   sta      rst_n to axi_arvalid +243.8, axi_rready +277.7, tile_cmd_ready
            +385.5, tri_valid +433.9 ps at SS
   frozen   ports, pins, pin_order, outline: 0 changes against release 1.1
   clocks   mean arrival 250.2 ps at SS, skew 28.2 ps, port skew 18.1 ps
            (58.8), clock slew 29.6 ps at TT
   faults   ring_write_by_read 17 errors, bank_fill_missed 1070,
            late_gate_enable 1076 (workload run); ungated_outputs 162,
            reg_ack_reset_high 9, stale_request 9, stale_command 4
            (reset_outputs run)
   mutants  29 of 30 caught, 20 of 20 in control logic; survivor: the
            reset value of fill_last_q stuck at 1
   equiv    10295 of 10295 next states proved equal to the synthesised
            netlist
   rtl      10302 of 10310 next states proved, 8 (u_axi.araddr_q) on 64
            random runs, 0 differences
   drc      0 judged markers in 59 of 294 windows; 27,693 markers of 14
            stock rules not judged

4  Landing checks
=================

``.ci/run`` was timed on a fresh clone of commit ``d805164`` (commit
``90f555d`` with the sign-off memory default of ``doc/build.rst``, release
1.4's rows of ``runs/signoff.csv`` and the integration notes of its copy),
after the clean build had ended, with nothing else running on the machine and
its environment emptied but for ``PATH`` and ``HOME``, which named an empty
folder (``env -i``). It passed all 39 steps in 14 min 10 s of wall-clock time
and 5,498 s of CPU time, with at most 1.5 GB in one process.

.. code-block:: text

   pass  ci-function  (843 s)
   pass  ci-reset-eco-function  (297 s)
   pass  ci-lp-function  (289 s)
   pass  lp-enable-check  (72 s)
   pass  lp-enable-check-bad  (57 s)
   pass  lp-place  (45 s)
   pass  lp-equiv-placed  (25 s)
   pass  lp-early  (341 s)
   pass  check-floorplan-lp-placed  (9 s)
   lanes: 6 side by side, 847 s in all
   39 passed, 0 failed
           Elapsed (wall clock) time (h:mm:ss or m:ss): 14:10.03

5  Release run
==============

With the figures of run 29 recorded, ``signoff run
signoff/gardiner_pa_lp.toml --release -j 15`` ran from 03:10 to 03:41 in the
same clone, then at commit ``d805164``, with nothing in ``signoff/pending``
and the machine otherwise idle. Sign-off run 35 took 31 minutes with at most
21.7 GiB, and ended as below, its record check comparing 22 figures with the
rows that run 29 wrote.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 856 s
   PASS  mutants      2 of 2 items passed, 900 s
   PASS  faults       7 of 7 items passed, 616 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_pa_lp: 31 passed; not applicable: antenna, rebuilt,
   levels

``make lp-views`` then wrote release 1.4's GDS, LEF, netlist, the Liberty
and SPEF views at SS, TT and FF and both modes' SDC into
``build/lp/handoff``. Its view logs carry the same warning as the other
layouts' (``LPN-0006``, exceptions with ``-to`` or ``-through`` left out of
the Liberty views).

The DRC group alone was run again on the same layout with ``--seed 1 -j 8``,
another draw of 59 of the 294 windows, which may overlap the first. It passed
with no judged marker and left 29,074 markers of 13 stock rules unjudged.
