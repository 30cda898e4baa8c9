.. ----------------------------------------------------------------------------
.. releases.rst : Gardiner-PA releases and their sign-off runs
.. ----------------------------------------------------------------------------

####################
Gardiner-PA Releases
####################

Every release of Gardiner-PA is built by make from the RTL frozen at commit
``b7bde4d``. The patch series of ``eco/`` carry the changes of each later
release into a copy of the sources. The 850 MHz block's outline is a core of
198.18 x 132.30 um in a die of 202.50 x 136.62 um (27,665.55 um2), which the
frozen block, releases 1.0, 1.1 and 1.4 and the 1.0 GHz grade keep. The compact
derivative of release 1.3 has a die of its own.

The specification (Gardiner-PA Specification), the ports and registers
(Gardiner-PA Ports and Registers), the review table (Gardiner-PA Design
Review), the notes for the GPU top (Gardiner-PA Integration Notes) and the
final margins (Gardiner-PA Final Margins) describe release 1.0. The documents
of each later release's copy describe that release (``build/eco-reset/src/doc``
for release 1.1, ``build/record-path/src/doc`` for the mended copy of release
1.6). The 1.0 GHz grade, the compact derivative and release 1.4 are
also described in Gardiner-PA 1.0 GHz Speed Grade, Gardiner-PA Compact
Derivative and Gardiner-PA Low-Power Release. Their integration figures stand
beside release 1.1's in the integration notes of the copies, and those of
release 1.4's copy (``build/lp/src/doc/integration.rst``) hold them all. The
make targets and landing checks are described in Gardiner-PA Build and Checks,
and the readings of the requirements in Gardiner-PA Readings and Caveats.

Each release is recorded in ``runs/`` as it was built, and the figures of all
seven layouts are compared with the targets in section 2 of the README.


================
1  Frozen block
================

The RTL is frozen at commit ``b7bde4d``. The frozen layout is layout run 7,
and its release run is sign-off run 6 (``runs/009_release.rst``). The clean
build of release 1.3 signed it off again as sign-off run 20 (section 5.2).


===============
2  Release 1.0
===============

Release 1.0 (commit ``5b68f70``) is the frozen block with the late fix of
requirement 11 taken as an ECO. The ECO is layout run 8
(``runs/008_eco.rst``). Its release runs are recorded in
``runs/009_release.rst`` and ``runs/011_release.rst``, and the later one,
sign-off run 12, holds the base layers in its frozen table. The clean build of
release 1.3 signed it off again as sign-off run 21.


===============
3  Release 1.1
===============

Release 1.1 is release 1.0 with its four core handshake outputs and
``reg_ack`` driven low from the fall of their reset, taken as a second ECO on
the routed database of release 1.0 (layout run 9). The change is not
metal-only. Three of the five gates miss their port budgets on the spare
cells, which stand beside the rebuilder and the lookup, so they and one reset
buffer are new cells in filler sites beside their pins
(``runs/010_reset_eco.rst``).

Release 1.1 was first built and signed off at commit ``1969800``, and its
release run is sign-off run 11 (``runs/011_release.rst``). The clean build of
release 1.3 signed it off again as sign-off run 22. The hand-off views of the
release 1.1 database are built by ``make views`` into ``build/handoff``.


===============
4  Release 1.2
===============

Release 1.2 is the 1.0 GHz speed grade of release 1.1, laid out again for a
1.0 ns core clock in release 1.1's outline, pins and pin order (layout run 10,
Gardiner-PA 1.0 GHz Speed Grade, ``runs/012_grade_1g.rst``). It was built from
a clean clone at commit ``0cbb13e``, and its release run is sign-off run 17 of
``runs/013_release_1_2.rst``. The clean build of release 1.3 signed it off
again as sign-off run 23. The hand-off views of the 1.0 GHz grade are built by
``make grade-views`` into ``build/grade/handoff``.


===============
5  Release 1.3
===============

5.1  Design
-----------

