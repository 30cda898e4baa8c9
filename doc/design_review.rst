.. ----------------------------------------------------------------------------
.. design_review.rst : review findings of the Gardiner-PA plan
.. ----------------------------------------------------------------------------

#########################
Gardiner-PA Design Review
#########################

Before design work the plan was reviewed against the requirements. Each finding
was worked through the plan step by step as a concrete failing case, and only
faults that such a case could show were kept. Findings 1 to 9 came from the
first review and findings 10 to 15 from a second review of the corrected plan.
Sections 3 to 6 hold the reviews of the compact derivative, release 1.4,
release 1.5's ECO and release 1.6's record-path mend.
Every finding changed the design or was settled in the specification (the
Gardiner-PA Specification and the Gardiner-PA Ports and Registers document).


=============
1  Findings
=============

Severity is *high* where data would be wrong, lost or repeated, and *medium*
where a figure of the requirements would be missed. The findings, their fixes and
the tests or runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 10 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 1
     - Setup lowers ``tri_ready`` for one cycle in mid-strip. An output register
       that acts on the previous cycle's ready skips or repeats a packet. In the
       same way ``axi_arready`` high for two cycles issues an AR burst twice, or
       the request is withdrawn without a handshake.
     - high
     - ``tri_ready`` and ``axi_arready`` drive the load enables of their own
       output registers directly (planned about 280 ps of 729 ps and 200 ps of
       553 ps). Their registered copies serve only credits and stalls.
     - fixed in the design
     - +test=backpressure, placed timing of the two enable trees
   * - 2
     - A LIST triangle with vertex indices 0, 1 and 16 has two vertices in bank 0
       on different rows. Issuing whole triangles either reads the wrong row or
       never issues. About a third of random triangles have two vertices in one
       bank.
     - high
     - The queue head issues per lane to free and distinct banks, merges reads of
       one row and holds the rest. Packet assembly keeps a valid bit per vertex.
     - fixed in the design
     - +test=conflicts (two and three vertices in one bank, same and different
       rows), +test=random_a, +test=random_b
   * - 3
     - A 16-triangle strip with all vertices hitting at ``LANES`` = 2 needs three
       lookups and reads per triangle, so strips run at 0.5 triangles per cycle.
     - medium
     - Strip vertex reuse. A strip triangle that follows an emitted triangle of
       the same strip looks up and reads only its new vertex, and the output
       takes the other two from the previous packet.
     - fixed in the design
     - workload strip figure, masked strip triangles in +test=random_a and
       +test=random_b
   * - 4
     - A LIST record of four hitting triangles through a ten-stage pipeline sends
       triangle 3 after 13 cycles. No design meets 12 cycles for strip triangle
       15 at one packet per cycle.
     - medium
     - Eight cycles from the record step to ``tri_valid``. Requirement 9 is read
       as 12 cycles from the record step or one packet time after the previous
       triangle of the record, whichever is later.
     - fixed in the design, reading in the specification
     - +test=latency
   * - 5
     - A tile holding primitives 10, 12, 14 and 16 needs PRIM, LIST, PRIM, LIST,
       which gives 0.5 triangles per cycle with all vertices hitting.
     - medium
     - Each LIST triangle carries a 4-bit primitive-ID step. PRIM remains for
       larger jumps.
     - fixed in the design
     - workload list figure (the list phase has ID gaps)
   * - 6
     - Under sustained hits, head issue to credit return takes up to five cycles,
       and a two-entry output buffer allows at most three packets in five cycles.
     - medium
     - An output buffer of five packets, about 2,100 flops, counted in the size
       estimate.
     - fixed in the design
     - workload figures, +test=backpressure (``tri_ready`` low for 100 cycles)
   * - 7
     - ``rst_n`` is held for 8 cycles with a stream burst and two fills
       outstanding. Their beats arrive after the reset and land in the ring and in
       a new fill's slot, giving wrong vertices without an error flag.
     - high
     - ``rst_n`` is the ARESETn of the read interface, so the fabric's slave port
       is reset with the core. The specification and the integration notes state
       it.
     - settled in the specification
     - +test=resets (slave reset with ``rst_n`` mid-burst and mid-fill)
   * - 8
     - A register write is acknowledged, then ``rst_n`` is asserted. The
       acknowledge is cut short, the requester moves on to the next access, and
       after the reset the clk side runs the old access again while its address
       and data change.
     - high
     - The clk side of the register handshake is reset by ``rst_reg_n``
       synchronized into clk and never by ``rst_n``. A core reset only holds a
       new access back until it ends.
     - fixed in the design
     - +test=resets (each reset at every phase of an access), +test=registers
   * - 9
     - 8,000 flops grow by 583 um\ :sup:`2` when DFFHQNx1 becomes SDFHx1 after
       the floorplan, so an outline sized before the swap holds the placed design
       at 55.4% instead of 53%.
     - medium
     - The outline is sized from the scan netlist's area, about 196 x 131 um.
     - fixed in the design
     - floorplan check, outline at RTL freeze
   * - 10
     - The tile's last triangle must leave within 12 cycles, but END may arrive
       100 cycles later. The triangle packet cannot know that it is last, so
       either its flag is wrong or it waits.
     - high
     - Every tile ends with its own end-of-tile packet without vertices, sent in
       END's decoder slot or on a stream error. It carries LAST, EMPTY,
       STREAM_ERROR and the tile ID. Triangle packets never carry LAST.
     - settled in the specification
     - packet comparison in all runs, +test=latency (END beat held back),
       +test=errors
   * - 11
     - A strip triangle whose vertices come from a block with a failed fill is
       followed by one that reuses two of them and reads a good new vertex. The
       second packet leaves without VERTEX_ERROR.
     - high
     - The output keeps an error bit with each vertex held for reuse and sets
       VERTEX_ERROR from all three vertices.
     - fixed in the design
     - +test=errors (strips reusing vertices of a failed block)
   * - 12
     - A 16-triangle strip with mask 0x8000 sends only triangle 15, which needs
       all 18 deltas. A rebuilder that steps through the mask bit by bit, or
       applies only ``LANES`` deltas per cycle, sends it after more than 12
       cycles.
     - medium
     - The rebuilder applies at least four deltas per cycle whatever ``LANES``
       is, and mask expansion jumps to the next set bit.
     - fixed in the design
     - +test=latency (mask 0x8000), +test=decoder_edges
   * - 13
     - A tile that starts between the VERTEX_BASE_LO and VERTEX_BASE_HI writes
       uses a mixed address. A command waiting in the tile command buffer takes a
       base written after its acceptance.
     - high
     - VERTEX_BASE_LO writes go to a shadow, and the VERTEX_BASE_HI write loads
       all 40 bits at once. VERTEX_BASE and AXI_ATTR are sampled when the tile
       command is accepted and travel with it.
     - fixed in the design
     - +test=registers, +test=conflicts
   * - 14
     - At ``LANES`` = 2 the first triangle of each strip needs three vertices and
       takes two cycles, so 16-triangle strips reach 0.941 triangles per cycle.
     - medium
     - ``LANES`` is chosen from 3 and 4 only, and is 3.
     - settled in the specification
     - workload strip figure, ID register in +test=registers
   * - 15
     - ``rst_n`` is asserted while setup has received part of a tile. The block
       drops the tile, and setup appends the next tile's packets to the partial
       one.
     - high
     - ``rst_n`` also resets the tile scheduler's and setup's sides of these
       ports. Setup discards the partial tile, the scheduler resends every tile
       whose end-of-tile packet it has not seen, and end-of-tile packets carry
       the tile ID.
     - settled in the specification
     - +test=resets (``rst_n`` in mid-tile)


