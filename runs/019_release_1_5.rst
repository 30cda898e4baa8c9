.. ----------------------------------------------------------------------------
.. 019_release_1_5.rst : release 1.5 signed off, the clean build and the release run
.. ----------------------------------------------------------------------------

###############################################
Sign-off Runs 44 to 53: Release 1.5 Signed Off
###############################################

Sign-off runs 36 and 37 (``018_lost_eco.rst``) failed release 1.5 on one item
of the design check alone, ``bench/runs: 13 runs (at most 12)``. This record
gives the change that answers it, the clean seven-layout build at that commit
and the release run on ``gardiner_pa_lp_eco``.


1  Twelve runs
==============

Commit ``def28c7`` runs release 1.5's lost_errors test within the errors run.
The copy's testbench (``eco/lost/verification.patch``) takes ``+then=NAME``.
After the first test, it makes that test's end checks (scoreboard and AXI
checks), drops ``rst_n`` for 16 ``clk`` cycles, forgets the first case, its
counts and its knobs, and then loads NAME's case, knobs and seeds and runs
NAME as it runs alone. The register domain is not reset, and both tests'
errors add up in the run's verdict. ``design.json`` runs ``+test=errors
+then=lost_errors`` in place of the thirteenth entry, and the copy's
``tb/bench.mk`` names the run ``errors+lost_errors``. The must-fail targets
still run lost_errors alone.

Before the commit, in a scratch copy with Verilator, unoptimized:

.. code-block:: text

   pass  errors+lost_errors          (release 1.5's RTL, 12 passed, 0 failed)
   errors+lost_errors on release 1.4's RTL:   BENCH FAIL: 37 errors
     [10173000] ERROR end of case: ERROR_STATUS.LOST reads 0, expected 1 after 8 stream and 196 fill error reports
     [10793000] ERROR ID: register 00 reads 47500103, expected 47500203
   lost_errors alone on release 1.4's RTL:    BENCH FAIL: 36 errors
   errors alone on release 1.4's RTL:         BENCH FAIL: 1 errors
   lost_on_kept_error:  BENCH FAIL: 13 errors
   id_revision_1:       BENCH FAIL: 1 errors
   lost_not_cleared:    BENCH FAIL: 31 errors
   lost_never_set:      BENCH FAIL: 36 errors

Within the chained run the lost_errors test printed the same lines as alone,
its meeting distances (5 cycles for the pair, 13 for both clears) included,
apart from the packet and AXI totals, which cover both tests.

Sign-off run 44 (``--only lock,design,bench,mutants``, two threads, on a work
copy at the commit's content) passed bench (16 of 16 items, 778 s) and
mutants (29 of 30, the known ``fill_last_q`` survivor). Its design check
failed on one item, because it read ``signoff/pending`` before the row for the
run count was removed: ``nothing fails under the pending row ... remove the
row``. Run 45 (``--only lock,design``) then passed design with 14 of 14 items.


2  Clean build
==============

A fresh clone at ``def28c7`` ran ``make -k signoff`` with the Makefile's
defaults from 17:15, beside run 44 for its first 18 minutes and the release
run of section 3 from 19:51. It rebuilt all seven layouts and ran
every own check, release 1.5's gate-level runs included, by 18:15. The
sign-off runs then went in two lanes of seven threads, and the whole build
ended after 4 h 0 min (make's exit 0).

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

Run 46's last lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 71 s
   PASS  frozen       10 of 10 items passed, 166 s
   PASS  faults       11 of 11 items passed, 2782 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gardiner_pa_lp_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   peak_memory: 28.4 GB at most in 80 min, signoff run signoff/gardiner_pa_lp_eco.toml -j 7 --record ...

Its figures equal run 36's (setup +66.7 ps at SS, hold +14.7 ps at FF, power
54.356 mW, 1,504 and 1,500 cycles), and the 20 rows it wrote to
``runs/signoff.csv`` left the file unchanged, as did every other run's.

Memory: run 46 peaked at 28.4 GiB, against 22.7 GiB for run 37 on the same
threads, and the machine's used memory, sampled every 20 s, reached 42.3 GiB
(43,324 MiB) of 47 GiB at 19:01, while runs 46 and 48 ran side by side. The 20
GB a run of the sign-off memory default is below run 46's peak.


3  Release run
==============

Run 53, ``signoff run signoff/gardiner_pa_lp_eco.toml -j 6 --release``, ran in
the clean clone from 19:51, beside runs 49, 51 and 52 of the first lane, with a
high out-of-memory score so that the kernel would have stopped it and not the
clean build. It ended at 21:22 after 90 minutes, with at most 25.7 GiB, and
nothing open:

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  frozen       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 2 (all): build/lp-eco/src/rtl/axi_read.sv:92: the value after
           'fill_last_q <= 1'b0;' stuck at 1, in the logic of u_axi.fill_last_q
   PASS  faults       11 of 11 items passed, 2919 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gardiner_pa_lp_eco: 31 passed; not applicable: antenna, rebuilt, levels
   peak_memory: 25.7 GB at most in 90 min, signoff run signoff/gardiner_pa_lp_eco.toml -j 6 --release ...

``make lp-eco-views NUM_THREADS=2`` then wrote the hand-off views into
``build/lp-eco/handoff`` of the clone, beside the runs, each corner's view in
about 15 s: ``gardiner_pa.gds`` (98.7 MB, sha256 ``fef117d63b0bf570...``, the
routed ECO's), ``gardiner_pa.lef``, ``gardiner_pa.v`` (sha256
``0c2426cd237df3a8...``), the Liberty and SPEF of SS, TT and FF, and the
``func`` and ``shift`` SDC with the model copy of ``func``.


4  Landing checks
=================

``.ci/run`` was timed on a fresh clone of commit ``def28c7`` after the clean
build and the release run had ended, with nothing else running on the machine
and its environment emptied but for ``PATH`` and ``HOME``, which named an
empty folder (``env -i``). It passed all 42 steps in 18 min 19 s of
wall-clock time and 5,973 s of CPU time, with at most 2.1 GB in one process.
Release 1.5's lane is the longest, its sign-off steps on two threads:

.. code-block:: text

   pass  ci-function  (624 s)
   pass  ci-lp-eco-function  (1044 s)
   pass  lp-eco-bench-release  (52 s)
   lanes: 7 side by side, 1096 s in all
   42 passed, 0 failed
           Elapsed (wall clock) time (h:mm:ss or m:ss): 18:18.90
