.. ----------------------------------------------------------------------------
.. caveats.rst : Gardiner-PA readings of the requirements and caveats
.. ----------------------------------------------------------------------------

################################
Gardiner-PA Readings and Caveats
################################

Gardiner-PA is signed off against the specification's requirements as they
are read here. Three of the readings concern the frozen block and two concern
later releases. The caveats of section 2 stand beside the sign-off verdict of
every release, and the README gives them in short.


===============================
1  Readings of the requirements
===============================

1.1  Triangle latency
---------------------

A literal 12-cycle bound cannot hold for strip triangle 15 at one packet per
cycle, since it leaves 15 cycles after triangle 0. The specification reads
requirement 9 as follows. Every triangle whose vertices all hit leaves within
12 cycles of its record's decoder step, or one cycle after the previous
triangle of its record, whichever is later. The bench asserts this on every
triangle of the latency case, seen at the ports as 17 cycles from the beat that
completes the record.

1.2  Lanes
----------

``LANES`` is 3. Two lanes cannot reach the strip rate, and a fourth lane would
serve no vertex. The planned size was therefore corrected to the measured one
rather than reached by adding lanes.

1.3  Negative-delta fix
-----------------------

The rebuilder resolves every vertex to its absolute block, so the first stage
of the lookup holds no adder. The late fix of requirement 11 therefore lies in
the rebuilder, where the negative-delta arithmetic is. Spare cells are placed
beside both the rebuilder and the lookup.

1.4  Outputs in reset
---------------------

Release 1.1 bounds the path from each reset to its gated outputs by what the
neighbours need. An output that reaches its pin within the clock period less
its port budget after the fall is seen low from the neighbour's second edge.
The bound of one clk period, the longest that the specification allows, is
counted to the ports for the four clk outputs in func mode. It cannot express
the 5.5 ns of ``reg_ack`` or the budgets of the shift mode at the pins, so
there it ends at the reset inputs of the gates (Gardiner-PA Specification,
section 12.1).

1.5  Utilization of the compact derivative
------------------------------------------

Requirement 8 fixed the outline of the 850 MHz block at 53% starting
utilization. The limits of the compact derivative replace that outline with a
die of at most 23,500 um2, which cannot hold a core at 53% (the core alone
would need 26,180 um2). The starting utilization of the derivative therefore
follows from its die, 62.6% with release 1.1's netlist. The floorplan check
holds the start figure and at most 70% after routing (Gardiner-PA Compact
Derivative, section 3.2, and finding 22 of Gardiner-PA Design Review).

1.6  Utilization after the record-path mend
-------------------------------------------

Requirement 8 sizes the outline for 53% at RTL freeze, and the record-path
mend keeps the outlines, pins and limits. The mended RTL holds eight window
beats in place of four and a sum of each record's deltas, about 2% of the
core, so in the same outlines the mended netlists start at 55.3% (1.0 GHz
grade), 54.5% (release 1.4) and 64.3% (compact derivative). These figures
follow from the outlines, as the derivative's did from its die. The floorplan
check holds each layout to its start figure, the settings to the figure the
outline was sized for (53% and 63%), and every mended layout to at most 70%
after routing (``flow/checks/floorplan_check.py``).


=========================
2  Open items and caveats
=========================