===========================
2  Protocol model findings
===========================

The cache's fill and reference protocol is checked by two Murphi models,
``murphi/cache_messages.m`` and ``murphi/lookup_pipeline.m``, described with
their sizes and results in ``murphi/README.rst``. With the rules of section 2.5
of the Gardiner-PA Specification both finish without error. The models hold one
set of two ways, two lanes, two fill slots of two beats and a pending queue of
two entries. They leave out the pseudo-LRU bits, the third lane, TILE_END items,
bank and row selection, the crossbar and output buffer, AXI timing, resets and
the register port. The pipeline model also has no progress proof and relies on
deadlock detection.

Findings 16 to 21 are the pipeline model's counterexamples, each found before
its rule was in the model or with that rule taken out. In every one T1 would
reference an invalid way, two ways would hold one block, or a triangle would be
lost, so all are of high severity. The RTL was checked against each case and
already held all six rules. Directed stimulus in the named bench runs reaches
every case at the ports. The bench sees only the consequences (wrong data or
flag, a hang, a wrong number of fills), so the model stays the proof.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 10 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 16
     - A triangle in T1 hits a resident way whose fill returned an error while
       the pending queue is full, and waits without its reference. The head
       releases the last references to the way, the way is invalidated, and T1
       then references an invalid way.
     - high
     - Hits and allocations take their references in the first T1 cycle that
       they can, whether or not the queue takes the triangle. Only the enqueue
       waits.
     - in the design
     - +test=backpressure (queue held full behind ``tri_ready``), ``lookup_pipeline.m``
   * - 17
     - Lane 0 hits an unreferenced resident way, lane 1 misses in the same set,
       and the only way with a count of zero is the one that lane 0 hits. The
       allocation evicts lane 0's block.
     - high
     - A way that any lane of the triangle in T1 hits is excluded from the
       victim choice in that cycle, although its count is still zero.
     - in the design
     - +test=backpressure, +test=conflicts, ``lookup_pipeline.m``,
       ``cache_messages.m``
   * - 18
     - The head releases the last reference of an error block in the cycle in
       which a lookup of that block is in T0. The compare hits, the way is
       cleared at the same edge, and T1 references an invalid way.
     - high
     - The error invalidation acts in the cycle after the count reaches zero,
       and not while T0 hits the way or T1 hits or allocates it.
     - in the design
     - +test=conflicts (release moved past the lookup a cycle at a time), ``lookup_pipeline.m``
   * - 19
     - CTRL.INVALIDATE is written and the front goes idle with the last
       triangle in T1 and no count yet nonzero. The valid bits are cleared in
       the cycle in which T1 allocates.
     - high
     - The invalidation also waits until the skid buffer in front of T0, T0 and
       T1 are empty.
     - in the design
     - +test=registers (INVALIDATE timed around a tile's last beat), ``lookup_pipeline.m``
   * - 20
     - The head issues with one entry in the queue store, whose read starts. In
       the next cycle the head and the store are empty and T1 bypasses, so the
       read data and the bypass load the head at the same edge.
     - high
     - A store read marks its read data valid at the edge where the data
       arrives, and the bypass is taken only when the head, the store and the
       read data are all empty.
     - in the design
     - +test=registers, +test=resets, ``lookup_pipeline.m``
   * - 21
     - Two lanes of one triangle miss on the same block. Without a shared
       allocation two ways hold one block.
     - high
     - Lanes that miss on one block form one group with one allocation and one
       fill, and the way's count is set to the group's size.
     - in the design
     - +test=random_a, +test=errors, ``lookup_pipeline.m``


================================
3  Compact derivative findings
================================

The floorplan plan of the compact derivative (the Gardiner-PA Compact
Derivative document, section 3) was given with the requirements alone to a
reviewer who had no part in it, after one trial layout (run 11) had shown the
macro stack to fit. Findings 22 to 30 are the faults that the reviewer could
show with a worked case. Severity is *high* where a limit or a requirement
would be missed, *medium* where a figure of the plan is wrong or a risk is not
covered, and *low* where a statement is wrong without effect on the layout.
The plan was corrected for each.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 10 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 22
     - Counted as in release 1.1, the derivative starts at (7,180 + 120 +
       6,574) / 22,166 = 62.6%, not the 53% of requirement 8. At 53% the core
       alone would need 26,180 um2, more than the whole die allowed.
     - high
     - The plan gives 62.6% as the derivative's starting figure, derived from
       its die, and says why 53% cannot hold. The derivative's limits replace
       the outline goal with the die area, and the floorplan check holds
       62.6% +- 0.5% at the floorplan and at most 70% after routing.
     - plan, section 3.2
     - ``make check-floorplan-compact``, layout run 12
   * - 23
     - The 58 um west region has 6,095 um2 of rows. At the 0.60 placement
       density it holds 3,657 um2, about half the logic that the plan puts
       west of the cluster, and the south strip of 2,857 um2 had no unit.
     - medium
     - The plan gives each region's contents and density, with the west
       logic's spill into the south strip, and the densities are read on the
       placed design.
     - plan, section 3.2
     - layout runs 11 and 12 (west 58%, south 55%, channels 43%, east 59%
       placed)
   * - 24
     - The SRAMs keep their area and 28.5 mW, so the logic's 63.5 mW stands
       on 22% fewer rows, and the worst drop, in the logic, rises by about 30%
       rather than the 18% of the die: VDD 2.5% and VSS 2.05% (est.).
     - medium
     - The plan quotes 2.5% and 2.05% (est.), and sign-off's IR check runs on
       the routed block.
     - plan, section 3.6
     - sign-off runs 19 and 24, ``ir``
   * - 25
     - The cluster stands 0.3 um below the core's north edge, so 1.7 um of the
       top row's 2 um halo lies beyond the core, and the stack with that space
       is 120.99 um, not the 120.69 um the text gave.
     - medium
     - The plan states both figures and that no row can stand beyond the
       core, so the halo still keeps every cell 2 um away. 449 rows leave
       0.54 um for the north space and the grid snap.
     - plan, sections 3.1 and 3.3
     - floorplan check (halos, no row inside a halo), sign-off ``macros``
   * - 26
     - The clock pin lies 172 um (Manhattan) from the top clock pin of C4 and
       213 um from the east strip's north-east corner, not 125 um.
     - low
     - The distances are corrected. Every sink is still 4 to 11 um nearer
       than in release 1.1.
     - plan, section 3.7
     - clock check on layout run 12
   * - 27
     - 418 east pins at 0.58 um on each layer give a pin on every twelfth
       M4 track but every ninth M6 track.
     - low
     - The wording is corrected. The pins fit on both layers.
     - plan, section 3.5
     - floorplan check (pin sides, layers and order), sign-off ``frozen``
   * - 28
     - Release 1.1's 69 M6 edges were explained as 36 at the crossing and 20
       beside the queue, so "about 70 at the crossing" double-counts, and 13
       edges were left unplaced.
     - low
     - The plan expects about 36 at the crossing and 20 beside the queue, with
       the rest over C1 and channel A, and recomputes the M6 tracks of the
       crossing.
     - plan, section 3.10
     - layout run 12, congestion report
   * - 29
     - The limits ask for no negative hold at FF with 8 ps of uncertainty,
       which release 1.1 met with +4.9 ps, while the plan called 10 ps a
       limit.
     - low
     - The plan names 10 ps as the derivative's own design target, as the
       1.0 GHz grade's was, beside the limits.
     - plan, section 1
     - sign-off runs 19 and 24, ``slack``
   * - 30
     - End caps follow row pieces, and the pieces beside the macros do not
       shrink with the die, so the taps were expected at 127 to 135 um2
       rather than 120 um2.
     - low
     - No change. The floorplan of run 11 measured 119.9 um2 of taps, since
       449 rows replace 490 along their whole width.
     - no change
     - layout run 11, ``outline.tcl``


=================================
4  Low-power release findings
=================================

The plan of the low-power release (the Gardiner-PA Low-Power Release
document) was given with the requirements alone to a reviewer who had no part
in it, before the RTL patch was written. The findings came back while the
first layout (run 13) was being built, and findings 31 to 39 are the faults
that the reviewer could show with a worked case. Severity is *high* where
function or a limit would be broken, *medium* where a budget or a check is
not justified, and *low* where a figure or a statement is wrong without
effect on the design. The reviewer worked the fill write against three lane
reads, the first read after each reset, scan shift and capture and the three
faults of the plan through it and found that they hold.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 10 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 31
     - The store is empty, the head is free and ``t1_valid`` is high, so the
       queue writes and reads one word in the same cycle and relies on the
       macro's write-first behaviour. Release 1.1 clocked ``rclk`` and
       ``wclk`` from one buffer. With two gates on different tree nets,
       ``rclk`` can lead ``wclk`` and the head takes a stale triangle.
     - high
     - Both queue gates are the same cell at the macro's pins, take their
       clock from the same tree net and drive equal buffers. The layout holds
       the two edges within 10 ps at SS. The ring never reads the word being
       written.
     - plan, sections 2.1 and 6
     - ``lp/clock_tree.tcl``, gate report (``make lp-gates``)
   * - 32
     - The enable budget of about 1,000 ps assumed the gate's clock 25 to 40
       ps ahead of its launching registers, but the queue head's registers
       drive all eight bank gates, and a gate on an early branch sees its
       clock up to 75 ps ahead. With 5% OCV the budget is about 940 ps.
     - medium
     - The budget is restated as 940 ps, and the combinational enable's
       slack redone on it. The register enables keep about 790 ps.
     - plan, sections 3.1 and 3.2
     - gate report, setup of every gate at SS
   * - 33
     - The plan said the launching clock arrives after the gate's at every
       corner, but a register on an early branch can lead a gate on a late
       one, and no hold budget at FF was given.
     - medium
     - The claim is dropped. The gates' enables are repaired like every other
       endpoint, to 20 ps, and at least 10 ps is kept in sign-off.
     - plan, section 3.3
     - gate report, hold of every gate at FF; sign-off ``slack``
   * - 34
     - The expected 290 to 330 ps at the macro pins rested on a gate and a
       leaf buffer delay that the plan did not give, with margins of 20 ps to
       the insertion limit and 24 ps to the skew limit.
     - medium
     - Run 13 measured it. ``ICGx4`` of RVT driving two pins took 113 ps and
       put the macros at 389 ps. The gate is now ``ICGx2`` of LVT driving a
       ``BUFx12f`` at the pins, and run 14 put the macros at 302 to 331 ps
       before routing.
     - plan, section 6
     - clock check on every layout, gate report
   * - 35
     - With the macros clocked later than in release 1.1, the hold margin at
       the macros' input pins falls, and no hold-buffer count was planned.
     - medium
     - Hold at the macro pins is repaired with every other endpoint to
       20 ps, and the count of hold buffers is read from the layout.
     - plan, section 6
     - sign-off ``slack``, layout runs 13 and 14
   * - 36
     - If the queue pointers had no wrap bit, a full store would have equal
       pointers, the read gate would stay closed, and the head would load a
       stale entry.
     - medium
     - No change. The pointers have seven bits for 64 entries, so they
       differ whenever the store holds an entry. The plan says so.
     - plan, section 2.2
     - ``make lp-enable-check``
   * - 37
     - That every gate's enable contains its macro's was shown by argument
       alone, and the testbench sees a violation only where it reaches an
       output.
     - medium
     - ``lp/enable_check.sv``, bound into every run of the locked testbench,
       counts every ``clk`` edge at which a macro's enable is high and its
       gate's is not. It must count none on the release's copy and must
       count some on the copy with a bank gate that misses the fill write.
     - plan, section 7
     - ``make lp-enable-check``, ``make lp-enable-check-bad``
   * - 38
     - A mutant that widens a gate's enable changes only power, so no
       testbench can catch it.
     - medium
     - Sign-off replaces mutants that a proof shows to change no output. A
       survivor of this kind is listed as a weakness of the testbench.
     - plan, section 5
     - sign-off ``mutants``
   * - 39
     - The clock pins add up to 12.92 mW, not 12.93 mW, the tree figure had no
       derivation, and the queue gates drive one pin each, not two.
     - low
     - The figures and the wording are corrected.
     - plan, sections 5 and 6
     - sign-off ``power``


=============================
5  Release 1.5 ECO findings
=============================

The ECO plan of release 1.5 (the Gardiner-PA Release 1.5 ECO Plan) was given
with the release's requirements alone to a reviewer who had no part in it,
before the ECO script first ran. The reviewer traced every net that the plan
names in release 1.4's routed netlist, evaluated the plan's gates with the
existing cones over every value of their inputs, and timed the edited netlist
in a model with routed wire lengths. Findings 40 to 43 are the faults that the
reviewer could show with a worked case. The cases that held are: a second and
a third error while VALID is 1, a stream and a fill error in one cycle with
VALID 0 and 1, a clear meeting one and both reports and a clear followed by a
new error, a core reset followed by reads of ERROR_STATUS and ID in the first
access, ``rst_reg_n`` alone (LOST kept) and a read during it (0 in bits 4, 8
and 9), scan shift through the rewired chain with its length and inversion
count, the spare counts, and the metal-only claim.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 10 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 40
     - The LOST flop's QN would drive three pins (the west INVx2, the south
       NOR2 and the next flop's SI) and about 88 um of wire, some 19 fF, which
       gives about 280 ps of slew at SS against 320 ps and a clock-to-QN of
       210 ps. The plan said 110 to 140 ps.
     - medium
     - The QN stays in the west group. The long run starts at the west INVx2
       that forms ``lost`` and ends at a south INVx2 whose output feeds the
       NOR2, so one more south spare is used. The ECO run measured 91.4 ps on
       that net.
     - plan, sections 3 and 6
     - ``make lp-eco-timing``, sign-off ``electrical``
   * - 41
     - The hold column took the earliest arrivals at the tapped nets from
       ``clk_reg`` flops, which have no hold check, and left out two paths that
       the edit shortens (``hold_ok`` through one AO22 to bit 4, and its
       inverse through one OAI21 to bit 9).
     - medium
     - Hold is estimated from ``clk``-launched arrivals only, with the two
       paths added. Every new path keeps over 80 ps in ``func`` and 27 ps in
       ``shift`` as measured.
     - plan, section 6
     - ``make lp-eco-timing``, sign-off ``slack``
   * - 42
     - The plan placed the west group between the AO32 and the register file.
       It stands north of both, which is why the LOST wire runs south for
       about 70 um.
     - low
     - The text is corrected.
     - plan, section 3
     - none needed
   * - 43
     - The slew figures of the AO22x1 spares (about 130 ps at 9 fF) were low,
       and the existing x1 drivers that gain a 30 to 44 um branch had none.
     - low
     - The figures are given, measured for the spares and from the model for
       the existing drivers, which sign-off's slew check covers.
     - plan, section 6
     - sign-off ``electrical``


===================================
6  Release 1.6 record-path findings
===================================

The mended specification (sections 2.1 to 2.4 of the mended copy's
Gardiner-PA Specification, and sections 3, 9.1 and 9.2 of its Ports and
Registers document) was given with the requirements alone to a reviewer who
had no part in it. The review came after the mended RTL had been written and
laid out, not before it as the process asks. The reviewer modelled the stated
rules cycle by cycle in a scratch script and worked concrete record streams
through them. Findings 44 to 48 are the faults that the reviewer could show
with a worked case, and each was settled in the mended copy's documents
(``eco/record/spec.patch``). The cases that held are: runs of 320-bit and
shorter STRIPs over 128 bits a record with BLOCK and PRIM records between
them, decoded at 128 bits a cycle; records ending in a fourth beat after steps
of one, two and three beats; the ring's wrap at beat 128; the 5-cycle port
path; the latency table of section 2.3 with masks 0x8000, 0x8001 and 0xC000;
a STRIP that sends none followed by a LIST; and the flop counts of the window
and the output buffer.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 10 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Outcome
     - Covered by
   * - 44
     - A PRIM, a one-triangle LIST of 16-bit deltas and a STRIP end in beat 0.
       The STRIP's step takes beat 0 and flips its slot, so a field extract
       that read the window in the next cycle would take the mask's low bits
       from beat 4.
     - low
     - The step copies the record's 320 bits and its beats' flags into one of
       two raw entries, as the RTL does. The specification now says so.
     - specification, section 2.2
     - bench runs decoder_edges and window_refill
   * - 45
     - The sum of all deltas cannot follow the frozen block's rule, which
       misses the borrow of a negative delta (Ports and Registers, section
       3.8).
     - low
     - The mend is built on release 1.1's copy, whose rebuilder adds in two's
       complement (section 3.4), where the sum of the deltas is exact. The
       frozen block keeps its walk. The specification names the rule.
     - specification, section 2.2
     - bench run negative_deltas on the mended copy
   * - 46
     - A 14-triangle STRIP and a one-triangle LIST end in one beat. The LIST
       steps one cycle after the STRIP but enters the rebuilder after its 14
       triangles, and leaves 27 cycles after the beat against the 18 that
       section 9.1 gave.
     - medium
     - Section 9.1 adds one cycle only for earlier records of the same beat
       that send no triangle, and states that the bound does not hold behind
       one that sends triangles.
     - Ports and Registers, section 9.1
     - masked_walk (records that send none)
   * - 47
     - Tile A holds four 128-bit STRIPs that send one triangle each, END and 3
       more beats. The decoder takes one beat a cycle and holds no read-ahead
       at END, so 3 cycles lie between the tiles against the 1 cycle that
       section 9.2 gave.
     - low
     - Section 9.2 gives max(1, *F*) cycles for *F* beats after END, and the
       shorter figures only where the decoder holds the eight beats from END
       on. Each record that sends no triangle at the next tile's start adds
       one cycle.
     - Ports and Registers, section 9.2
     - none: no bench run checks the figures (Readings and Caveats)
   * - 48
     - Triangle *t* of a LIST needs 3\ *t* + 3 deltas, so it has its
       positions by cycle ceil((3\ *t* + 3) / 4), not ceil((*t* + 3) / 4).
     - low
     - Section 2.3 gives both forms. LIST triangles leave one a cycle from
       cycle 1, so no figure changes.
     - specification, section 2.3
     - bench run latency
