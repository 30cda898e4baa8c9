.. ----------------------------------------------------------------------------
.. 002_first_placement.rst : first placed timing
.. ----------------------------------------------------------------------------

##############################
Runs 1 and 2: placed timing
##############################

Run 1 placed the first full-size netlist (commit ``9dd493b``) on the designed
floorplan: the four bank columns with their 15 um channels, the ring macros in
the north-west and the queue macro south of the cluster. The outline came out
at 195.64 x 130.68 um for 53.01% utilization with scan flops, taps and macros.
Timing at SS with ideal clocks, scan flops, clock gates, 5% derates and 35 ps
of uncertainty was inside the limit of -59 ps, but not met.

1  Failing paths
================

All 47 failing endpoints were reference counts of the vertex lookup. The
report of ``build/flow/reports/place_setup.rpt`` read, in short:

.. code-block:: text

   Startpoint: u_lookup.reference_count[374]   (15 fF load, 186 ps slew)
   ... unreferenced-way and allocation select ...
   ... 8-stage FAx1 carry chain of the count update ...
   Endpoint:   u_lookup.reference_count[*]
   slack (VIOLATED)   -28.7 ps

The count update waited for the allocation decision and then ran an adder
chain. The flow had no timing repair at placement.

Run 2 was not read path by path before repair. Its worst paths after routing
are listed in the record of run 3.

2  Changes between the runs
===========================

Run 1 took the lookup while it was still being written. The finished lookup
(commit ``4f28100``) gives a slot that is being allocated
a count of exactly the vertices that share it, because such a slot always
held zero references. The late allocation decision then only selects between
a plain increment and that small number, and no longer feeds the adders. The
flow gained a placement repair stage with a 30 ps setup margin
(``flow/place_repair.tcl``).

3  Result
=========

The table compares the two placed runs.

======================  ==========  ==========
Figure                  Run 1       Run 2
======================  ==========  ==========
Commit                  9dd493b     b7bde4d
Synthesized cells       41,535      42,892
Setup WNS (ps)          -28.7       +45.8
Setup TNS (ps)          -561        0
Hold WNS, SS (ps)       +10.1       +12.8
After placement repair  --          +90.2
======================  ==========  ==========

Shift-mode timing was checked only for constraint errors in run 1.
