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
frozen block, releases 1.0 and 1.1 and the 1.0 GHz grade keep. The compact
derivative of release 1.3 has a die of its own.

Each release is recorded in ``runs/`` as it was built, and the figures of all
five layouts are compared with the targets in section 2 of the README.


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
``doc/grade_1g.rst``, ``runs/012_grade_1g.rst``). It was built from a clean
clone at commit ``0cbb13e``, and its release run is sign-off run 17 of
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
in its order along each edge (``doc/compact.rst``, ``runs/014_compact.rst``).

The derivative's plan was reviewed with the requirements alone before its
layout, and findings 22 to 30 of ``doc/design_review.rst`` corrected it. The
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
