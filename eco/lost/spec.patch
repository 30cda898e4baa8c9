# ----------------------------------------------------------------------------
# spec.patch : interface of release 1.5, LOST bit and revision 2
# ----------------------------------------------------------------------------

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -414,8 +414,9 @@
 6  Errors
 ===========
 
-ERROR_STATUS keeps the first error until software clears it. The error kinds and
-the address recorded with each are listed below.
+ERROR_STATUS keeps the first error until software clears it, and its LOST bit
+shows that a later error was not kept. The error kinds and the address recorded
+with each are listed below.
 
 ====  ================  ==========================================================
 Kind  Event             ERROR_ADDR
@@ -437,6 +438,32 @@
 another record depends on read timing. A test that checks ERROR_STATUS must
 therefore have an unambiguous first error, for example a single error source.
 
+An error that ERROR_STATUS does not keep sets LOST. This is every error reported
+in a clk cycle in which VALID is 1, and the fill error of a cycle in which a
+stream error is also reported. LOST stays 1 until software writes 1 to bit 0 of
+ERROR_STATUS, which clears it together with VALID, KIND and the error address.
+LOST does not count the lost errors, and it is set whatever their kind.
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
@@ -452,7 +479,7 @@
 ====  ===============  ====  ===========  ==========================================
 Addr  Name             Type  Reset        Fields
 ====  ===============  ====  ===========  ==========================================
-0x00  ID               RO    0x4750_0103  [31:16] 0x4750, [15:8] revision 1,
+0x00  ID               RO    0x4750_0203  [31:16] 0x4750, [15:8] revision 2,
                                           [7:0] LANES (3)
 0x04  CTRL             RW    0            [0] INVALIDATE: write 1 starts an
                                           invalidation, reads 1 until it is done.
@@ -470,9 +497,10 @@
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
