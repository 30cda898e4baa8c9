# ----------------------------------------------------------------------------
# spec.patch : port rules, window read-ahead and record release
# ----------------------------------------------------------------------------

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -98,12 +98,13 @@
 [63:48]  tile ID      returned in the tile's end-of-tile packet
 =======  ===========  ========================================================
 
-The active VERTEX_BASE and AXI_ATTR are sampled in the handshake cycle and travel
-with the command, so a register write after the handshake never changes the
-vertices of an accepted tile. The attributes that each read carries are given in
-section 5.1. Tiles are processed in acceptance order and their packets leave in
-that order. A tile of length 0 issues no read and sends only its end-of-tile
-packet, with LAST and EMPTY set.
+An offer may change or be withdrawn before its handshake. The command present at
+the handshake edge is taken. The active VERTEX_BASE and AXI_ATTR are sampled in
+the handshake cycle and travel with the command, so a register write after the
+handshake never changes the vertices of an accepted tile. The attributes that
+each read carries are given in section 5.1. Tiles are processed in acceptance
+order and their packets leave in that order. A tile of length 0 issues no read
+and sends only its end-of-tile packet, with LAST and EMPTY set.
 
 
 =================
@@ -369,7 +370,10 @@
 ARID 1 (fill)               one 256-byte block, 256-byte aligned, ARLEN 15
 ARSIZE, ARBURST, ARLOCK     3'b100, 2'b01, 0
 ARCACHE, ARPROT, ARQOS      AXI_ATTR of the most recently started tile
-                            (0 before the first tile), on both IDs
+                            (0 before the first tile), on both IDs. A tile
+                            starts when every list read of the tile before
+                            it has been issued and no invalidation is
+                            pending
 Outstanding, ARID 0         at most 128 beats (the space reserved in the
                             stream buffer)
 Outstanding, ARID 1         at most 8 fills
@@ -395,12 +399,13 @@
 ----------------------------------
 
 The cache holds 64 blocks of 256 bytes (16 sets of 4 ways, set = *B*\ [3:0],
-tag = *B*\ [31:4]). A triangle vertex whose block is neither resident nor being
-filled causes one fill of that block, and two vertices of one triangle in such a
-block cause one fill between them. A vertex held for strip reuse is not looked
-up again, and reuse does not cross a record or a tile. Which blocks miss depends
-on replacement and timing, so FILL_COUNT and the fills on ARID 1 are checked
-against each other and not against a predicted number.
+tag = *B*\ [31:4]). A vertex of a triangle that is sent whose block is neither
+resident nor being filled causes one fill of that block, and two vertices of one
+triangle in such a block cause one fill between them. A vertex held for strip
+reuse is not looked up again, and reuse does not cross a record or a tile.
+Masked-out triangles and the failing record are not looked up. Which blocks miss
+depends on replacement and timing, so FILL_COUNT and the fills on ARID 1 are
+checked against each other and not against a predicted number.
 
 A fill beat with an error response marks its block. Every packet that contains a
 vertex of a marked block, read or reused, carries VERTEX_ERROR. A triangle that
@@ -423,11 +428,12 @@
 1     stream SLVERR     the first beat with an error response that the record
                         needs
 2     stream DECERR     as kind 1
-3     fill SLVERR       the fill beat (block address + 16 * beat)
+3     fill SLVERR       the first beat of the fill with an error response
+                        (block address + 16 * beat), and KIND from that beat
 4     fill DECERR       as kind 3
 5     malformed record  the beat holding the first bit of the record's header
 6     list ran out      ``list_base * 16 + 16 * length``, the first byte after
-                        the list
+                        the list modulo 2\ :sup:`40`
 ====  ================  ==========================================================
 
 No error stops the block. A stream error ends its tile (section 3.6), and a fill
@@ -486,9 +492,11 @@
 
 An invalidation waits until no tile is in flight, no triangle is being looked
 up and no block is referenced or being filled, and then clears every valid bit at
