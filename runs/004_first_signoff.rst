.. ----------------------------------------------------------------------------
.. 004_first_signoff.rst : first whole sign-off run
.. ----------------------------------------------------------------------------

#################################
Sign-off runs 1 and 2: whole runs
#################################

The whole sign-off (``signoff run signoff/gardiner_pa.toml -j 6``) was run on
run 3's layout with the configuration of commit ``75acbdf``. It took 48
minutes. Every check passed or had nothing to judge, except ``record``, which
failed because ``runs/signoff.csv`` did not exist yet.

Sign-off run 2 repeated the whole run on the same layout with ``--record -j
8`` (39 minutes). It gave the same figures, wrote ``runs/signoff.csv`` and
ended:

.. code-block:: text

   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gardiner_pa: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

1  Report
=========

The lines below are from the run's log and ``report.json``.

.. code-block:: text

   PASS  design       14 of 14      PASS  bench        14 of 14
   PASS  coverage     lines 100 % (850 of 850), branches 100 % (381 of 381)
   PASS  mutants      29 of 30 caught (all), 20 of 20 (control)
   PASS  gatesim      20 of 20 (synthesized and final netlists, 3 random
                      starts and all ones)
   PASS  size         42,698 of the 96,000 cells planned
   PASS  structure    7 of 7, 11 constant outputs listed
   PASS  equiv        6 of 6      PASS  rtl          7 of 7
   PASS  crossings    7 of 7
   PASS  slack        36 of 36, setup 0.073256 ns (func, SS),
                      hold 0.007943 ns (FF)
   PASS  clocks       latency 0.2516 ns, skew 0.0383 ns, port skew 0.0268 ns
   PASS  electrical   13 of 13    PASS  sdc          23 of 23
   PASS  constrained  19 of 19    PASS  exceptions   3 of 3
   PASS  placement    utilisation 55.7 %, 50,050 cells
   PASS  routing      0 router violations
   PASS  power        91.96 mW, of which macros 81.53 mW (estimate)
   PASS  ir           VDD 2.9767 % (20.8 mV), VSS 2.961 %, both at
                      u_queue.u_store.u_macro (121.9, 21.696)
   PASS  drc          0 judged markers on 59 of 294 windows
   PASS  lvs          7 of 7
   PASS  goals        strip 1.00, list 1.00 triangles per cycle
   ERROR record       runs/signoff.csv has no row for gardiner_pa

2  Notes
========

The surviving mutant is the reset value of ``fill_last_q`` in ``axi_read``
stuck at 1. The first read after every reset is a list read, since no fill
exists before list data has arrived, and that read overwrites the flop, so no
test at the ports can see it.

Static drop is the thinnest margin: 2.977% against 3% on VDD, at the queue
macro south of the bank cluster. The power rests on the SRAMs' typical-only
Liberty and the 1.5 mW each that the specification gives, so it is an
estimate. Any growth of the block's power, and any share of the 3% that the
GPU top takes for its own grid, will break it. A denser M5 and M6 strap pitch
around the queue macro is the next change to the grid.

Hold at the fast corner has 7.9 ps, from a 10 ps repair margin.
