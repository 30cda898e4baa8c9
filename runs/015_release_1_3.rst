.. ----------------------------------------------------------------------------
.. 015_release_1_3.rst : clean sign-off of all five layouts, release 1.3
.. ----------------------------------------------------------------------------

###############################################################
Sign-off runs 20 to 25: release 1.3 from a clean checkout
###############################################################

Release 1.3 was built from a fresh clone of the repository at commit
``9452a84``, beside the locked limits, with ``build/`` linked to an empty
folder. One call, ``make -k signoff NUM_THREADS=8 SIGNOFF_THREADS=3``, built
the frozen layout, release 1.0's ECO on it, release 1.1's ECO on that, the
1.0 GHz grade and the compact derivative from release 1.1's copy, one after
the other with their own checks, and then ran the five whole sign-offs with
``--record`` side by side on three threads each (sign-off runs 20 to 24). The
release run of the derivative followed in the same clone (sign-off run 25,
section 4).

1  Time
=======

The call started at 18:29 and ended at 22:01, 3 h 32 min in all, against 4 h
53 min for the four layouts one after another in release 1.2. Two other loads
shared the machine for part of it: the derivative's first whole sign-off in
the working tree (``-j 6``, until 19:35) and two trial runs of ``.ci/run``
(15 threads, 18:43 to 19:02 and 20:14 to 21:20).

=========================================  ==========  =========================
Part                                       Time        Threads
=========================================  ==========  =========================
five layouts and their own checks          61 min      8, one step at a time
sign-off runs 20 to 24, side by side       151 min     3 each, 15 in all
  frozen block, run 20                     114 min
  release 1.0, run 21                      133 min
  release 1.1, run 22                      151 min
  1.0 GHz grade, run 23                    149 min
  compact derivative, run 24               141 min
=========================================  ==========  =========================

The five runs together held up to 44 GB of the machine's 48 GB before the
second CI trial started beside them, and 47 GB with it. A swap file of 24 GB
was added to the machine by hand at 19:45 to keep the runs from being killed,
and up to 9 GB of it was used while the CI trial ran. Five runs side by side
therefore need the whole machine, and a run of ``make signoff`` must have it
to itself. Each run spent about 40 minutes in its power check, which uses one
thread, so three threads a run left the cores partly idle in that phase.

2  Layouts
==========

Every layout came out with the figures of its earlier build: the frozen
block of layout run 7 (+94.8 ps setup at SS, 50,883 cells), release 1.0 and
1.1 of runs 8 and 9, the 1.0 GHz grade of run 10 (+64.0 ps at 1.0 ns, 53,318
cells) and the derivative of run 12 (53,752 cells). The frozen flow's and the
grade's stages ran again from placement repair, because
``flow/place_repair.tcl`` had gained the derivative's setting, and gave the
same databases. The four recording runs of the earlier layouts left their
rows of ``runs/signoff.csv`` as they were, and run 24 added the derivative's
20 rows.

3  Sign-off
===========

The five recording runs ended with these lines.

.. code-block:: text

   run 20  SIGNOFF PASS gardiner_pa: 28 passed; not applicable: frozen,
           antenna, rebuilt, levels, faults, record
   run 21  SIGNOFF PASS gardiner_pa_eco: 30 passed; not applicable: antenna,
           rebuilt, levels, record
   run 22  SIGNOFF PASS gardiner_pa_reset_eco: 30 passed; not applicable:
           antenna, rebuilt, levels, record
   run 23  SIGNOFF PASS gardiner_pa_1g: 30 passed; not applicable: antenna,
           rebuilt, levels, record
   run 24  SIGNOFF PASS gardiner_pa_compact: 30 passed; not applicable:
           antenna, rebuilt, levels, record

The lines below are taken from the reports of the derivative's run 24.

.. code-block:: text

   slack    setup/func/SS +88.5 ps, u_fetch.read_left_q[6] to u_fetch.read_addr_q[23]
   slack    hold/func/FF +15.3 ps, u_fetch.beat_resp_q[104][1] to [106][1] (SI)
   slack    output_setup/func/SS +151.2 ps, axi_araddr[32]; output_hold/func/FF +55.4 ps
   sta      rst_n to axi_rready +249.2, axi_arvalid +291.2, tri_valid +342.0,
            tile_cmd_ready +345.9 ps at SS against 588, 588, 764 and 706 ps
   frozen   ports 0 changes, pin_order 0 changes against release 1.1
   goals    die_area_um2 23498 (at most 23500), both rates 1
   clocks   mean arrival 246.4 ps at SS, skew 33.9 ps, port skew 17.6 ps (58.8),
            clock slew 32.2 ps at TT
   ir       drop/VDD 2.3153 % at bank 2's upper SRAM, drop/VSS 2.1919 % at
            bank 3's upper SRAM (est.)
   power    91.91 mW, SRAMs 81.53 mW (est.)
   equiv    10283 of 10283 registers' next states proved equal to the synthesised netlist
   rtl      10285 of 10286 next states proved, the rest on 64 random runs, 0 differences
   faults   ungated_outputs 162 errors, stale_command 4, reg_ack_reset_high 9,
            stale_request 9: each caught by the reset_outputs run
   mutants  29 of 30 caught, 20 of 20 in control logic
   drc      0 judged markers in 50 of 247 windows; 24,853 markers of 15 stock
            rules not judged

4  Release run
==============

With the derivative's figures recorded, ``signoff run
signoff/gardiner_pa_compact.toml --release -j 8`` ran in the same clone from
21:57 with nothing in ``signoff/pending``, the machine otherwise idle but for
two DRC runs of the working tree from 22:27 (below). Sign-off run 25 took 54
minutes and ended as below, its record check comparing 22 figures with the
rows that run 24 wrote.

.. code-block:: text

   PASS  faults       4 of 4 items passed, 813 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_pa_compact: 31 passed; not applicable: antenna,
   rebuilt, levels

The DRC group alone was run again on the same layout in the working tree with
the seeds 1 and 2, two more draws of 50 windows each, which may overlap the
first. Both passed with no judged marker (27,324 and 26,030 markers of stock
rules not judged).

5  Own checks
=============

Each layout's own checks ran in the same call before the sign-off runs, all
passing, with their must-fail inputs failing as they must. The four earlier
layouts gave the results of ``runs/013_release_1_2.rst``, section 3, and the
grade's floorplan check now also held its 19 macros and its pins on every edge
to release 1.1's routed DEF. The derivative's checks are given in
``runs/014_compact.rst``, section 4. The must-fail runs of the derivative's
clock, threshold and scan checks came after commit ``9452a84`` and ran on the
same layout in the working tree, and so did ``make compact-views``.

6  Not run or not checked
=========================

The release runs of the frozen block, release 1.0, release 1.1 and the 1.0
GHz grade were not repeated for release 1.3. Their layouts are those of their
earlier release runs, and their configurations have not changed since release
1.2. The DRC deck
judged a sample of windows on each layout, as in every earlier release.