-once. No tile starts while it is pending, but tile commands are still accepted
-into the two-entry buffer. A write of 1 to INVALIDATE while one is pending has no
-further effect.
+once. A tile is in flight until its last vertex has been read from the banks, so
+packets that wait for ``tri_ready`` do not hold an invalidation. No tile starts
+(section 5.1) while it is pending, but tile commands are still accepted into the
+two-entry buffer. A write of 1 to INVALIDATE while one is pending has no further
+effect.
 
 7.2  Register port
 ------------------
@@ -504,10 +512,13 @@
 4. The block lowers ``reg_ack``. The requester may raise ``reg_req`` again once
    it has seen ``reg_ack`` low.
 
-Outside reset, ``reg_ack`` rises within 8 ``clk_reg`` cycles of the edge that
-first samples ``reg_req`` high, and falls within 8 ``clk_reg`` cycles of the
-edge that first samples it low. ``reg_rdata`` is undefined while ``reg_ack`` is
-low. The request and the acknowledge cross between the clocks through two-stage
+Outside ``rst_reg_n``, ``reg_ack`` rises within 8 ``clk_reg`` cycles of the edge
+that first samples ``reg_req`` high, and falls within 8 ``clk_reg`` cycles of
+the edge that first samples it low. For a request raised before the ``clk_reg``
+domain's own reset has ended, the 8 cycles count from that end. An access that
+waits for ``rst_n`` (section 8.1) is acknowledged within 8 ``clk_reg`` cycles of
+the end of that reset. ``reg_rdata`` is undefined while ``reg_ack`` is low. The
+request and the acknowledge cross between the clocks through two-stage
 synchronizers, and the access itself is performed in ``clk``.
 
 
@@ -591,14 +602,17 @@
 
 Latency is stated for a triangle when all its vertices are resident,
 no two of its vertices share a bank (vertex offset bits [2:0]) unless they
-share a row, no earlier triangle is stalled inside the block, no fill beat is being
-written, and ``tri_ready`` is high. Its packet handshake then comes at most 17
-``clk`` cycles after the R handshake of the last stream beat that holds any bit
-of its record, or at most 1 cycle after the handshake of the previous triangle
-packet of the same record, whichever is later. Of the 17 cycles, 5 bring the beat
-to the record's decoder step and 12 take the triangle from that step to the
-port. The testbench asserts this bound on the triangles named in the latency
-case.
+share a row, no earlier triangle is inside the block and no record whose beats
+arrived earlier waits for its decoder step, no fill beat is being written, and
+``tri_ready`` is high. Its packet handshake then comes at most 17 ``clk`` cycles
+after the R handshake of the last stream beat that holds any bit of its record,
+or at most 1 cycle after the handshake of the previous triangle packet of the
+same record, whichever is later. Of the 17 cycles, 5 bring the beat to the
+record's decoder step and 12 take the triangle from that step to the port. Each
+earlier record that ends in the same beat and sends no triangle adds one cycle.
+Behind an earlier record of the same beat that sends triangles the bound does
+not hold, because that record's packets leave first. The testbench asserts
+this bound on the triangles named in the latency case.
 
 9.2  Throughput
 ---------------
@@ -609,7 +623,23 @@
 packet. A strip triangle that follows an emitted triangle of the same strip
 reads only its new vertex, so strips keep this rate however their vertices fall
 in the banks. ``tri_ready`` low for any number of cycles neither loses nor repeats a
