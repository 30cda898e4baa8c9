.. ----------------------------------------------------------------------------
.. 001_first_synthesis.rst : cell count and size choice
.. ----------------------------------------------------------------------------

##################################
Run 1: first full-size synthesis
##################################

The first synthesis of the whole RTL (commit ``9dd493b``, ``make synth`` at
the slow corner, LVT and RVT, registers kept under their RTL names) gave
41,535 cells, of which 9,610 registers, 41 clock gates and 19 macros. The
planned size is about 48,000 cells.

1  Cells by unit
================

The count below is from ``build/flow/reports/synth_units.rpt`` of that run.

==================  ======  =========
Unit                Cells   Registers
==================  ======  =========
vertex_lookup       15,408      2,908
record_decoder       6,888      1,881
tri_output           5,345      2,494
top-level glue       3,071          0
tri_rebuilder        3,056        276
stream_fetch         2,352        661
read_crossbar        1,988        384
reg_file             1,033        247
fill_engine            996        322
pending_queue          583        154
axi_read               452        199
vertex_banks           204          0
reg_port               150         78
synchronizers            9          6
==================  ======  =========

2  Lanes
========

``LANES`` was held at 3 and not moved toward the 48,000-cell estimate. With 2
lanes the first triangle of every strip takes two cycles, so a strip of 16
triangles reaches only 0.941 triangles per cycle against the goal of 0.99. A
fourth lane has no vertex to look up in a triangle of three, so it would add
lookup, head and crossbar logic that serves no function. The planned size in
the specification is corrected to the measured count instead, and the locked
ceiling of 96,000 cells is far away.

3  After the first fixes
========================

Commit ``b7bde4d`` (the rebuilder's position buffer and the decoder's header
wait) gave 42,892 cells and 10,283 registers. The rebuilder grew from 3,056 to
4,220 cells because it now keeps 18 strip positions ahead of emission.
