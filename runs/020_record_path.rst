.. ----------------------------------------------------------------------------
.. 020_record_path.rst : release 1.6, the record-path mend laid out anew
.. ----------------------------------------------------------------------------

###################################################
Runs 17 to 22: Release 1.6, the Record-Path Mend
###################################################

Release 1.6 mends two faults of the record path that every release since the
frozen block carries, and extends the routed clock-tree check to ``clk_reg``.
The mend is the patch series ``eco/record/`` on release 1.1's copy. The 1.0
GHz grade, the compact derivative and release 1.4 were laid out anew from the
mended copy (layout runs 17 to 21), and release 1.5's LOST ECO ran again on
the new release 1.4 (run 22).


1  Faults and mend
==================

The decoder's window held exactly four beats, one slot a beat mod 4, and a
slot was refilled only after the decoder had left the beat four below it. A
refilled beat takes three cycles to reach the window (ring read, landing,
window load), so a record that needs four beats and is reached within two
steps of entering its first beat waited a cycle, although the ring held its
beats, and so did a record that needed its second beat right after a step of
several beats. Each slot now holds two beats, the window beat and the one four
beats later, the decoder reads up to eight beats ahead of its position, and a
slot's read side flips in the cycle its beat is taken.

The rebuilder took one record at a time and released a STRIP only after its
last chunk of four deltas, so a STRIP of *n* triangles held the records behind
it for ceil((*n* + 2) / 4) cycles whatever its mask sent. A triangle after a
fully masked STRIP therefore left 16 cycles after its record's step, against
the 12 of the specification's section 2.3, and one-triangle LIST records
between fully masked STRIPs left one triangle every 6 cycles. The position
after the record is now summed from all its deltas in the record's first
cycle, and a record is released once its last triangle is sent, or after its
first cycle when it sends none.

The two directed tests of ``eco/record/verification.patch`` run after the
decoder_edges and latency tests of their runs (``+then=``), so the bench keeps
twelve runs. ``make record-path-bench-release`` runs each alone on release
1.1's RTL:

.. code-block:: text

   window_refill on release 1.1's RTL: BENCH FAIL: 1 errors, exit 1
   window refill: 11 cycles without a triangle packet among 1579 packets, expected none
   masked_walk on release 1.1's RTL: BENCH FAIL: 3 errors, exit 1
   tile 2 packet 0 left 21 cycles after its beat 0010000ac0, bound 17 cycles (prim 000035)
   tile 3 packet 1 left 21 cycles after its beat 0010000b10, bound 17 cycles (prim 000035)
   masked walk: alternate triangle packets up to 6 cycles apart, expected at most 2

The table gives the figures of both tests on each RTL.

================================  ========================  ========================
Figure                            Release 1.1's RTL         Mended RTL
================================  ========================  ========================
window tile, cycles without a     11 among 1,579 packets    0
packet
alternate tile, packet spacing    6 cycles                  2 cycles, 150 packets in
                                                            299 cycles
STRIP B's triangle 15, after the  21 cycles                 17 cycles
R handshake of beat 3
LIST triangle in its place        17 cycles                 13 cycles
================================  ========================  ========================

The target's check fails when run on the mended RTL in place of release
1.1's (``window_refill ... did not end with 'BENCH FAIL: 1 errors'``). The
fault patches ``window_four_beats`` and ``walk_before_next`` put each fault
back in the mended copy, and each fails its own test alone. Before the
tests, no run of the bench caught either fault.