-packet.
+packet and costs no cycle beyond those in which it is low.
+
+When the next tile's list has arrived and its first record lies in its first
+beat, at most max(1, *F*) cycles without a packet lie between the end-of-tile
+packet and the next tile's first packet, where *F* is the number of list beats
+after the beat that holds END. The decoder drops the beats that it has read
+ahead, at most four a cycle, so when it holds the eight beats from END on, as
+after records that take less than one beat a cycle, the gap is at most 1
+cycle for *F* up to 3, 2 cycles for *F* from 4 to 6 and *F* - 4 cycles from 7
+on. Each record at the start of the next tile that sends no triangle, such as
+BLOCK, adds one cycle.
+
+A record that sends no triangle, such as a STRIP whose mask sends none, costs
+one cycle. A STRIP whose last triangle sent is *k* takes at least
+ceil((*k* + 3) / 4) cycles. The list is read from the stream buffer at one beat
+a cycle, so a run of records that takes more than 128 bits a cycle, such as
+fully masked STRIPs with 16-bit deltas, is decoded at 128 bits a cycle.
 
 
 ==========================
@@ -634,10 +664,11 @@
                                               is in flight, and no tile starts
                                               until it is done. A tile accepted
                                               before the write that has not
-                                              started may fall on either side
-                                              (free). A tile accepted after
-                                              ``reg_ack`` of the write starts after
-                                              the invalidation
+                                              started (section 5.1) may fall on
+                                              either side (free). A tile
+                                              accepted after ``reg_ack`` of the
+                                              write starts after the
+                                              invalidation
 INVALIDATE and CLEAR_COUNTERS in one write    both take effect
 VERTEX_BASE_LO or _HI write and a tile        the tile keeps the configuration
 acceptance                                    sampled in its handshake cycle. LO
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -101,9 +101,10 @@
                                beats                            u_ring_high)
 u_axi          axi_read        AR arbitration between stream    flops
                                and fill, R routing by RID
-u_decoder      record_decoder  512-bit window over the ring,    flops
-                               one record step per cycle,
-                               field extract in the next stage
+u_decoder      record_decoder  512-bit window over the ring     flops
+                               with four beats read ahead, one
+                               record step per cycle, field
+                               extract in the next stage
 u_rebuilder    tri_rebuilder   running block, offset and        flops
                                primitive ID, 18 buffered
                                positions, strip mask
@@ -157,6 +158,19 @@
 The record step is a single cycle as requirement 9 demands, so the decoder takes
 one record per cycle.
 
+Beat *j* of the ring lies in window slot *j* mod 4. Each slot holds two beats,
+the one in the window and the one four beats later, and the four slots hold
+8 x 128 data flops and 8 x 2 response flops. The decoder reads the ring one beat
+a cycle, up to eight beats ahead of its position. A slot's read side flips in
+the cycle its window beat is taken, and the next beat is in the window in the
+following cycle. A record therefore waits for the window only when the beats it
+needs have not yet arrived in the ring, or when the records of the preceding
+cycles took beats faster than the ring's one read a cycle can refill, beyond the
+four beats read ahead. The step copies the record's 320 bits and the flags of
+its beats into one of two raw entries, from which the fields are extracted in
+the next cycle, so the slots may flip in the step's own cycle. Between tiles
+the decoder drops at most four landed window beats a cycle.
+
 The rebuilder works out the vertex positions of a record four deltas per cycle
 from the record's first cycle, whatever ``LANES`` is, and keeps them in a buffer
 of 18 positions. This runs ahead of the triangles and does not wait for the
@@ -165,7 +179,12 @@
 triangle whose positions fall in the current cycle's four deltas takes them
 straight from the adders. A masked gap therefore costs no cycle once the
 positions behind it are known, and the triangle after it leaves one cycle after
-the previous one.
+the previous one. The position after the record is summed from all its deltas in
+the record's first cycle by a separate adder tree, in the two's complement of
+the Ports and Registers document, section 3.4. A record is released as soon
+as its last triangle is sent, or after its first cycle when its mask sends none.
+A record that sends no triangle therefore costs one rebuilder cycle, which the
+decoder's one step a cycle already takes.
 
 2.3  Latency
 ------------
@@ -177,8 +196,8 @@
 specification reads the requirement as follows. Each triangle leaves within 12
 cycles of its record step, or one packet time after the previous triangle of its
 record, whichever is later. The conditions are that all vertices hit, no earlier
