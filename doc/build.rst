.. ----------------------------------------------------------------------------
.. build.rst : Gardiner-PA make targets and landing checks
.. ----------------------------------------------------------------------------

################################
Gardiner-PA Build and Checks
################################

Every layout of Gardiner-PA is built by make from the frozen RTL, together
with its own checks and its sign-off. The changes of releases 1.0 and 1.1 are
carried into patched copies of the sources, which make writes with the patch
series of ``eco/``, and are taken as ECOs on the routed databases. The mended
copy is release 1.1's copy with the record-path patches of ``eco/record/``.
The 1.0 GHz grade and the compact derivative are laid out anew from it, and
the low-power release 1.4 from a copy of its own, the mended copy with the
patches of ``lp/``. Release 1.5 is release 1.4's copy with the patches of
``eco/lost/``, taken as a metal-only ECO on release 1.4's routed database.

The synthesis, place-and-route, simulation and equivalence tools and the steps
they run are given in ``tools/README.rst``, and their command lines are all
kept in ``tools/``. The repository also needs OpenROAD for pictures, KLayout
for the GDS merge, Verilator, Python 3 with pytest, and the ``signoff``
command, which is the project's sign-off. ``make model`` also needs rumur.


=================
1  Landing checks
=================

The test command is ``make ci``, which ``.ci/run`` calls on every landing.
``.ci/run`` takes ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` from the
environment, or from ``/opt/orfs/flow``, ``/opt/pdk`` and
``/opt/eda/bin/python3`` where the machine installs them, and stops at once
with the variable's name when neither holds them.

``make ci`` makes the five patched copies (releases 1.0 and 1.1, the mended
copy, releases 1.4 and 1.5) and then runs seven lanes side by side,
each with a pinned thread count, and ends with a line of passed and failed
steps. The steps of each lane are given in the table and run in order.

=====  ====================  ==========================================================
Lane   Checks                Steps
=====  ====================  ==========================================================
1      RTL function          the model's tests, the case check and ``signoff run --only
                             lock,design,bench,coverage,mutants``
2      both ECO copies       the release 1.0 copy's model tests and case check,
                             ``signoff run signoff/gardiner_pa_eco.toml --only
                             lock,design,bench`` and the negative_deltas run that must
                             fail on the frozen RTL, then the release 1.1 copy's
                             ``signoff run signoff/gardiner_pa_reset_eco.toml --only
                             lock,design,bench`` and the reset_outputs runs that must
                             fail on release 1.0 and with each gate open
3      frozen flow           the flow through detailed placement with its constraint
                             and floorplan checks, the equivalence of the placed
                             netlist with the RTL, and ``signoff run --early`` on the
                             placed DEF
4      1.0 GHz grade         the mended copy's model tests and case check and the
                             window_refill and masked_walk runs that must fail on
                             release 1.1's RTL, then ``signoff run --only
                             lock,design`` with the grade's configuration, its flow
                             through detailed placement, the equivalence of its
                             placed netlist with the mended copy's RTL,
                             ``signoff run --early`` on its placed DEF, and the
                             floorplan check with its must-fail inputs, against the
                             frozen placement of lane 3
5      compact derivative    the same steps as lane 4 with the derivative's
                             configuration, and the constraint check of both modes
6      release 1.4           ``signoff run signoff/gardiner_pa_lp.toml --only
                             lock,design,bench``, the check of the macro gates'
                             enables on the workload and its must-fail copy, the
                             flow through detailed placement with the constraint
                             check of both modes, the equivalence of the placed
                             netlist with release 1.4's RTL, ``signoff run --early``
                             on the placed DEF, and the floorplan check with its
                             must-fail inputs, against the frozen placement of lane 3
7      release 1.5           ``signoff run signoff/gardiner_pa_lp_eco.toml --only
                             lock,design,bench,mutants`` and the lost_errors run that
                             must fail on release 1.4's RTL by its ID and LOST checks
=====  ====================  ==========================================================

The lanes take 4, 1, 2, 2, 2, 2 and 2 threads, 15 in all.

On a fresh clone of commit ``0e34498``, with an empty home folder and beside
one sign-off run on four threads, ``.ci/run`` passed all 44 steps in 18 min
20 s, lane 7 being the longest at 1,100 s, and on ``3c40404`` with nothing
else running in 18 min 43 s (``runs/020_record_path.rst``). On
a fresh clone of ``def28c7`` with nothing else running it passed 42 steps in
18 min 19 s (``runs/019_release_1_5.rst``, section 4). Before release 1.5's lane, at commit ``d805164``, it passed 39
steps in 14 min 10 s, its lane 1 the longest at 847 s
(``runs/017_release_1_4.rst``, section 4). Earlier
timings of the landing checks (66 minutes beside the clean ``make signoff`` of
release 1.3, and 19 minutes with three failing steps) were not taken on an
idle machine.


===============
2  Make targets
===============

The table lists the other targets of the Makefile, each with what it builds or
checks.

==================================  ====================================================
Target                              Builds or checks
==================================  ====================================================
``make``                            the whole layout to GDS (``make route``)
``make bench``                      every bench run in Verilator; ``make bench-four-state`` in
                                    the four-state simulator
``make place``                      synthesis to detailed placement, with the picture
``make views``                      the hand-off views of the release 1.1 database in
                                    ``build/handoff``: GDS, LEF abstract, Liberty and SPEF
                                    per corner (SS, TT, FF), netlist, and the SDC of the
                                    func and shift modes
``make own-checks``                 floorplan, flow, clock tree, SLVT, scan shift, reset and
                                    equivalence checks, each with its bad-input test
``make signoff``                    the frozen layout, release 1.0's ECO, release 1.1's
                                    ECO, the mended copy's model and must-fail runs,
                                    the 1.0 GHz grade, the compact derivative,
                                    release 1.4 and release 1.5's ECO with their own
                                    checks, one after the other, and the marker check of
                                    all seven, then their seven whole sign-off runs with
                                    ``--record`` in ``SIGNOFF_JOBS`` lanes side by side
                                    on ``SIGNOFF_THREADS`` threads each (section 3), with
                                    logs in ``build/signoff-lanes`` and each run's peak
                                    memory in ``build/signoff-memory``
``make release``                    the same sign-off runs with the release bars, after a
                                    ``make signoff`` that recorded the figures
``make signoff-run-NAME``           one level's whole sign-off run alone, on the layout
                                    as it is built (``frozen``, ``eco``, ``reset-eco``,
                                    ``1g``, ``compact``, ``lp``, ``lp-eco``)
``make model``                      the Murphi models of the cache protocol
``make cases``                      the bench cases from the reference model
``make eco-src``                    the ECO's patched copy in ``build/eco/src``: the
                                    sources with the patches of ``eco/`` applied in order
``make eco-model``                  the patched model's tests and case check
``make eco-bench``                  every bench run on the patched copy
``make eco-bench-frozen``           the negative_deltas run on the frozen RTL, which must
                                    fail by packet mismatches alone
``make eco``                        the ECO on the frozen routed database: patched
                                    synthesis, edits on spare cells, incremental routing,
                                    GDS in ``build/eco/final``
``make eco-checks``                 clock tree, SLVT, scan shift and reset checks of the
                                    ECO, its equivalence with the patched RTL and its
                                    difference from the frozen RTL, and both ECO benches
``make eco-reset-src``              release 1.1's copy in ``build/eco-reset/src``: the
                                    sources with the patches of ``eco/`` and then those of
                                    ``eco/reset/`` applied in order
``make eco-reset-bench``            every bench run on release 1.1's copy
``make eco-reset-bench-release``    the reset_outputs run on release 1.0's RTL, which
                                    must fail by reset-output checks alone, and on
                                    release 1.1's copy with each output's gate open
                                    in turn, which must fail by that output alone
``make eco-reset``                  release 1.1's ECO on release 1.0's routed database:
                                    gates on spares and in filler sites, incremental
                                    routing, GDS in ``build/eco-reset/final`` and the
                                    list of changes
``make record-path-src``            the mended copy in ``build/record-path/src``:
                                    release 1.1's copy with ``eco/record/rtl.patch``,
                                    ``spec.patch`` and ``verification.patch``, and release
                                    1.1's four faults rewritten to the copy
``make record-path-model``          the mended copy's model tests and case check
``make record-path-bench``          every bench run on the mended copy
``make record-path-bench-release``  the window_refill and masked_walk runs on release
                                    1.1's RTL, each of which must fail by its own checks
                                    alone, with its count of errors
``make grade-route``                the 1.0 GHz grade from the mended copy: synthesis
                                    for delay, the frozen flow's stages with the grade's
                                    settings (``grade/settings.mk``), the hold ECO on the
                                    routes, GDS in ``build/grade/flow/final``
``make grade-checks``               the grade's clock tree, SLVT, scan shift, four-state
                                    reset (RTL and routed), equivalence of the routed
                                    netlist with the mended copy's RTL, the workload run
                                    on the routed netlist and the power estimate beside the
                                    850 MHz grade
``make grade-views``                the grade's hand-off views in ``build/grade/handoff``
``make signoff-1g``                 the grade, its own checks and its whole sign-off run
``make release-1g``                 the grade's sign-off run with the release bars
``make check-floorplan-grade``      the grade's floorplan check, with its macros' places
                                    and orientations and its pin order against release
                                    1.1's routed DEF, and ``-bad`` with a moved and a
                                    mirrored macro
``make compact-route``              the compact derivative from the mended copy: the
                                    frozen flow's stages with ``compact/settings.mk``,
                                    GDS in ``build/compact/flow/final``
``make compact-checks``             the derivative's floorplan check (start and final
                                    utilization, die area, keep-outs, pin sides and order
                                    against release 1.1, macros, chains, layers), clock
                                    tree, SLVT, scan shift, four-state reset (RTL and
                                    routed), equivalence of the routed netlist with
                                    the mended copy's RTL and the workload run on the routed
                                    netlist, each with its must-fail input where it has
                                    one
``make compact-views``              the derivative's hand-off views in
                                    ``build/compact/handoff``
``make signoff-compact``            the derivative, its own checks and its whole
                                    sign-off run
``make release-compact``            the derivative's sign-off run with the release bars
``make vt-stages``                  cells by threshold voltage at every stage of the
                                    layout that ``GRADE`` names (``1g``, ``compact`` or
                                    none)
``make reset-eco-checks``           clock tree, SLVT, scan shift and the four-state reset
                                    check of release 1.1 (on its RTL and its routed
                                    netlist, and failing on release 1.0's RTL), its
                                    equivalence with the twice-patched RTL and its
                                    difference from release 1.0's, and both benches
``make lp-src``                     release 1.4's copy in ``build/lp/src``: the mended
                                    copy with ``lp/rtl.patch`` and ``lp/spec.patch``, and
                                    the mended copy's six faults rewritten to the copy
``make lp-design``                  the copy's design file for sign-off
``make lp-shares``                  the enable shares of every macro clock on the
                                    workload, on release 1.1's RTL and on the copy
``make lp-enable-check``            every bench run on the copy with a monitor that each
                                    gate is open whenever its macro is enabled, and
                                    ``-bad`` on a copy whose bank gate misses the fill
                                    write, which must fail
``make lp-route``                   release 1.4's layout: synthesis, the frozen flow's
                                    stages with ``lp/settings.mk`` and the gates' tree
                                    step (``lp/clock_tree.tcl``), the hold ECO on the
                                    routes, GDS in ``build/lp/flow/final``
``make lp-checks``                  the floorplan check against release 1.1's routed DEF,
                                    clock tree through the gates, SLVT, scan shift,
                                    four-state reset (RTL and routed), equivalence of
                                    the routed netlist with the copy's RTL, the workload
                                    run on the routed netlist and the gate report (each
                                    gate's clock-gating setup at SS and hold at FF),
                                    each with its must-fail input
``make lp-views``                   release 1.4's hand-off views in ``build/lp/handoff``
``make lp-early``                   ``signoff run --early`` on release 1.4's placed DEF
``make signoff-lp``                 release 1.4, its own checks and its whole sign-off
                                    run
``make release-lp``                 release 1.4's sign-off run with the release bars
``make lp-trace``                   release 1.4's M6 edges over the derated capacity
                                    and its bank gates' enable paths, in
                                    ``build/lp-trace``
``make check-route-markers``        every layout's marker reports, each held to the hash
                                    that its stage logged, and ``-bad`` with a short
                                    planted on M3, which must stop the flow
``make lp-eco-src``                 release 1.5's copy in ``build/lp-eco/src``: release
                                    1.4's copy with the patches of ``eco/lost/``, and
                                    release 1.4's seven faults rewritten to the copy
``make lp-eco-synth``               the copy's synthesis, which sign-off pairs with the
                                    routed netlist
``make lp-eco``                     release 1.5's ECO on release 1.4's routed database:
                                    edits on spares found by query, the LOST flop in chain
                                    0, incremental routing, GDS in ``build/lp-eco/final``
                                    and the list of changes with wire lengths
``make lp-eco-checks``              clock tree, SLVT, scan shift with the flop out of its
                                    chain as must-fail input, four-state reset (RTL and
                                    routed), equivalence of the routed netlist with the
                                    copy's RTL, the floorplan check against release 1.4,
                                    the new paths' timing in both modes, every bench run
                                    on the copy, the lost_errors run failing on release
                                    1.4's RTL and routed netlist, and the lost_errors and
                                    workload runs on the edited and routed netlists
``make lp-eco-edges``               the changed nets' M6 wires against release 1.4's
                                    congested M6 edges
``make lp-eco-views``               release 1.5's hand-off views in
                                    ``build/lp-eco/handoff``
``make signoff-lp-eco``             release 1.5, its own checks and its whole sign-off
                                    run; ``make release-lp-eco`` with the release bars
==================================  ====================================================


=====================================
3  Sign-off runs, memory and schedule
=====================================

``make signoff`` builds the seven layouts and their own checks one after the
other on ``NUM_THREADS`` threads (8), and then runs the seven whole sign-offs in
``SIGNOFF_JOBS`` lanes side by side, each lane taking its runs in turn on
``SIGNOFF_THREADS`` threads. The number of lanes follows from memory:
``SIGNOFF_JOBS`` is ``SIGNOFF_MEMORY_GB`` (40, which leaves 8 GB of the
machine's 48 GB to the system) divided by ``SIGNOFF_PEAK_GB``, the largest
peak of one run, and ``SIGNOFF_THREADS`` shares the cores among the lanes.
``scripts/peak_memory.py`` wraps every run, adds up the resident memory of the
run and all its processes every few seconds, and writes the peak and the time
to ``build/signoff-memory``. Pages that several processes share are counted
once for each, so the figure is an upper bound.

The clean build of release 1.4 (``runs/017_release_1_4.rst``) measured the
runs below, three lanes of five threads side by side on a default of 12 GB
that two stopped runs had suggested. Sampled once a minute, the machine's
used memory peaked at 36.4 GB while the three runs of the first round ran.

=======================  ===========  ==========  ==============
Run                      Peak (GiB)   Time (min)  Lane and order
=======================  ===========  ==========  ==============
release 1.4              14.9         56.7        1, first
compact derivative       15.5         50.2        2, first
1.0 GHz grade            16.8         50.0        3, first
release 1.1              15.2         49.7        1, second
release 1.0              12.7         46.5        2, second
frozen block             14.6         38.2        3, second
=======================  ===========  ==========  ==============

Three runs at these peaks (up to 50 GiB) could exceed the machine, so
``make signoff`` now runs two lanes of seven threads: the release 1.4, 1.0 GHz
and release 1.0 runs in the first, the compact, release 1.1 and frozen runs
in the second. A run's peak grows with its threads (the release run of
release 1.4 reached 21.7 GiB on 15 threads), so the two largest runs were
measured side by side on seven threads each, as the first round of the
two-lane schedule would run them.

=======================  ===========  ==========
Run, 7 threads           Peak (GiB)   Time (min)
=======================  ===========  ==========
1.0 GHz grade            19.5         38.3
compact derivative       18.7         35.8
=======================  ===========  ==========

The machine's used memory peaked at 37.8 GB in the third minute, while both
runs compiled their simulations. The largest peak, 19.5 GiB, sets
``SIGNOFF_PEAK_GB`` to 20 and so two lanes. At about 38 minutes a run, the
lanes would take about two hours, and the whole build about 2 h 40 min; this
schedule has not yet been run whole. ``make signoff SIGNOFF_PEAK_GB=13``
gives the three lanes of five threads that the clean build ran. The build
needs no swap space.

Release 1.5 added a seventh run, which the lanes take first. Both clean
builds of release 1.5 ran on the default of two lanes of seven threads
(``doc/releases.rst``, section 7.3): the 1.5 run peaked at 22.7 GiB in the
first and 28.4 GiB in the second, and the machine's used memory, sampled every
20 s, at 34.5 GB and 42.3 GiB. By the rule above, 28.4 GiB would set
``SIGNOFF_PEAK_GB`` to 29 and one lane, which would take about four and a
half hours of sign-off alone; the default was left at two lanes, and the
shortfall is listed among the caveats.

At release 1.6 the four mended layouts were signed off in the working build
(``doc/releases.rst``, section 8.2). Two runs on seven threads each, with
release 1.5's and release 1.4's gate-level own checks beside them, ran the
machine out of memory when both reached their fault runs, whose simulator
builds take about 2.4 GB a compiler process, and the kernel stopped both.
Run one or two at a time with the own checks held back, they peaked at 24.2
GiB on seven threads (1.0 GHz grade), 26.5 GiB on six (release 1.5), 19.2 GiB
on five (release 1.4) and 16.8 GiB on four (compact derivative). ``make
signoff`` runs its own checks before the lanes start, as the clean build of
release 1.5 did, and the default of two lanes was left as it was.