Release 1.3 is the compact derivative of release 1.1. It has the same function
and clocks, is built by make from release 1.1's twice-patched copy and is laid
out again at 850 MHz in a die of 187.164 x 125.550 um (23,498.4 um2, 15.06%
smaller than the 850 MHz block's). The pins stand on release 1.1's edges and
in its order along each edge (Gardiner-PA Compact Derivative,
``runs/014_compact.rst``).

The derivative's plan was reviewed with the requirements alone before its
layout, and findings 22 to 30 of Gardiner-PA Design Review corrected it. The
derivative meets its limits on its first layout after one trial (layout run
12), without a change of RTL. The hand-off views of the compact derivative are
built by ``make compact-views`` into ``build/compact/handoff``.

5.2  Clean build
----------------

The clean build ran in a fresh clone beside the locked limits, with
``build/`` linked to an empty folder. ``make -k signoff NUM_THREADS=8
SIGNOFF_THREADS=3`` at commit ``9452a84`` rebuilt the frozen layout (run 7),
the release 1.0 ECO (run 8), the release 1.1 ECO (run 9), the 1.0 GHz grade
(run 10) and the compact derivative (run 12) with the figures of their earlier
builds. It ran every own check on the five routed databases and then ran the
five sign-offs side by side.

All five sign-offs gave SIGNOFF PASS, as the table shows (sign-off runs 20 to
24 of ``runs/015_release_1_3.rst``).

=====  ====================================  ======  ======  ============================
Run    Configuration                         Layout  Passed  Not applicable
=====  ====================================  ======  ======  ============================
20     ``signoff/gardiner_pa.toml``          run 7   28      frozen, antenna, rebuilt,
                                                             levels, faults, record
21     release 1.0's ECO                     run 8   30      antenna, rebuilt, levels,
                                                             record
22     release 1.1's ECO                     run 9   30      antenna, rebuilt, levels,
                                                             record
23     ``signoff/gardiner_pa_1g.toml``       run 10  30      antenna, rebuilt, levels,
                                                             record
24     ``signoff/gardiner_pa_compact.toml``  run 12  30      antenna, rebuilt, levels,
                                                             record
=====  ====================================  ======  ======  ============================

The checks that passed in run 24 include frozen (release 1.1's ports and pin
order unchanged), the die-area goal (23,498 um2 against at most 23,500), the
equivalence of the routed netlist with its synthesis, the rtl check against
release 1.1's RTL and release 1.1's four faults.

The whole call took 3 h 32 min. Building the layouts and their checks one
after another on 8 threads took 61 minutes, and the five sign-offs side by
side on 3 threads each took 151 minutes, with other loads on the machine for
part of the time. The five runs together need about 44 GB, nearly all of the
machine's memory. Runs 20 to 23 left ``runs/signoff.csv`` as it was, and run
24 added the derivative's rows.

5.3  Release run
----------------

After the clean build, ``signoff run --release`` passed with nothing open on
the compact derivative (sign-off run 25, 31 passed, its record check comparing
22 figures with those of run 24). The DRC group alone passed again with the
seeds 1 and 2.

The release runs of the frozen block, release 1.0, release 1.1 and the 1.0
GHz grade were not repeated for release 1.3. Their layouts are those of their
earlier release runs (sign-off runs 6, 12, 11 and 17), and their
configurations have not changed since release 1.2.

5.4  Later commits
------------------

Release 1.3 is commit ``9452a84``. Later commits add the must-fail runs of the
derivative's clock, threshold and scan checks, which were run on the same
layout in the working tree. They also make both patched copies once before
the CI lanes, and otherwise change documents and ``runs/`` only.


===============
6  Release 1.4
===============

6.1  Design
-----------

Release 1.4 is release 1.1 with the clocks of its 19 SRAMs gated: twelve
clock gates behind the ``clock_gate`` wrapper, one for each bank of two cache
macros and one for each clock of the two-port macros, opened from registers
one cycle ahead of the macros' enables (``lp/rtl.patch``). It is built by make
from a copy of its own, release 1.1's twice-patched copy with the patches of
``lp/``, and laid out anew at 850 MHz in release 1.1's outline, pins, pin
order and SRAM places (layout run 15, Gardiner-PA Low-Power Release,
``runs/016_low_power.rst``). Its block power on the workload is 54.36 mW
against release 1.1's 92.04 mW and the limit of 76 mW, an estimate on the
SRAMs' models.

The plan was written from measured enable shares and given with the
requirements alone to a reviewer before the RTL patch. Findings 31 to 39 of
Gardiner-PA Design Review corrected it, and came back while the first trial
layout (run 13) was being built. The hand-off views are built by ``make
lp-views`` into ``build/lp/handoff``.

6.2  Clean build
----------------

The clean build ran in a fresh clone at commit ``90f555d`` on a machine that
had just been replaced, with an empty ``build/`` folder and no swap space.
``make -k signoff NUM_THREADS=8`` rebuilt the frozen layout (run 7), the
release 1.0 ECO (run 8), the release 1.1 ECO (run 9), the 1.0 GHz grade (run
10), the compact derivative (run 12) and release 1.4 (run 15) with the
figures of their earlier builds, ran every own check on the six routed
databases, and then ran the six sign-offs in three lanes of five threads. All
six gave SIGNOFF PASS (sign-off runs 29 to 34 of
``runs/017_release_1_4.rst``).

=====  ====================================  ======  ======  ============================
Run    Configuration                         Layout  Passed  Not applicable
=====  ====================================  ======  ======  ============================
29     ``signoff/gardiner_pa_lp.toml``       run 15  30      antenna, rebuilt, levels,
                                                             record
30     ``signoff/gardiner_pa_compact.toml``  run 12  30      antenna, rebuilt, levels,
                                                             record
31     ``signoff/gardiner_pa_1g.toml``       run 10  30      antenna, rebuilt, levels,
                                                             record
32     release 1.1's ECO                     run 9   30      antenna, rebuilt, levels,
                                                             record
33     release 1.0's ECO                     run 8   30      antenna, rebuilt, levels,
                                                             record
34     ``signoff/gardiner_pa.toml``          run 7   28      frozen, antenna, rebuilt,
                                                             levels, faults, record
=====  ====================================  ======  ======  ============================

The checks that passed in run 29 include frozen (release 1.1's ports, pins,
pin order and outline unchanged), the power goal (54.356 mW against at most
76), the equivalence of the routed netlist with its synthesis, the rtl check
against release 1.4's RTL, the three faults of the gates and release 1.1's
four faults. Run 29 added release 1.4's 20 rows to ``runs/signoff.csv``, and
the other five runs left their rows as they were.

The whole call took 2 h 26 min: 39 minutes for the layouts and their checks
on 8 threads, and 106 minutes for the sign-offs. Each run's peak memory, 12.7
to 16.8 GiB on five threads and up to 19.5 GiB on seven, now sets the default
schedule of two lanes (Gardiner-PA Build and Checks, section 3).

6.3  Release run
----------------

After the clean build, ``signoff run --release`` passed with nothing open on
release 1.4 (sign-off run 35, 31 passed, its record check comparing 22
figures with those of run 29), at commit ``d805164``, which adds the sign-off
memory default and documents to the commit of the clean build. The release
runs of the other five levels were not repeated; their layouts are those of
their earlier release runs (sign-off runs 6, 12, 11, 17 and 25).


===============
7  Release 1.5
===============

7.1  Design
-----------

Release 1.5 adds the LOST bit to ERROR_STATUS, set by every error that
ERROR_STATUS does not keep and cleared with VALID, and reads revision 2 in ID
(``eco/lost/rtl.patch``, ``eco/lost/spec.patch``). It is a metal-only ECO on
release 1.4's routed database (layout run 16, Gardiner-PA Release 1.5 ECO
Plan, ``runs/018_lost_eco.rst``): twelve spare gates and one spare flop of
the west and south edge groups, found and wired by ``flow/lost_eco.tcl``,
with the flop stitched into scan chain 0 and 40 nets rerouted on M1 to M7.
No cell was added, moved, resized or removed, fill included. The plan was
given with the requirements alone to a reviewer before the ECO script first
ran, and findings 40 to 43 of the Gardiner-PA Design Review corrected it. The
hand-off views are built by ``make lp-eco-views`` into
``build/lp-eco/handoff``.

