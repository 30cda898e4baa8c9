.. ----------------------------------------------------------------------------
.. README.rst : table of layout runs
.. ----------------------------------------------------------------------------

####
Runs
####

Every run of the flow that decided something is listed below, with a record
of its own where it changed the design or the flow. Slack is at the slow
corner (SS) for setup and at the fast corner (FF) for hold unless a cell says
otherwise, in ps. Placement figures use ideal clocks. Area is standard-cell
area without macros (6,574 um2 for the 19 macros). Figures that include the
SRAM macros' timing rest on their typical-only Liberty and are estimates.

The table gives the stage each run reached and its figures.

===  ========  ==============  ======  ====  =============  ==================  ======  ======  ===========================
Run  Commit    Stage reached   WNS     TNS   Hold WNS       Overflow            DRC     Cells   Cell area (um2), utilization
===  ========  ==============  ======  ====  =============  ==================  ======  ======  ===========================
1    9dd493b   placement       -28.7   -561  +10.1 (SS)     not routed          --      41,535  6,845 at floorplan, 53.0%
2    b7bde4d   placement       +45.8   0     +12.8 (SS)     not routed          --      46,878  7,539, 54%
3    b7de864   routed, GDS     +63.6   0     +5.6 (FF)      55 M6 edges, note   0       50,050  7,900, 55.7%
5a   2434c5a   routed, GDS     +78.0   0     -3.4 (FF)      --                  0       --      --
5b   aa3505e   routed, GDS     +64.5   0     -0.8 (FF)      52 edges            0       --      --
6    f43c0c1   routed, GDS     +63.8   0     +4.8 (FF)      44 M6 edges, note   0       49,962  7,889, 55.7%
7    1d46951   routed, GDS     +78.9   0     +4.2 (FF)      69 M6 edges, note   0       50,883  7,920, 55.8%
8    1d46951   ECO, GDS        +10.9   0     +4.2 (FF)      incremental         0       50,883  7,920, 55.8%
9    1969800   ECO, GDS        +10.8   0     +4.2 (FF)      incremental         0       50,887  7,920, 55.8%
10   54237a4   routed, GDS     +53.4   0     +16.4 (FF)     84 M6 edges, note   0       53,318  8,094, 56%
11   2e30757   routed, GDS     +51.5   0     +15.4 (FF)     62 M6 edges, note   0       53,519  8,027, 66.4%
12   2e30757   routed, GDS     +75.3   0     +15.1 (FF)     90 M6 edges, note   0       53,752  8,018, 66.4%
13   --        routed, GDS     +41.3   0     +15.5 (FF)     not kept            --      --      --
14   ef8046c   routed, GDS     +58.2   0     +15.6 (FF)     39 M6 edges, note   6       53,708  8,033, 55.7%
15   540101c   routed, GDS     +58.2   0     +15.6 (FF)     39 M6 edges, note   0       53,708  8,033, 55.7%
16   4385c95   ECO, GDS        +58.1   0     +15.6 (FF)     incremental         0       53,708  8,033, 55.7%
17   eab2a1d   routed, GDS     +26.8   0     +16.6 (FF)     not kept            0       57,557  8,684, 58.2%
18   --        routed, GDS     +26.9   0     +15.5 (FF)     87 M6 edges, note   0       57,739  8,759, 58.5%
19   95bd219   routed, GDS     +30.3   0     +16.4 (FF)     78 M6 edges, note   0       57,141  8,679, 58.2%
20   eab2a1d   routed, GDS     +40.9   0     +15.1 (FF)     117 M6 edges, note  0       56,272  8,447, UTIL_COMPACT
21   eab2a1d   routed, GDS     +39.4   0     +16.1 (FF)     79 M6 edges, note   0       57,305  8,531, 57.6%
22   eab2a1d   ECO, GDS        +39.4   0     +16.1 (FF)     incremental         0       57,305  8,531, 57.6%
===  ========  ==============  ======  ====  =============  ==================  ======  ======  ===========================