-triangle is stalled, the triangle's vertices need no second bank read, no fill
-beat is written meanwhile and ``tri_ready`` is high.
+triangle is inside the block, the triangle's vertices need no second bank read,
+no fill beat is written meanwhile and ``tri_ready`` is high.
 
 The table below shows how the cases meet the reading.
 
@@ -194,14 +213,19 @@
 Triangle 15 of a 16-triangle strip needs all 18 deltas. At four deltas per cycle
 the rebuilder has them after 5 cycles instead of 1, so the triangle leaves 12
 cycles after the step with no cycle to spare. At three deltas per cycle it would
-take 13. Triangle *k* of any record has its positions by the rebuilder's cycle
-ceil((*k* + 3) / 4), at most cycle 5, so after a masked gap only the rule of one
-packet time after the previous triangle applies.
-
-Seen at the ports, a record takes its step at most 5 cycles after the R handshake
-of its last stream beat (input register, ring write, ring read, window load,
-step), which gives the port bound of the Gardiner-PA Ports and Registers
-document, section 9.1.
+take 13. Triangle *k* of a STRIP has its positions by the rebuilder's cycle
+ceil((*k* + 3) / 4), at most cycle 5, and triangle *t* of a LIST by cycle
+ceil((3\ *t* + 3) / 4), at most cycle 3, so after a masked gap only the rule of
+one packet time after the previous triangle applies. A record that sends no
+triangle holds the rebuilder for its first cycle only, so it delays no later
+triangle beyond the 12 cycles.
+
+Seen at the ports, when no record whose beats arrived earlier waits for its
+step, a record takes its step at most 5 cycles after the R handshake of its last
+stream beat (input register, ring write, ring read, window load, step), one
+cycle later for each earlier record that ends in the same beat. Where those
+records send no triangle, this gives the port bound of the Gardiner-PA Ports
+and Registers document, section 9.1.
 
 2.4  Throughput
 ---------------
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -24,16 +24,17 @@
 The 1.0 GHz grade of release 1.2 (``doc/grade_1g.rst``) has release 1.1's
 function in the same outline, pins and pin order, so the GPU top takes either
 grade in the same slot. Where the grades differ, the tables give a column for
-each. The grade's figures are measured on its own routed database (layout run
-10, ``runs/013_release_1_2.rst``).
+each. The grade's figures are measured on its own routed database, laid out
+anew with the record-path mend of release 1.6 (layout run 19,
+``runs/020_record_path.rst``).
 
 The compact derivative of release 1.3 (the Gardiner-PA Compact Derivative
 document) has release 1.1's function, clocks, port budgets and reset bounds in
 a smaller die, with the pins on release 1.1's edges and in its order along each
 edge, so that the derivative's top routes its buses the same way to new pin
 positions. Section 1 gives its outline, pins and supply pins, and the tables
-give a column for it. Its figures are measured on its own routed database
-(layout run 12, ``runs/015_release_1_3.rst``).
+give a column for it. Its figures are measured on its own routed database,
+laid out anew with the mend (layout run 20, ``runs/020_record_path.rst``).
 
 
 =====================
@@ -108,12 +109,7 @@
 corner with extracted routes the measured insertion is 274 to 308 ps (mean
 287 ps) to the 10,226 flops and 22 SRAM clock pins of ``clk``, with 33 ps of
 skew (``make check-eco-clock``). Sign-off reads a mean arrival of 263 ps at SS,