The tile-boundary and record-cost figures of the mended copy's Ports and
Registers document, section 9.2, were measured in scratch simulations that
are not kept: 1 cycle without a packet between tiles for up to 3 list beats
after the beat that holds END, 2 cycles for 4 to 6 and the beats less 4 from
7 on (1, 1, 1, 3, 4 ... on release 1.1's RTL), and 2.0 cycles for each pair
of a one-triangle LIST record and a fully masked STRIP of 4-bit or 8-bit
deltas (2.75 with 16-bit deltas, the ring's 128 bits a cycle).


2  Layout runs
==============

The mended RTL synthesizes to 44,788 cells for release 1.4 (43,415 before)
and 46,221 for the grade (42,708). The table gives the layout tool's figures
after routing.

===  ===================  =========  ===========  ===========  ==============  ===========
Run  Configuration        Setup SS   Hold FF      Cells        M6 edges        Start, routed
===  ===================  =========  ===========  ===========  ==============  ===========
17   1.0 GHz, BUFx4       +26.8 ps   +16.6 ps     57,557       not kept        --
18   1.0 GHz, BUFx12f     +26.9 ps   +15.5 ps     57,739       87, 1 on M4     --
19   1.0 GHz, BUFx8       +30.3 ps   +16.4 ps     57,141       78, 1 on M4     55.25%, 58.70%
20   compact derivative   +40.9 ps   +15.1 ps     56,272       117             64.33%, 68.32%
21   release 1.4          +39.4 ps   +16.1 ps     57,305       79              54.45%, 58.13%
22   release 1.5 ECO      +39.4 ps   +16.1 ps     57,305       incremental     as run 21
===  ===================  =========  ===========  ===========  ==============  ===========

Every M6 and M4 edge over the derated capacity had free tracks, and the router
left no marker on any run. Run 22's ECO found its taps by query on run 21 and
used the same 13 spares as run 16, with 36 nets changed and the wire of those
nets from 608.6 um to 1,153.6 um.

Sign-off's electrical check (``--only slack,electrical``) failed run 17 on the
second-level scan_en nets, each of which spans half the die to 16 BUFx4
inputs. The flow's own extraction read 191 ps of slew at the far end; sign-off
read more:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst scan_enable_buffer_1_536/A 0.3611 ns (at most 0.32)

Run 18 with BUFx12f read 0.436 ns there, its larger inputs loading the same
nets, and run 19 with BUFx8 0.2707 ns, at +36.6 ps of setup. The grade keeps
BUFx8 (``grade/settings.mk``). The derivative and release 1.4 passed the same
probe with BUFx4.

The floorplan check then failed the start utilization of runs 19 to 21
against the frozen block's 53.0% and the derivative's 62.6%: the mended
netlists start at 55.25%, 54.45% and 64.33% in the same outlines. The check
now holds each mended layout to its own start figure and to at most 70%
after routing (Gardiner-PA Readings and Caveats, section 1.6).


3  Own checks
=============

The clock check now measures both clocks on every routed database. The
frozen block and releases 1.0 and 1.1 keep their ``clk`` figures, and their
``clk_reg`` trees give 81.5 to 83.9 ps of insertion and 2.3 ps of skew. The
table gives the new layouts.

===================  ==============================  ==============================
Layout               clk, insertion and skew         clk_reg, insertion and skew
===================  ==============================  ==============================
1.0 GHz, run 19      262.3 to 296.8 ps, 34.5 ps      91.7 to 93.4 ps, 1.7 ps
compact, run 20      274.7 to 320.8 ps, 46.1 ps      103.8 to 106.3 ps, 2.6 ps
release 1.4, run 21  263.9 to 307.3 ps, 43.4 ps      92.8 to 94.3 ps, 1.5 ps
release 1.5, run 22  264.0 to 307.3 ps, 43.4 ps      93.0 to 94.5 ps, 1.5 ps
===================  ==============================  ==============================

The other own checks passed on the new layouts: SLVT (4.14% in the grade, 0%
in the others), scan shift through all eight chains with their must-fail
copies, the four-state reset on RTL and routed netlists (15 of 15, 19 of 19
for release 1.5), the workload on each routed netlist (1,504 strip and 1,500
list triangles in as many cycles), release 1.4's gate report (12 gates, setup
+304.6 ps or more at SS and hold +107.9 ps or more at FF) and enable check (0
enables without an open gate over 14 runs, 324 on the must-fail copy), the
marker check of every report and its planted short, and the equivalence of
the routed netlists of runs 19 to 21 with the mended RTL (release 1.4's in
20 s). On release 1.5's routed netlist the lost_errors and workload runs
pass, and lost_errors still fails on release 1.4's RTL with 36 errors.

The equivalence step gave no answer on run 22 against release 1.5's RTL:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
   at 518 s; no-proof no relation between the registers was found

A trial with an 1,800 s budget and four threads ended after 1,080 s with the
same verdict, not out of time, and a trial in the checker's reset mode ran out
of its 1,200 s. The item stands in ``signoff/pending``. Sign-off run 58 proves
that netlist equal to release 1.5's synthesis and all but 43 of 34,723 points
equal to the RTL, the rest on random runs.


4  Sign-off runs
================

The first round ran the release 1.5 and release 1.4 runs side by side on
seven threads each, with the compact run queued behind release 1.4's, while
the gate-level own checks ran beside them. When both runs reached their fault
runs the machine ran out of memory, and the kernel stopped both (runs 54 and
55, after 35 and 36 minutes) and then the compact run that followed (run 56).
The runs were then started one or two at a time, with the own checks held
back while two runs were in their fault runs. The table gives every run.

=====  ========================================  ======  =========  ========  =======  ===========
Run    Configuration                             Layout  Verdict    Threads   Minutes  Peak (GiB)
=====  ========================================  ======  =========  ========  =======  ===========
54     ``signoff/gardiner_pa_lp_eco.toml``       run 22  stopped    7         36       24.3
55     ``signoff/gardiner_pa_lp.toml``           run 21  stopped    7         35       23.3
56     ``signoff/gardiner_pa_compact.toml``      run 20  stopped    7         2        10.0
57     ``signoff/gardiner_pa_1g.toml``           run 19  PASS       7         45       24.2
58     ``signoff/gardiner_pa_lp_eco.toml``       run 22  PASS       6         102      26.5
59     ``signoff/gardiner_pa_lp.toml``           run 21  PASS       5         62       19.2
60     ``signoff/gardiner_pa_compact.toml``      run 20  PASS       4         70       16.8
=====  ========================================  ======  =========  ========  =======  ===========

Runs 57 to 60 passed 30 checks each. Their last lines:

.. code-block:: text

   PASS  faults       6 of 6 items passed, 1083 s
   SIGNOFF PASS gardiner_pa_1g: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  faults       13 of 13 items passed, 3780 s
   SIGNOFF PASS gardiner_pa_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  faults       9 of 9 items passed, 1574 s
   SIGNOFF PASS gardiner_pa_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  faults       6 of 6 items passed, 1545 s
   SIGNOFF PASS gardiner_pa_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Each run caught the two record-path faults with its chained runs, for example
in run 57:

.. code-block:: text

   window_four_beats | caught by bench:run/test=decoder_edges,case_dir=cases,then=window_refill: BENCH FAIL: 1 errors
   walk_before_next | caught by bench:run/test=latency,case_dir=cases,then=masked_walk: BENCH FAIL: 3 errors

The table sets the figures before and after the mend, in ps, mW and cells,
from sign-off runs 46 to 49 of release 1.5's clean build and runs 57 to 60.
The earlier hold figures of the grade and of releases 1.4 and 1.5 ended at
SRAM inputs and were estimates; the new ones end at flops.

==========================  ==================  ==================  ==================  ==================
Figure                      1.0 GHz             Compact             Release 1.4         Release 1.5
==========================  ==================  ==================  ==================  ==================
Setup at SS                 +64.0, now +36.6    +88.5, now +51.8    +66.7, now +55.1    +66.7, now +55.1
Hold at FF                  +14.1, now +15.2    +15.3, now +13.7    +14.7, now +15.6    +14.7, now +15.6
Power (est.)                107.89, now 108.20  91.91, now 92.01    54.36, now 54.46    54.36, now 54.46
Cells, netlist              42,708, now 46,221  42,803, now 45,189  43,415, now 44,999  43,222, now 45,514
Worst slew, SS              295, now 271        272, now 275        308, now 289        308, now 289
==========================  ==================  ==================  ==================  ==================

The worst setup path of the grade, the derivative and releases 1.4 and 1.5 now
runs from the decoder's record register through the record sum into the
rebuilder's position register (``u_decoder.out_q`` to
``u_rebuilder.current_q``). The ``--record`` runs wrote their figures to
``runs/signoff.csv``. No release run (``--release``) was made on the mended
layouts. The runs read the design inputs of commit ``0e34498`` (RTL,
testbench, constraints, configurations and layouts), with the copies'
documents of ``eab2a1d``. The findings of the design review's section 6 and
the integration figures then changed those documents alone, and ``--only
lock,design`` passed on all four configurations with them.

``.ci/run`` passed 44 steps on a fresh clone of ``0e34498`` with an empty home
folder, beside run 60, in 18 min 20 s (lane 7 the longest at 1,100 s), and
again on a fresh clone of ``3c40404`` with nothing else running, in 18 min 43
s (the lanes 1,122 s in all).


5  Not run or not met
=====================

- The project's equivalence step on run 22 (``signoff/pending``).
- The frozen block and releases 1.0 and 1.1 were not signed off again. Their
  RTL, constraints and layouts are unchanged, and the clock check alone ran
  on them.
- No clean ``make signoff`` from a fresh clone was run at release 1.6. The
  layouts and own checks were built in the working build, and the sign-off
  runs read them there.
- The tile-boundary and record-cost figures of section 9.2 rest on scratch
  simulations, and the decoder's drop of four beats a cycle between tiles has
  no directed run.
- masked_walk holds tiles 2 and 3 to 17 cycles, one under section 9.1's bound
  for an earlier record of the same beat.
