.. ----------------------------------------------------------------------------
.. 012_grade_1g.rst : first layout of the 1.0 GHz grade
.. ----------------------------------------------------------------------------

#######################################
Run 10: the 1.0 GHz grade
#######################################

Run 10 builds release 1.1's function again at a 1.0 ns clock with ``make
grade-route`` (commit ``54237a4``), in release 1.1's outline and pins. The plan
and its reasons are in ``doc/grade_1g.rst``, sections 2 and 3.

1  Release 1.1 at 1.0 ns
========================

``grade/probe.tcl`` timed run 9, release 1.1's routed database, at the grade's
clock and budgets on extracted routes. The worst path lies in the
rebuilder::

    probe: 1102 setup endpoints negative at build/grade-probe/func_1000.sdc
    probe: worst setup slack -165.2 ps, total negative -48075.5 ps
      u_lookup              674     -91.2
      u_rebuilder           271    -165.2
      flop>u_lookup to sram            24
      flop>u_queue to sram             24

No path starts at an SRAM or a port, so the macros stay and the work goes into
synthesis for delay and the threshold mix.

2  Trials before run 10
=======================

Two trials with the same synthesis settings but other flops stopped in hold
repair after the tree, with a margin of 20 ps and at most 10% new buffers.

====================================  ==========  ============  ==============
Trial                                 Setup, SS   Hold misses   Outcome
                                      placement   after tree
====================================  ==========  ============  ==============
LVT flops, weak cells barred          +83.7 ps    8,961         RSZ-0060
RVT flops, weak cells barred          +77.3 ps    4,963         RSZ-0060
RVT flops, HB delay cells allowed     +72.0 ps    4,892         +19.2 ps left
====================================  ==========  ============  ==============

A run with LVT flops and 25% of buffers finished the repair with 11,283 cells,
about twice as many as with RVT flops. The misses lie mostly on the scan links,
where a flop's short clock-to-output meets the next flop's hold. With the HB
cells one delay cell served each miss.

3  Routing and the hold ECO
===========================

Detailed routing ended with no marker and no antenna violation in about ten
seconds of wall time on eight threads. On extracted routes the worst hold at
FF fell from the global route's +16.2 ps to +8.3 ps, on ``scan_in[7]`` into
the first flop of chain 7, which the input buffer drives directly. The grade's
finish stage therefore runs a hold ECO on the routed database before fill::

    hold eco: round 1, 5 endpoints under 15 ps
    hold eco: u_reg_port.addr_in_q[0]$_DFF_P_/SI  hold 8.3 ps, setup 9344.6 ps
    hold eco: round 2, 0 endpoints under 15 ps
    hold eco: 5 delay cells inserted

The layout tool then read +53.4 ps of setup at SS and +16.4 ps of hold at FF
with 53,318 cells. Sign-off's timing groups on the same database read +64.0 ps
and +14.1 ps.

4  Not checked here
===================

The whole sign-off of run 10, its faults and the release run are recorded in
``013_release_1_2.rst``. The power figures of the grade's own estimate use one
activity for every net, not the workload's.
