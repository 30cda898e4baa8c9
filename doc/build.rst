.. ----------------------------------------------------------------------------
.. build.rst : Gardiner-PA make targets and landing checks
.. ----------------------------------------------------------------------------

################################
Gardiner-PA Build and Checks
################################

Every layout of Gardiner-PA is built by make from the frozen RTL, together
with its own checks and its sign-off. The changes of releases 1.0 and 1.1 are
carried into patched copies of the sources, which make writes with the patch
series of ``eco/``, and are taken as ECOs on the routed databases. The 1.0 GHz
grade and the compact derivative are laid out anew from release 1.1's copy.
The tools and the steps they run are given in ``tools/README.rst``.


=================
1  Landing checks
=================

The test command is ``make ci``, which ``.ci/run`` calls on every landing.
``.ci/run`` takes ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` from the
environment, or from ``/opt/orfs/flow``, ``/opt/pdk`` and
``/opt/eda/bin/python3`` where the machine installs them, and stops at once
with the variable's name when neither holds them.

``make ci`` makes both patched copies and then runs five lanes side by side,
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
4      1.0 GHz grade         ``signoff run --only lock,design`` with the grade's
                             configuration, its flow through detailed placement, the
                             equivalence of its placed netlist with release 1.1's RTL,
                             ``signoff run --early`` on its placed DEF, and the
                             floorplan check with its must-fail inputs, against the
                             frozen placement of lane 3
5      compact derivative    the same steps as lane 4 with the derivative's
                             configuration, and the constraint check of both modes
=====  ====================  ==========================================================

On a clean clone of commit ``5775ad8``, with an empty home folder, ``.ci/run``
passed all 30 steps in 66 minutes. It ran beside the five sign-off runs of the
clean ``make signoff``, however, and shared their cores and memory. A first
trial at commit ``fcae713``, beside a lighter load, took 19 minutes and failed
three steps only because three lanes made release 1.1's copy at the same
moment, which commit ``883fe45`` cured.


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
                                    ECO, the 1.0 GHz grade and the compact derivative
                                    with their own checks, one after the other, then
                                    their five whole sign-off runs with ``--record`` side
                                    by side on ``SIGNOFF_THREADS`` threads each (3), with
                                    logs in ``build/signoff-lanes``
``make release``                    the same sign-off runs with the release bars, after a
                                    ``make signoff`` that recorded the figures
``make signoff-run-NAME``           one level's whole sign-off run alone, on the layout
                                    as it is built (``frozen``, ``eco``, ``reset-eco``,
                                    ``1g``, ``compact``)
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
``make grade-route``                the 1.0 GHz grade from release 1.1's copy: synthesis
                                    for delay, the frozen flow's stages with the grade's
                                    settings (``grade/settings.mk``), the hold ECO on the
                                    routes, GDS in ``build/grade/flow/final``
``make grade-checks``               the grade's clock tree, SLVT, scan shift, four-state
                                    reset (RTL and routed), equivalence of the routed
                                    netlist with release 1.1's RTL, the workload run on
                                    the routed netlist and the power estimate beside the
                                    850 MHz grade
``make grade-views``                the grade's hand-off views in ``build/grade/handoff``
``make signoff-1g``                 the grade, its own checks and its whole sign-off run
``make release-1g``                 the grade's sign-off run with the release bars
``make check-floorplan-grade``      the grade's floorplan check, with its macros' places
                                    and orientations and its pin order against release
                                    1.1's routed DEF, and ``-bad`` with a moved and a
                                    mirrored macro
``make compact-route``              the compact derivative from release 1.1's copy: the
                                    frozen flow's stages with ``compact/settings.mk``,
                                    GDS in ``build/compact/flow/final``
``make compact-checks``             the derivative's floorplan check (start and final
                                    utilization, die area, keep-outs, pin sides and order
                                    against release 1.1, macros, chains, layers), clock
                                    tree, SLVT, scan shift, four-state reset (RTL and
                                    routed), equivalence of the routed netlist with
                                    release 1.1's RTL and the workload run on the routed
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
==================================  ====================================================
