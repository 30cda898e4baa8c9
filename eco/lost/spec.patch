# ----------------------------------------------------------------------------
# spec.patch : interface of release 1.5, LOST bit and revision
# ----------------------------------------------------------------------------

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -419,8 +419,9 @@
 6  Errors
 ===========
 
-ERROR_STATUS keeps the first error until software clears it. The error kinds and
-the address recorded with each are listed below.
+ERROR_STATUS keeps the first error until software clears it, and its LOST bit
+shows that a later error was not kept. The error kinds and the address recorded
+with each are listed below.
 
 ====  ================  ==========================================================
 Kind  Event             ERROR_ADDR
@@ -443,6 +444,34 @@
 another record depends on read timing. A test that checks ERROR_STATUS must
 therefore have an unambiguous first error, for example a single error source.
 
+An error that ERROR_STATUS does not keep sets LOST. This is every error reported
+in a clk cycle in which VALID is 1, and the fill error of a cycle in which a
+stream error is also reported. LOST stays 1 until software writes 1 to bit 0 of
+ERROR_STATUS, which clears it together with VALID, KIND and the error address.
+LOST does not count the lost errors, and it is set whatever their kind. A fill
+reports one error however many of its beats carry an error response, and a
+stream error ends its tile, so each reports once.
+
+A write of 1 to bit 0 and error reports can meet in one clk cycle. The write
+clears first, and the reports of that cycle are then taken as if VALID were 0,
+as VALID and KIND take them. The table gives ERROR_STATUS after each clk cycle
+from its state before the cycle and the reports in it.
+
+=========  ===========  ===================  =====================  ==========
+VALID      Clear write  Reports              VALID, KIND, address   LOST
+=========  ===========  ===================  =====================  ==========
+0 or 1     no           none                 unchanged              unchanged
+0          no           stream or fill       that error             unchanged
+0          no           stream and fill      the stream error       1
+1          no           any                  unchanged              1
+0 or 1     yes          none                 cleared (VALID 0)      0
+0 or 1     yes          stream or fill       that error             0
+0 or 1     yes          stream and fill      the stream error       1
+=========  ===========  ===================  =====================  ==========
+
+Release 1.4 and earlier have no LOST bit. Bit 4 of ERROR_STATUS reads 0 there,
+and the ID register reads revision 1.
+
 
 =============
 7  Registers
@@ -458,7 +487,7 @@
 ====  ===============  ====  ===========  ==========================================
 Addr  Name             Type  Reset        Fields
 ====  ===============  ====  ===========  ==========================================
-0x00  ID               RO    0x4750_0103  [31:16] 0x4750, [15:8] revision 1,
+0x00  ID               RO    0x4750_0203  [31:16] 0x4750, [15:8] revision 2,
                                           [7:0] LANES (3)
 0x04  CTRL             RW    0            [0] INVALIDATE: write 1 starts an
                                           invalidation, reads 1 until it is done.
@@ -476,9 +505,10 @@
                                           the shadow and this write at once
 0x14  AXI_ATTR         RW    0            [3:0] ARCACHE, [6:4] ARPROT,
                                           [11:8] ARQOS
-0x18  ERROR_STATUS     RW1C  0            [0] VALID, [3:1] KIND (section 6).
-                                          Writing 1 to bit 0 clears VALID, KIND,
-                                          ERROR_ADDR_LO and ERROR_ADDR_HI
+0x18  ERROR_STATUS     RW1C  0            [0] VALID, [3:1] KIND, [4] LOST
+                                          (section 6). Writing 1 to bit 0 clears
+                                          VALID, KIND, LOST, ERROR_ADDR_LO and
+                                          ERROR_ADDR_HI
 0x1C  ERROR_ADDR_LO    RO    0            error byte address bits [31:0]
 0x20  ERROR_ADDR_HI    RO    0            [7:0] error byte address bits [39:32]
 0x24  TILE_COUNT       RO    0            end-of-tile packet handshakes, wraps
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -406,3 +406,64 @@
 and so follows the workload: a workload that keeps every gate open draws about
 release 1.1's figure. The grid and its straps are release 1.1's,
 so the drop falls with the current.
+
+
+==============================
+11  Release 1.5
+==============================
+
+11.1  Outline, pins and supply
+------------------------------
+
+Release 1.5 is release 1.4 with the LOST bit of ERROR_STATUS and ID revision 2
+(Gardiner-PA Ports and Registers, sections 6 and 7.1), made as a metal-only
+change of release 1.4's layout. Every cell, filler included, keeps its master,
+place and orientation, and only signal wires and vias on M1 to M7 changed.
+Sign-off's frozen check compares ports, pins, pin order, outline, base layers,
+clock tree and the layers V7 to M9 with release 1.4's routed DEF and finds no
+change, so the die, the 784 signal pins, the M9 supply straps and the port
+budgets are release 1.4's (section 10). The netlist and the parasitics differ
+on 36 nets, and the top must take release 1.5's own views.
+
+11.2  Logic, spares and test
+----------------------------
+
+The LOST register and its next-state logic use a scan flop and seven gates of
+the spare group at the west edge, and the read data of ERROR_STATUS bit 4 and
+ID bits 8 and 9 five gates of the group at the south edge. The table gives
+the spares left in each group, which stay tied and free for a later change.
+
+=======================  =============================================================
+Group                    Spares left
+=======================  =============================================================
+west                     1 NAND2, 2 NOR2, 1 INV, 1 OAI21, 2 XOR2, 1 AND2, 1 SDFH
+south                    3 NAND2, 2 NOR2, 2 INV, 1 AO22, 2 XOR2, 2 SDFH
+each of the other four   3 NAND2, 3 NOR2, 3 INV, 2 AO22, 1 OAI21, 2 XOR2, 1 AND2, 2 SDFH
+=======================  =============================================================
+
+The LOST register is the west group's spare flop ``spare_west_16``, a sink of
+the ``clk`` tree as before. It is stitched into scan chain 0 with its output
+on the scan input of ``u_fetch.read_addr_q[2]``, so chain 0 holds 1,539 flops
+and the other chains keep release 1.4's lengths and order. Patterns must be
+generated on release 1.5's netlist.
+
+The clocks are release 1.4's. At SS with extracted routes, the clock check of
+layout run 22 (``make lp-eco-checks``) measures 264.0 to 307.3 ps (mean
+276.1 ps) on the ``clk`` tree with 43.4 ps of skew, and 93.0 to 94.5 ps (mean
+93.7 ps) on the ``clk_reg`` tree with 1.5 ps of skew. Sign-off run 58 reads a
+mean arrival of 252.7 ps at SS, 187.2 ps at TT and 150.9 ps at FF at the port
+registers, and 27.8 ps of clock skew at SS.
+
+11.3  Timing and power
+----------------------
+
+The ECO's timing check (``make lp-eco-timing``) finds that every new path
+keeps at least 503.5 ps of setup at SS, the worst into
+``u_reg_file.rdata_hold_q[4]``, and 82.9 ps of hold at FF in ``func``, and
+that the stitched scan input ``u_fetch.read_addr_q[2]/SI`` keeps 28.9 ps of
+hold at FF in ``shift``. Sign-off runs 58 and 59 read the same worst setup
+and hold for release 1.5 as for release 1.4 (+55.1 ps at SS and +15.6 ps at
+FF, the hold an estimate). They also read the same block power on the
+workload and static drop (54.46 mW, 1.122% on VDD and 1.333% on VSS,
+estimates), since the workload reports no error and the new logic stays
+quiet.