The table gives every caveat in full, with the run or the file that shows it.

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - Item
     - Caveat
     - Shown by
   * - Surviving mutant
     - The reset value of ``fill_last_q`` in ``axi_read`` stuck at 1 is not
       caught, because the first read after every reset is a list read that
       overwrites the flop before any port can show it. Release 1.4 has the
       same survivor.
     - sign-off runs 1 to 34, ``runs/004_first_signoff.rst``
   * - Equivalence step
     - The project's equivalence step runs with the checker's control rule
       off, because with two clocks and the RTL's clock gates it gives no
       answer otherwise. That step therefore does not look for glitches on
       clocks, resets or crossings.
     - ``tools/equiv_job.yaml.in``, ``tools/README.rst``
   * - Pipeline model
     - ``murphi/lookup_pipeline.m`` has no liveness proof, because rumur's
       proof did not finish at the model's sizes. The model rests on deadlock
       detection and its invariants alone.
     - Vertex cache protocol models, section 8
   * - Timing views
     - The Liberty views leave out the exceptions that carry ``-to`` or
       ``-through``, so ``rst_n`` and ``rst_reg_n`` get setup arcs to their
       clocks in place of the SDC's 1,176 ps bound and are timed tighter than
       the constraints ask. Release 1.1's bounds from the resets to the gated
       outputs are left out too, and the views keep the combinational arcs of
       those outputs from the resets. The views of the 1.0 GHz grade, the
       compact derivative and release 1.4 hold the same arcs, with their
       bounds in their SDC (Gardiner-PA 1.0 GHz Speed Grade, section 5, and
       Gardiner-PA Compact Derivative, section 6).
     - ``make views`` on runs 3, 8 and 9, ``make grade-views`` on run 10,
       ``make compact-views`` on run 12, ``make lp-views`` on run 15,
       ``tools/README.rst``
   * - Global-route overflow
     - Global routing of run 7 leaves 69 M6 edges over a capacity derated by
       25%, all with free tracks, because 512 bank read nets must cross the
       bank columns in this flat netlist and the denser grid of the queue
       macro takes M5 and M6 room beside them. Detailed routing and the
       incremental routing of the ECO closed with no marker.
     - runs 6 and 7, ``runs/006_crossbar_placement.rst``
   * - Hold margin
     - Hold at FF is +5.1 ps (+4.9 ps in release 1.1), on the scan input
       ``scan_in[7]`` into the first flop of chain 7, because hold repair
       works to a 10 ps margin at global route and routing takes part of it.
       Release 1.1 reads 0.2 ps less on the same path. The 1.0 GHz grade
       repairs to 20 ps and then by a hold ECO on the routes, and keeps
       +14.1 ps on an SRAM input (an estimate). The compact derivative does
       the same and keeps +15.3 ps, on a scan link of the fetch unit.
     - sign-off runs 8 to 10, 13 to 16 and 20 to 24
   * - ECO equivalence
     - Sign-off proves the routed netlist of each ECO equal to the frozen
       synthesis with that ECO's edits (``eco/apply_patch.py``, and
       ``eco/reset/gate_outputs.py`` on top for release 1.1), because against
       the patched RTL's own synthesis 302 register inputs stayed undecided.
       The routed netlists are proved equal to their patched RTL by the
       project's equivalence steps (``make equiv-eco``, ``make
       equiv-reset-eco``) and compared with it by the rtl check of sign-off.
     - sign-off runs 4, 5, 9 and 10, ``runs/009_release.rst``
   * - ECO edit search
     - ``eco/find_patch.py`` finds its edits by simulation and knows logic
       depth, not arrival times, so a later ECO can need the threshold swaps
       of ``flow/eco.tcl``. Its edits count only once proved.
     - ``runs/008_eco.rst``
   * - DRC sampling
     - The DRC deck ran on 59 of the die's 294 windows of 10 um, because
       sign-off checks a fifth of the windows on an ASAP7 die of this size.
       The other 235 windows were not checked by the deck. The new cells of
       release 1.1 stand in unchecked windows as well as checked ones. On the
       1.0 GHz grade the DRC group alone was run again with the seeds 1 and 2,
       two more draws of 59 windows each, which may overlap the first. Both
       passed with no judged marker. Runs with further seeds were stopped
       unfinished to free the machine for the release run of the grade. On the
       smaller die of the compact derivative the deck ran on 50 of 247
       windows, and no further seed was run. Release 1.4 ran on 59 of 294
       windows, and the DRC group alone passed again with the seed 1, another
       draw of 59 windows, with no judged marker.
     - sign-off runs 1 to 35, ``runs/013_release_1_2.rst``
   * - RTL check
     - The RTL check could not prove about 1,020 of its 33,010 compare points
       (next states of registers in the decoder, rebuilder, AXI unit and
       queue). The count is 1,021 in runs 8, 10, 13 and 15, 1,020 in runs 9
       and 14, and 1,019 in run 16 of the 1.0 GHz grade. These points rest on
       64 random runs of 20,000 cycles without a difference. On the compact
       derivative one point of 32,992 (``u_rebuilder.current_q[15]``) rests on
       them, and on release 1.4 8 of 33,022 (bits of ``u_axi.araddr_q``).
       With the record-path mend 43 points of about 34,720 rest on them in
       runs 58 to 60 and 90 in run 57, bits of the rebuilder's position
       register after the record sum (``u_rebuilder.current_q``).
     - sign-off runs 1 to 24 and 29
   * - 1.1 not metal-only
     - Three gates and a reset buffer are new cells in filler sites, because
       the spares stand 170 to 225 um from the north and east pins and three
       outputs missed their budgets through them (by 26 to 284 ps). The base
       layers change, so the frozen table holds ports, pins, pin order,
       outline, clock tree, placement and the layers V7 to M9, not the base
       layers.
     - ``runs/010_reset_eco.rst``, sign-off run 10
   * - Bounds at the gates
     - The bound of ``reg_ack``, and every bound in shift mode, ends at the
       reset input of the gate, because one clk period counted to the pin
       cannot express the 4.5 ns and 5 ns budgets. The gate and the output
       buffer after it are timed only on the clocked path of the output. The
       release 1.1 constraints name those gate pins by their layout
       instances, so a new placement of the gates must change the constraint
       patch with ``RESET_GATES``. The 1.0 GHz grade names them by their RTL
       instances.
     - ``eco/reset/constraints.patch``, ``flow/settings.mk``,
       ``grade/func.sdc``
   * - Bounds in simulation
     - The testbench checks the gated outputs one bound after the fall, but
       in a simulation without delays this only tells an output that falls
       with its reset from one that falls at an edge. The delays rest on the
       constraints and the timing of sign-off.
     - Gardiner-PA Testbench of the copy, section 2.3
   * - Must-fail reset run
     - On release 1.0 the reset_outputs run counts 162 errors and prints the
       first 40, which must all be reset-output failures. The other 122 are
       counted but not read. Each output is shown by a run of release 1.1's
       copy with the gate of that output alone left open (a stand-in for the
       gate, ``eco/reset/reset_gate_open.sv``), which must fail by that output
       alone, and the errors of the five runs must add up to release 1.0's
       162. Two of them, ``tile_cmd_ready`` and ``axi_rready``, count 60
       errors each, so 20 of each are not read either. The check of
       ``reg_ack`` at the rise of ``rst_reg_n`` and the checks of the first
       access after each reset are shown to fail by the fault patches
       ``reg_ack_reset_high``, ``stale_request`` and ``stale_command`` of
       ``eco/reset/faults``.
     - ``make eco-reset-bench-release``, ``runs/010_reset_eco.rst``
   * - Release 1.0 margin
     - Setup at SS is +25.9 ps in releases 1.0 and 1.1, on the lane-3 carry
       of the rebuilder through three RVT spares. Their low-threshold masters
       would gain about 28 ps, an estimate from the timer of the layout tool,
       which read +10.8 ps before and +38.6 ps after such a swap. The swap
       would change the base layers in the spare group of the rebuilder, and
       it was not made.
     - ``runs/010_reset_eco.rst``, section 4
   * - 1.0 GHz plan
     - The plan of the grade (Gardiner-PA 1.0 GHz Speed Grade, section 3) was
       written after the probe of release 1.1 at 1.0 ns and the trial
       syntheses. Its choice of RVT flops and the HB delay cells came after
       two layout trials that stopped in hold repair after the tree. No run
       after the plan needed a second attempt.
     - ``runs/012_grade_1g.rst``, section 2
   * - Compact utilization
     - The compact derivative starts at 62.6% and ends at 66.4% of its core,
       not at requirement 8's 53%, which its die cannot hold. The rows of the
       logic are 59% full, against 45% in release 1.1.
     - Gardiner-PA Compact Derivative, sections 3.2 and 4.1
   * - Compact global route
     - Global routing of run 12 leaves 90 M6 edges over the capacity derated
       by 25% (62 in the trial run 11), 87 of them over C1, C2 and C3, every
       one with free tracks. The nets that moved onto the crossing of C2 and
       C3, which had 36 such edges in release 1.1, were not traced. Detailed
       routing closed with no marker.
     - ``runs/014_compact.rst``
   * - 1.4 plan review
     - The plan went to its reviewer before the RTL patch, but the findings
       came back while the first layout (run 13) was being built, not before
       it as the process of the plan asked. Run 13 was a trial on settings
       that were not committed, and its clock tree missed the insertion and
       skew limits. Runs 14 and 15 were built after the findings were
       answered.
     - Gardiner-PA Design Review, section 4, ``runs/016_low_power.rst``
   * - 1.4 gate enables
     - The gates of banks 0 to 2 and of the queue open in more cycles than
       their macros are enabled (for example 1,421 against 871 cycles for
       bank 2), because they take their enables from registers for timing
       margin. The plan puts the cost at 1.81 mW.
     - Gardiner-PA Low-Power Release, sections 2.2 and 8.3
   * - 1.4 clock skew
     - The own clock check reads 59.2 ps of skew against the limit of 80 ps,
       because the SRAM clock pins, behind a gate and a buffer, arrive at 293
       to 321 ps while the earliest flops see 262 ps. Sign-off reads 28 ps.
     - ``make lp-checks``, sign-off run 29
   * - Sign-off memory
     - ``make signoff`` starts ``SIGNOFF_MEMORY_GB / SIGNOFF_PEAK_GB`` runs
       at once, and the default of 20 GB a run gives two lanes of seven
       threads. Both clean builds of release 1.5 ran on that default and
       measured release 1.5's run at 22.7 GiB (run 37) and 28.4 GiB (run 46)
       on seven threads, above the 20 GB that the default assumes. The two
       lanes together took at most 34.5 GB of the machine's 47 GB in the
       first build and 42.3 GiB in the second, when runs 46 and 48 met.
       The default and the order of the runs in the lanes were not changed.
       At release 1.6 two runs on seven threads beside the gate-level own
       checks ran the machine out of memory in their fault runs (runs 54 to
       56), and the four mended layouts were then signed off one or two runs
       at a time, at 16.8 to 26.5 GiB on four to seven threads.
     - ``doc/releases.rst``, section 7.3
   * - 1.5 bench
     - The lost_errors run cannot see at the ports whether two error reports
       fall in one ``clk`` cycle. It sweeps an error beat a cycle at a time
       and requires the outcome to change at exactly one measured distance,
       so a design that gave the other report priority at the meeting cycle
       would only shift that distance by one. The run also assumes fixed
       internal latencies with nothing else in flight.
     - ``tb/README.rst`` of release 1.5's copy, section 2.4
   * - 1.5 documents
     - Release 1.5's patch of the specification changes the interface's
       section 6 and register map, but not its table of conflicts (section
       10), whose rows for two errors in one cycle and for a clear meeting a
       report do not name LOST. ``doc/plan.rst``'s list of runs predates the
       lost_errors test, which runs within the errors run.
     - ``eco/lost/spec.patch``, ``doc/plan.rst``
   * - 1.5 equivalence
     - The project's equivalence step gives no answer on release 1.5's
       routed ECO netlist of layout run 22 against the copy's RTL (exit 2,
       no relation between the registers found), after 600 s and, in a
       trial, after 1,080 s of an 1,800 s budget. Release 1.4's netlist of
       the same synthesis is proved in 20 s. Sign-off run 58 proves the
       routed netlist equal to release 1.5's synthesis and all but 43 points
       equal to the RTL, and the gate-level lost_errors and workload runs
       pass on it.
     - ``signoff/pending``, ``runs/020_record_path.rst``, section 3
   * - Record-path faults in the ECO releases
     - The frozen block and releases 1.0 and 1.1 keep the decoder's four-beat
       window and the rebuilder's whole walk per STRIP, because their layouts
       are the frozen database and ECOs on it. The mend is laid out in the
       1.0 GHz grade, the compact derivative and releases 1.4 and 1.5.
     - ``doc/releases.rst``, section 8
   * - Record-path ID
     - The mend leaves the ID register as it was (revision 2 in release 1.5,
       1 in the others), so software cannot tell a mended block from one
       without the mend by its ID.
     - ``eco/record/rtl.patch``
   * - masked_walk bound
     - The masked_walk test holds its spaced tiles to 17 cycles after the R
       handshake of beat 3, although STRIP A ends in the same beat and the
       Ports and Registers document, section 9.1, allows one more cycle. The
       mended RTL meets 17 cycles with no cycle to spare.
     - ``tb/README.rst`` of the mended copy, section 2.5
   * - Record-path rules
     - The tile-boundary figures of the mended copy's Ports and Registers
       document, section 9.2, and its rule of 128 bits a cycle were measured
       in scratch simulations that are not kept, and no bench run checks
       them. The decoder's drop of at most four beats a cycle between tiles
       is run by the existing tests alone.
     - ``runs/020_record_path.rst``, section 2
   * - Chained runs, four-state
     - ``make bench-four-state`` runs the frozen bench's run names. The
       copies' chained runs (``errors+lost_errors``, ``latency+masked_walk``,
       ``decoder_edges+window_refill``) are not split for it, and the two
       record-path tests were run alone in the four-state simulator once.
     - ``tools/simulator.mk``, ``tb/README.rst`` of the mended copy
   * - Planned flops
     - Section 4.2 of the specification keeps the planned 512-bit window in
       its flop budget. The mended window holds 1,024 data flops and the
       rebuilder 36 more, which the measured cell counts of the README
       include.
     - ``doc/plan.rst`` of the mended copy
   * - Insertion cap in sign-off
     - The sign-off command reads clock skew and slew but holds no limit on
       insertion delay, so requirement 7's 350 ps cap on both clocks rests on
       the project's clock check of each routed database.
     - ``flow/checks/clock_tree_check.tcl``
   * - CI floorplan checks
     - In CI the floorplan checks of the grade and the derivative hold their
       pin order and the macros of the grade against the frozen placement of
       another lane, which is that lane's first step, done minutes before
       theirs. In ``make signoff`` they are held against release 1.1's routed
       DEF.
     - ``ci.mk``, ``flow/checks/checks.mk``