Run 3's overflow counts global-route edges over a capacity derated by 25%;
every one had free tracks, and detailed routing closed with no marker. Its
DRC figure is the router's and sign-off's count of judged rules (26,891
markers of rules that stock blocks also break are not judged on ASAP7).
Run 6 spread the read select gates over channel B and lowered the count to
44, again with free tracks on every edge. Its DRC figure is the router's
alone, since sign-off's layout groups were not run on it.
Runs 5a and 5b give sign-off's slack (``--only slack``), since their records
judged the grid change by sign-off alone. Run 7 is the frozen layout with both
the grid of run 5b and the placement of run 6, built by the clean ``make
signoff`` of release 1.0, and run 8 is the ECO on it. Together the two changes
left 69 M6 edges over the derated capacity, 36 of them in channel B and 20
beside the queue macro, every one with free tracks. Detailed routing and the
ECO's incremental routing closed with no marker. Run 9 is release 1.1, the
reset gates on run 8, and its figures are the layout tool's, as are run 8's.
Run 10 is the 1.0 GHz grade, release 1.1's function laid out again for a
1.0 ns clock, and its slack is against that clock. Its 84 M6 edges over the
derated capacity all had free tracks, and its figures are the layout tool's
after the hold ECO on the routed database.
Runs 11 and 12 are the compact derivative, release 1.1's function in a die of
23,498 um2, and their utilization counts the cells with taps and macros over
the smaller core. Run 11 was a trial, built before the plan's review with the
settings of commit ``2e30757`` less the kept port nets, and its layout failed
sign-off's port buffer item on ``rst_n``. Run 12 is the derivative's layout.
Their M6 edges lie over C1, C2 and C3 (87 of 90 in run 12, the others beside
the queue macro and in the south strip), every one with free tracks.
Runs 13 to 15 are release 1.4, release 1.1's function with its SRAM clocks
gated, in release 1.1's outline, and their figures are the layout tool's.
Run 13 was a trial with the gates driving the macros themselves, built from
settings that were not committed, and its clock tree missed the insertion
and skew limits. Run 14's hold ECO left six markers at a ring macro's pins,
and run 15 is the release's layout. Their 39 M6 edges all had free tracks;
the Gardiner-PA Low-Power Release, section 8.6, traces them to the macro
edges of the cluster. Run 16 is release 1.5, the LOST bit as a metal-only ECO
on run 15, and its figures are the layout tool's.
Runs 17 to 22 lay out the record-path mend of release 1.6, and their figures
are the layout tool's. Runs 17 to 19 are the 1.0 GHz grade from the mended
copy, with BUFx4, BUFx12f and BUFx8 in its scan_en tree. Run 17 failed
sign-off's slew limit on two scan_en nets, run 18 was a trial built from a
setting that was not committed, and run 19 is the grade's layout. Run 20 is
the compact derivative, run 21 release 1.4 and run 22 release 1.5's ECO on
run 21. One M4 edge of runs 18 and 19 and the M6 edges of all five runs had
free tracks, and detailed routing closed with no marker.

Records:

- ``001_first_synthesis.rst``: cells by unit and the choice of ``LANES``.
- ``002_first_placement.rst``: the first placed timing.
- ``003_first_route.rst``: clock tree, routing and the first sign-off groups.
- ``004_first_signoff.rst``: the first whole sign-off run, on run 3's layout.
- ``006_crossbar_placement.rst``: placement of the read select against the
  M6 overflow.
- ``005_power_grid.rst``: the queue macro's own grid against static drop.
- ``007_negative_delta_test.rst``: the ECO's directed negative-delta test,
  failing on the frozen RTL and passing on the patched copy.
- ``008_eco.rst``: the ECO on run 7, its edits, routing and timing.
- ``009_release.rst``: the clean ``make signoff`` and the release runs of the
  frozen block and the ECO, release 1.0.
- ``010_reset_eco.rst``: release 1.1's reset gates on run 8, spares against
  filler sites, changes, timing and checks.
- ``011_release.rst``: the clean ``make signoff`` and the release runs of the
  frozen block and both releases.
- ``012_grade_1g.rst``: the 1.0 GHz grade, release 1.1 timed at 1.0 ns, the
  trials of the flops' threshold, routing and the hold ECO.
- ``013_release_1_2.rst``: the clean ``make signoff`` of all four and the
  release run of the 1.0 GHz grade, release 1.2.
- ``014_compact.rst``: the compact derivative's trial and layout, the port
  net that a repair split, and its first sign-off.
- ``015_release_1_3.rst``: the clean ``make signoff`` of all five layouts and
  the release run of the compact derivative, release 1.3.
- ``016_low_power.rst``: release 1.4's three layouts, the macro gates' drive
  and the hold ECO's routes at the ring macros.
- ``017_release_1_4.rst``: the clean ``make signoff`` of all six layouts on a
  new machine, each run's peak memory, the idle timing of ``.ci/run`` and the
  release run of release 1.4.
- ``018_lost_eco.rst``: release 1.5's metal-only ECO on run 15, its spares,
  changed nets, timing, own checks and sign-off runs 36 and 37.
- ``019_release_1_5.rst``: release 1.5's bench run list cut to twelve, sign-off
  runs 44 to 53, the clean ``make signoff`` of all seven layouts and the
  release run of release 1.5.
- ``020_record_path.rst``: release 1.6, the record-path mend, layout runs 17
  to 22 and sign-off runs 54 to 60.

``layout.png`` is ``build/lp/flow/routed.png`` of run 21 (``make
lp-route``), reduced to 560 pixels with ImageMagick (``convert -resize 560x
-colors 48``). ``layout_compact.png`` is ``build/compact/flow/routed.png`` of
run 20 (``make compact-route``), reduced the same way. ``layout_1g.png`` is
``build/grade/flow/routed.png`` of run 19 (``make grade-route``) and
``layout_850.png`` is ``build/eco-reset/flow/routed.png`` of run 9 (``make
eco-reset``), reduced the same way. ``layout_lost_eco.png`` is
``build/lp-eco/layout/routed.png`` of run 22 (``make lp-eco``), reduced the
same way; its cells and power straps are run 21's, and only signal wires of
M1 to M7 differ.