-196 ps at TT and 159 ps at FF at the port registers. The 1.0 GHz grade's tree
-measures 259 to 293 ps (mean 274 ps) to its 10,234 flops and 22 SRAM clock
-pins with 33 ps of skew (``make grade-checks``), and the compact derivative's
-measures 257 to 292 ps (mean 271 ps) to its 10,234 flops and 22 SRAM clock
-pins with 35 ps of skew (``make compact-checks``), with a mean arrival of
-246 ps at SS, 182 ps at TT and 147 ps at FF at the port registers in sign-off. The GPU balances each copy
+196 ps at TT and 159 ps at FF at the port registers. The GPU balances each copy
 against the tile scheduler's and triangle setup's trees at these figures. The
 requester on the register port must run on the same ``clk_reg`` that
 the block receives, or on a phase of it if the GPU derives it by division. In
@@ -139,6 +135,26 @@
 Each target writes its figures to ``clock_check.log`` in ``build/flow/logs``,
 ``build/eco/flow/logs`` and ``build/eco-reset/flow/logs`` respectively.
 
+The 1.0 GHz grade and the compact derivative have trees of their own, each
+reaching 10,800 flops and 22 SRAM clock pins on ``clk``, and the GPU balances
+them at their own figures. The table gives both trees of each as the same
+check measures them, with the mean arrival of ``clk`` at the port registers
+and the clock skew at SS that sign-off reads.
+
+====================  =================================  =================================
+Figure                1.0 GHz grade                      Compact derivative
+====================  =================================  =================================
+Insertion, clk        262.3 to 296.8 ps (mean 280.4 ps)  274.7 to 320.8 ps (mean 287.1 ps)
+Skew, clk             34.5 ps                            46.1 ps
+Insertion, clk_reg    91.7 to 93.4 ps (mean 92.6 ps)     103.8 to 106.3 ps (mean 105.4 ps)
+Skew, clk_reg         1.7 ps                             2.6 ps
+Make target           ``make grade-checks``              ``make compact-checks``
+Mean arrival, clk     256.7 ps at SS, 190.3 ps at TT,    261.8 ps at SS, 193.4 ps at TT,
+                      153.3 ps at FF                     155.5 ps at FF
+Skew, sign-off        31.8 ps at SS                      43.6 ps at SS
+Sign-off run          57                                 60
+====================  =================================  =================================
+
 
 ============
 3  Resets
@@ -250,18 +266,19 @@
 The table gives the measured figures of release 1.1's power and drop checks at
 TT on the sustained workload, which the reset gates left as in release 1.0,
 those of the 1.0 GHz grade, whose SRAMs are taken at 1.77 mW each, and those of
-the compact derivative.
+the compact derivative, both with the record-path mend (sign-off runs 57 and
+60).
 
 =====================  ========================  ========================  ========================
 Figure                 850 MHz (estimate)        1.0 GHz (estimate)        Compact (estimate)
 =====================  ========================  ========================  ========================
-Block power            92.04 mW, of which        107.89 mW, of which       91.91 mW, of which
+Block power            92.04 mW, of which        108.20 mW, of which       92.01 mW, of which
                        81.5 mW in the 19 SRAMs   95.5 mW in the 19 SRAMs   81.5 mW in the 19 SRAMs
-Current per rail       131.5 mA on VDD and on    154.1 mA on VDD and on    131.3 mA on VDD and on
+Current per rail       131.5 mA on VDD and on    154.6 mA on VDD and on    131.4 mA on VDD and on
                        VSS at 0.70 V             VSS at 0.70 V             VSS at 0.70 V
-Static drop, VDD       1.950% (13.7 mV), at      2.284% (16.0 mV), at      2.32% (16.2 mV), at
+Static drop, VDD       1.950% (13.7 mV), at      2.286% (16.0 mV), at      2.32% (16.2 mV), at
                        bank 5's lower macro      bank 5's lower macro      bank 2's upper macro
-Static drop, VSS       1.580% (11.1 mV), at      1.844% (12.9 mV), at      2.19% (15.3 mV), at
+Static drop, VSS       1.580% (11.1 mV), at      1.847% (12.9 mV), at      2.19% (15.3 mV), at
                        bank 2's lower macro      bank 2's lower macro      bank 3's upper macro
 =====================  ========================  ========================  ========================
 