7.2  Sign-off
-------------

Sign-off run 36 on the working build and run 37 of the first clean build
(section 7.3) passed 29 checks each, the frozen check among them (ports, pins,
pin order, outline, base layers, clock tree and V7 to M9 unchanged against
release 1.4), with the equivalence of the routed netlist with the copy's
synthesis, the rtl check, all eleven faults, 29 of 30 mutants and every bench
run. Both failed one item of the design check: the bench's run list held 13
runs, and sign-off takes at most 12. The lost_errors run was the thirteenth.

Commit ``def28c7`` runs the lost_errors test within the errors run: the copy's
testbench takes ``+then=NAME``, which makes the first test's end checks, resets
the core, forgets the first case and runs NAME from its own case, knobs and
seeds (``tb/README.rst`` of the copy, section 2). The run list keeps twelve
runs and every check of both tests. The chained run fails on release 1.4's
RTL (37 errors) and on each of the four faults of LOST and ID, and lost_errors
alone still serves the must-fail targets (``runs/019_release_1_5.rst``,
section 1). At that commit the clean build's run 46 gave SIGNOFF PASS on
``gardiner_pa_lp_eco`` with 30 checks, the design check's 14 items among
them, and the same figures as run 36.

7.3  Clean builds
-----------------

A fresh clone at commit ``4385c95`` ran ``make -k signoff`` with the
Makefile's defaults (eight layout threads, two sign-off lanes of seven threads)
from 07:31, beside other work on the machine. It rebuilt all seven layouts and
ran every own check, release 1.5's gate-level runs included, by 08:37, and the
whole build ended after 3 h 42 min (make's exit 2, from run 37 alone): runs
38 to 43 passed, and run 37 failed by the run count alone.

A second fresh clone, at ``def28c7``, ran ``make -k signoff`` with the same
defaults from 17:15, beside partial run 44 for its first 18 minutes and the
release run (section 7.4) from 19:51. It rebuilt all seven layouts and their own checks by 18:15, and
the whole build ended after 4 h 0 min with make's exit 0. The table gives
each run with its peak memory.

=====  ========================================  ======  =========  ========  ===========
Run    Configuration                             Layout  Verdict    Minutes   Peak (GiB)
=====  ========================================  ======  =========  ========  ===========
46     ``signoff/gardiner_pa_lp_eco.toml``       run 16  PASS       80        28.4
47     ``signoff/gardiner_pa_lp.toml``           run 15  PASS       31        18.6
48     ``signoff/gardiner_pa_1g.toml``           run 10  PASS       32        20.3
49     ``signoff/gardiner_pa_compact.toml``      run 12  PASS       33        17.9
50     ``signoff/gardiner_pa_eco.toml``          run 8   PASS       32        17.5
51     ``signoff/gardiner_pa_reset_eco.toml``    run 9   PASS       42        15.5
52     ``signoff/gardiner_pa.toml``              run 7   PASS       25        12.1
=====  ========================================  ======  =========  ========  ===========

Run 46 peaked at 28.4 GiB on seven threads, against 22.7 GiB for run 37, and
the machine's used memory reached 42.3 GiB (43,324 MiB) of its 47 GiB at 19:01, when
runs 46 and 48 ran side by side. The sign-off memory default of 20 GB a run
is below run 46's peak; the schedule held, but with little room (caveats).

7.4  Release run
----------------

With run 46's figures recorded, ``signoff run signoff/gardiner_pa_lp_eco.toml
-j 6 --release`` ran in the same clone from 19:51 to 21:22, beside the last
three runs of the clean build's first lane, with nothing in ``signoff/pending``.
Sign-off run 53 gave SIGNOFF PASS with 31 checks, its record check comparing
22 figures with the rows that run 46 wrote, in 90 minutes with at most 25.7
GiB. ``make lp-eco-views`` then wrote release 1.5's GDS, LEF, netlist, SPEF
and SDC and the Liberty of each corner into ``build/lp-eco/handoff`` of that
clone (``runs/019_release_1_5.rst``).


===============
8  Release 1.6
===============

8.1  Design
-----------

Release 1.6 mends two faults of the record path, which every release from the
frozen block to release 1.5 carries (``eco/record/rtl.patch``,
``runs/020_record_path.rst``). Each slot of the decoder's window now holds two
beats, so the decoder reads up to eight beats ahead of its position, and a
record waits only for beats that have not yet arrived in the ring, or where
the records before it took more than one beat a cycle. The rebuilder
sums the position after each record in the record's first cycle and releases
the record once its last triangle is sent, so a record that sends no triangle
costs one cycle and the 12-cycle latency after the record step holds whatever
the records before it sent. The Ports and Registers document of the mended
copy states the mended figures and twelve rules that its readers could not
find before (``eco/record/spec.patch``), and the testbench gains the directed
runs window_refill and masked_walk (``eco/record/verification.patch``), which
fail on release 1.1's RTL.

The mended copy is release 1.1's copy with these patches. The 1.0 GHz grade
(layout run 19) and the compact derivative (run 20) are laid out anew from it,
release 1.4 (run 21) from the mended copy with the patches of ``lp/``, and
release 1.5's LOST ECO ran again on run 21 (run 22), on the same spares. The
outlines, pins, pin order, macro places, clocks and limits are those of the
releases they replace. The grade's scan_en tree takes BUFx8 in place of BUFx4
to meet sign-off's slew limit, and the floorplan check holds each mended
layout to the start utilization that its outline gives the larger netlist
(Gardiner-PA Readings and Caveats, section 1.6). The frozen block and releases
1.0 and 1.1 keep their RTL, layouts and documents, and so the faults. The ID
register is unchanged.

The routed clock-tree check now measures ``clk_reg`` beside ``clk`` on every
routed database, against the same 350 ps and 80 ps.

8.2  Sign-off
-------------

The four mended layouts were signed off in the working build at the design
inputs of commit ``0e34498``, one or two runs at a time, with ``--record``. The first
round (runs 54 to 56) ran out of memory when two runs reached their fault
runs beside the gate-level own checks, and the kernel stopped them. The table
gives the runs that followed (``runs/020_record_path.rst``, section 4).

=====  ========================================  ======  =========  ========  ========  ===========
Run    Configuration                             Layout  Verdict    Threads   Minutes   Peak (GiB)
=====  ========================================  ======  =========  ========  ========  ===========
57     ``signoff/gardiner_pa_1g.toml``           run 19  PASS       7         45        24.2
58     ``signoff/gardiner_pa_lp_eco.toml``       run 22  PASS       6         102       26.5
59     ``signoff/gardiner_pa_lp.toml``           run 21  PASS       5         62        19.2
60     ``signoff/gardiner_pa_compact.toml``      run 20  PASS       4         70        16.8
=====  ========================================  ======  =========  ========  ========  ===========

Each passed 30 checks, its faults among them: the two record-path faults are
caught by the chained window_refill and masked_walk runs, beside release
1.1's four and, in releases 1.4 and 1.5, release 1.4's three and release
1.5's four. Run 58's frozen check found no change of ports, pins, pin order,
outline, base layers, clock tree or V7 to M9 against run 21. The figures
stand in section 2 of the README and in the Gardiner-PA Final Margins. The
project's equivalence step gave no answer on run 22 against release 1.5's RTL
and stands in ``signoff/pending``, with sign-off's equivalence of the routed
netlist with release 1.5's synthesis, its rtl check and the gate-level runs in
its place. The frozen block and releases 1.0 and 1.1 were not signed off
again, since none of their inputs changed, and no release run
(``--release``) and no clean ``make signoff`` from a fresh clone was made at
release 1.6. Later commits changed the documents of the copies alone, and
``signoff run --only lock,design`` of all four configurations passed again on
the final documents.

``.ci/run`` passed its 44 steps on a fresh clone of ``0e34498`` in 18 min 20 s,
beside sign-off run 60, lane 7 the longest at 1,100 s.
