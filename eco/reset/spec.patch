# ----------------------------------------------------------------------------
# spec.patch : handshake outputs low from the fall of each reset
# ----------------------------------------------------------------------------

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -517,34 +517,35 @@
 
 Each reset input is asynchronous and active low, and must be held for at least 8
 cycles of its clock with the clock running. Each passes through a two-stage
-synchronizer in its own clock and then resets its domain synchronously. The
-outputs that a reset clears are flops, so each is driven to 0 at the third
-rising edge of its clock that samples the reset low, as listed below. From then
-until the reset ends, the domain's ports accept nothing.
-
-==================================  =============  ============================
-Outputs                             Reset          Driven to 0 at
-==================================  =============  ============================
-``tile_cmd_ready``, ``tri_valid``,  ``rst_n``      third ``clk`` edge that
-``axi_arvalid``, ``axi_rready``                    samples ``rst_n`` low
-``reg_ack``                         ``rst_reg_n``  third ``clk_reg`` edge that
-                                                   samples ``rst_reg_n`` low
-==================================  =============  ============================
-
-Each output is 0 at the fourth such edge and stays 0 for the rest of the
-reset. Up to the third edge it follows the block as outside reset, so it can
-rise at the first two edges and be high, or complete a handshake, at any of the
-first three. A fall of
-the reset close to an edge may be sampled at that edge or at the next one.
-Counted from the fall itself, the outputs are therefore driven to 0 at the
-third or the fourth edge, at most about three ``clk`` periods (3.5 ns) after
-``rst_n`` falls. Because ``rst_n`` is also ARESETn, ``axi_arvalid`` can be high
-at those first edges while ARESETn is low, and the Gardiner-PA Integration
-Notes state what the fabric must do about it.
-
-After ``rst_n`` rises, ``tile_cmd_ready`` and ``axi_rready`` rise within 8
-``clk`` cycles. A transfer offered in the first cycle after a reset ends is
-taken once the port is ready.
+synchronizer in its own clock and then resets its domain synchronously. From
+the third rising edge of its clock that samples the reset low until the reset
+ends, the domain's ports accept nothing.
+
+The handshake outputs below are also gated by the reset input itself. Each is
+driven to 0 by the fall of its reset, without waiting for a clock edge, and is 0
+at every clock edge while the reset is low. A neighbour samples the output at
+its own clock edges, and the wires outside the block take the port's budget
+(section 4 of the Gardiner-PA Integration Notes). The bound is the longest delay
+from the fall at the reset pin to the fall at the output pin. It is the
+period of the neighbour's clock less that budget, so every neighbour sees the
+output low from its second clock edge after the fall of the reset.
+
+==================  =============  ==========  ==========
+Output              Reset          Budget      Bound
+==================  =============  ==========  ==========
+``tile_cmd_ready``  ``rst_n``      470 ps      706 ps
+``tri_valid``       ``rst_n``      412 ps      764 ps
+``axi_arvalid``     ``rst_n``      588 ps      588 ps
+``axi_rready``      ``rst_n``      588 ps      588 ps
+``reg_ack``         ``rst_reg_n``  4,500 ps    5,500 ps
+==================  =============  ==========  ==========
+
+The rise of a reset raises none of these outputs. The synchronizer holds the
+flops behind them in reset for two or three more edges after the reset input
+rises, so each output stays 0 until the domain's own reset has ended. After
+``rst_n`` rises, ``tile_cmd_ready`` and ``axi_rready`` rise within 8 ``clk``
+cycles. A transfer offered in the first cycle after a reset ends is taken once
+the port is ready.
 
 A reset of one domain alone has the following effects.
 
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -21,6 +21,20 @@
 the SRAMs' typical-only models and are estimates. The final margins are listed
 in the Gardiner-PA Final Margins note (``doc/margins.rst``).
 
+The 1.0 GHz grade of release 1.2 (``doc/grade_1g.rst``) has release 1.1's
+function in the same outline, pins and pin order, so the GPU top takes either
+grade in the same slot. Where the grades differ, the tables give a column for
+each. The grade's figures are measured on its own routed database (layout run
+10, ``runs/013_release_1_2.rst``).
+
+The compact derivative of release 1.3 (the Gardiner-PA Compact Derivative
+document) has release 1.1's function, clocks, port budgets and reset bounds in
+a smaller die, with the pins on release 1.1's edges and in its order along each
+edge, so that the derivative's top routes its buses the same way to new pin
+positions. Section 1 gives its outline, pins and supply pins, and the tables
+give a column for it. Its figures are measured on its own routed database
+(layout run 12, ``runs/015_release_1_3.rst``).
+
 
 =====================
 1  Outline and pins
@@ -46,6 +60,29 @@
                              ``scan_*``
 =====  ======  ============  ==================================================
 
+The compact derivative's die is 187.164 x 125.550 um (23,498.4 um2), with a
+core of 182.844 x 121.230 um 2.16 um inside it. Each edge holds the same pins
+on the same layers as above, in the same order, over the stretches below,
+measured from the die's south-west corner.
+
+=====  ===================  =============================================
+Edge   Stretch (um)         Ports
+=====  ===================  =============================================
+west   y 38.03 to 87.50     ``tile_cmd_*``
+east   y 2.12 to 123.41     ``tri_*``
+north  x 18.64 to 141.80    ``axi_r*``, the read channel (135 pins)
+       x 144.59 to 184.86   ``axi_ar*``, the address channel (69 pins)
+south  x 2.41 to 65.10      ``reg_*``
+       x 66.68 to 90.40     ``clk_reg``, ``rst_reg_n``, ``scan_en``,
+                            ``scan_in*``
+       x 93.56              ``clk``
+       x 97.02 to 120.20    ``rst_n``, ``scan_out*``
+=====  ===================  =============================================
+
+Its supply pins are nine M9 straps for each rail, 1.6 um wide, from y 2.15 to
+123.40 um, at a 21.6 um pitch: VDD centred at x 7.36 um and every 21.6 um up to
+180.16 um, VSS at x 4.16 um and up to 176.96 um.
+
 The edges hold for the block placed in R0. The block routes signals on M1 to M7,
 and M8 and M9 inside the outline carry its power mesh, so the top routes no
 signal over the block.
@@ -57,20 +94,26 @@
 
 The block takes two clocks, listed below.
 
-=========  ============================  ====================================
-Clock      Frequency                     Notes
-=========  ============================  ====================================
-clk        850 MHz (1.176 ns)            core, all ports except the register
-                                         port
-clk_reg    100 MHz (10 ns)               register port, asynchronous to clk
-=========  ============================  ====================================
+=========  ====================  ====================  ====================  ==========================
+Clock      850 MHz grade         1.0 GHz grade         Compact derivative    Notes
+=========  ====================  ====================  ====================  ==========================
+clk        850 MHz (1.176 ns)    1.0 GHz (1.000 ns)    850 MHz (1.176 ns)    core, all ports except the
+                                                                             register port
+clk_reg    100 MHz (10 ns)       100 MHz (10 ns)       100 MHz (10 ns)       register port,
+                                                                             asynchronous to clk
+=========  ====================  ====================  ====================  ==========================
 
 The block's clock tree has an insertion delay of at most 350 ps from the ``clk``
 pin to every flop and macro clock pin, with at most 80 ps skew. At the slow
 corner with extracted routes the measured insertion is 274 to 308 ps (mean
 287 ps) to the 10,226 flops and 22 SRAM clock pins of ``clk``, with 33 ps of
 skew (``make check-eco-clock``). Sign-off reads a mean arrival of 263 ps at SS,
-196 ps at TT and 159 ps at FF at the port registers. The GPU balances each copy
+196 ps at TT and 159 ps at FF at the port registers. The 1.0 GHz grade's tree
+measures 259 to 293 ps (mean 274 ps) to its 10,234 flops and 22 SRAM clock
+pins with 33 ps of skew (``make grade-checks``), and the compact derivative's
+measures 257 to 292 ps (mean 271 ps) to its 10,234 flops and 22 SRAM clock
+pins with 35 ps of skew (``make compact-checks``), with a mean arrival of
+246 ps at SS, 182 ps at TT and 147 ps at FF at the port registers in sign-off. The GPU balances each copy
 against the tile scheduler's and triangle setup's trees at these figures. The
 requester on the register port must run on the same ``clk_reg`` that
 the block receives, or on a phase of it if the GPU derives it by division. In
@@ -98,43 +141,32 @@
 ``reg_req`` low during that reset. A core reset alone leaves the register port
 working, and an access that arrives during it is performed once after it ends.
 
-The block's reset synchronizer delays ``rst_n`` at its outputs.
-``tile_cmd_ready``, ``tri_valid``, ``axi_arvalid`` and ``axi_rready`` are
-driven low at the third ``clk`` edge that samples ``rst_n`` low, which is the
-third or fourth edge after the fall (Ports and Registers document, section 8).
-Up to that edge they act as outside reset. AXI expects a master in reset to
-hold ARVALID low, and in these edges the block can break that rule. The table
-gives what each neighbour can see in them and what it must do.
-
-===============  ==============================  ==================================
-Neighbour        Seen in these edges             Required
-===============  ==============================  ==================================
-AXI fabric       ``axi_arvalid`` high with a     accept no address while ARESETn is
-                 request, held or newly raised,  low, and hold ``axi_rvalid`` low
-                 and ``axi_rready`` high         from its fall as AXI requires
-tile scheduler   ``tile_cmd_ready`` high         count no command taken while
-                                                 ``rst_n`` is low as accepted,
-                                                 because the block drops it
-triangle setup   ``tri_valid`` high with a       take no packet while ``rst_n`` is
-                 packet, held or new             low, or discard it with the
-                                                 partial tile
-===============  ==============================  ==================================
-
-The safe connection gates each neighbour's own ``axi_arready``,
-``axi_rvalid``, ``tile_cmd_valid`` and ``tri_ready`` with ``rst_n`` directly,
-without a synchronizer, so that no handshake completes once ``rst_n`` is low.
-The testbench's neighbours are built this way. A fabric port that cannot ignore
-ARVALID during its reset can instead receive ``axi_arvalid`` ANDed with
-``rst_n`` at the top, and the gate's delay then counts against the AXI budget
-of section 4.
+The block gates its four core handshake outputs, ``tile_cmd_ready``,
+``tri_valid``, ``axi_arvalid`` and ``axi_rready``, with ``rst_n`` itself, and
+``reg_ack`` with ``rst_reg_n``. Each falls with its reset, within the bound of
+the Gardiner-PA Ports and Registers document, section 8, and stays low until the
+block's own reset has ended. A neighbour can still see an output high at its
+first clock edge after the fall, as with any reset that is asserted
+asynchronously, and sees it low from its second edge on. The fabric therefore
+sees ARVALID low from its second edge after ARESETn falls, as AXI requires of a
+master in reset. The
+neighbours need not gate their own ``axi_arready``, ``axi_rvalid``,
+``tile_cmd_valid`` and ``tri_ready`` with ``rst_n``, and the top needs no gate on
+``axi_arvalid``.
+
+The 1.0 GHz grade has the same gates. Its constraints bound the path from
+``rst_n`` to the four pins by one period less each port budget (600, 650, 500
+and 500 ps), so its neighbours too see the outputs low from their second edge.
+Its Liberty views hold these paths as combinational arcs from the resets, and
+the bounds are in its SDC. The compact derivative has the same gates with
+release 1.1's bounds (706, 764, 588 and 588 ps), in its own SDC.
 
 A pulse of ``rst_n`` shorter than one ``clk`` period can fall between two edges
 and never reach the block's core, while it still resets the fabric's port. The
 core then waits for reads that the fabric has dropped. The 8-cycle minimum
-avoids this, and it leaves all four outputs low for at least four edges before
-``rst_n`` rises. After ``rst_n`` rises the
-synchronizer holds the core in reset for two or three more edges, so
-``axi_arvalid`` cannot rise at the first edge after ARESETn rises.
+avoids this. After ``rst_n`` rises the synchronizer holds the core in reset for
+two or three more edges, so ``axi_arvalid`` cannot rise at the first edge after
+ARESETn rises.
 
 
 ==================
@@ -145,15 +177,15 @@
 arrival at the block's port registers. The block meets them with its side of each
 path.
 
-==================  ==============================  ===========  ========
-Interface           Ports                           Budget       Clock
-==================  ==============================  ===========  ========
-tile command        ``tile_cmd_*``, in and out      470 ps       clk
-triangle output     ``tri_*``                       412 ps       clk
-AXI read            ``axi_*``                       588 ps       clk
-register port       ``reg_*``                       4.5 ns       clk_reg
-test                ``scan_*``, in scan shift       5 ns         both
-==================  ==============================  ===========  ========
+==================  ==============================  =========  =========  =========  ========
+Interface           Ports                           850 MHz    1.0 GHz    Compact    Clock
+==================  ==============================  =========  =========  =========  ========
+tile command        ``tile_cmd_*``, in and out      470 ps     400 ps     470 ps     clk
+triangle output     ``tri_*``                       412 ps     350 ps     412 ps     clk
+AXI read            ``axi_*``                       588 ps     500 ps     588 ps     clk
+register port       ``reg_*``                       4.5 ns     4.5 ns     4.5 ns     clk_reg
+test                ``scan_*``, in scan shift       5 ns       5 ns       5 ns       both
+==================  ==============================  =========  =========  =========  ========
 
 Every input enters a flop through at most a buffer, and every output leaves a
 flop. Only ``tri_ready`` and ``axi_arready`` drive logic inside the block in the
@@ -195,20 +227,27 @@
 its M9 pins to the cells and macros, with each SRAM taken at 1.5 mW. The drop of
 the top's grid up to those pins adds to the block's, so the top must keep its own
 drop within the part of the chip's supply budget left beyond the block's share.
-The table gives the measured figures of sign-off's power and drop checks at TT
-on the sustained workload.
-
-=====================  ==================================================
-Figure                 Measured (estimate)
-=====================  ==================================================
-Block power            92.04 mW, of which 81.5 mW in the 19 SRAMs
-Current per rail       131.5 mA on VDD and on VSS at 0.70 V
-Static drop, VDD       1.950% (13.7 mV), at bank 5's lower macro
-Static drop, VSS       1.580% (11.1 mV), at bank 2's lower macro
-=====================  ==================================================
-
-The block therefore uses about two thirds of its 3% share on VDD and about half
-on VSS.
+The table gives the measured figures of release 1.1's power and drop checks at
+TT on the sustained workload, which the reset gates left as in release 1.0,
+those of the 1.0 GHz grade, whose SRAMs are taken at 1.77 mW each, and those of
+the compact derivative.
+
+=====================  ========================  ========================  ========================
+Figure                 850 MHz (estimate)        1.0 GHz (estimate)        Compact (estimate)
+=====================  ========================  ========================  ========================
+Block power            92.04 mW, of which        107.89 mW, of which       91.91 mW, of which
+                       81.5 mW in the 19 SRAMs   95.5 mW in the 19 SRAMs   81.5 mW in the 19 SRAMs
+Current per rail       131.5 mA on VDD and on    154.1 mA on VDD and on    131.3 mA on VDD and on
+                       VSS at 0.70 V             VSS at 0.70 V             VSS at 0.70 V
+Static drop, VDD       1.950% (13.7 mV), at      2.284% (16.0 mV), at      2.32% (16.2 mV), at
+                       bank 5's lower macro      bank 5's lower macro      bank 2's upper macro
+Static drop, VSS       1.580% (11.1 mV), at      1.844% (12.9 mV), at      2.19% (15.3 mV), at
+                       bank 2's lower macro      bank 2's lower macro      bank 3's upper macro
+=====================  ========================  ========================  ========================
+
+The 850 MHz grade therefore uses about two thirds of its 3% share on VDD and
+about half on VSS, the 1.0 GHz grade about three quarters and three fifths,
+and the compact derivative about three quarters on both.
 
 
 ============
@@ -225,9 +264,11 @@
 9  Views handed over
 =====================
 
-The block is handed over from the routed database with the engineering change
-applied. ``make views`` writes every view into ``build/handoff``. The views are
-the following.
+The block is handed over from the routed database of release 1.1, with both
+engineering changes applied. ``make views`` writes every view into
+``build/handoff``, ``make grade-views`` writes those of the 1.0 GHz grade
+into ``build/grade/handoff``, and ``make compact-views`` those of the compact
+derivative into ``build/compact/handoff``. The views are the following.
 
 ==========  ====================================================================
 View        Contents
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -717,6 +717,10 @@
                         in each of the rebuilder's four lanes, in its first and
                         later chunks, after a tile start, a BLOCK record and a
                         previous record
++test=reset_outputs     each reset falling at three phases of its clock while an
+                        output it gates is held high, the outputs low by the
+                        bound, at every edge of the reset and through its rise,
+                        and an access in the first cycle after it
 ======================  =========================================================
 
 The runs together stay under 40 s in the simulator. The rate goals (at least 0.99
@@ -776,3 +780,67 @@
 tree stay as they are. The ECO has its own sign-off configuration with the same
 limits and a ``[frozen]`` table. Its netlist must be equivalent to the patched
 RTL, and the workload rates must hold before and after the change.
+
+
+=============================
+12  Reset gates, release 1.1
+=============================
+
+Release 1.1 takes a second change as an ECO on the routed database of release
+1.0. In release 1.0, ``tile_cmd_ready``, ``tri_valid``, ``axi_arvalid`` and
+``axi_rready`` fell only at the third ``clk`` edge that sampled ``rst_n`` low,
+and ``reg_ack`` likewise in clk_reg, so the AXI master could hold ARVALID high
+for up to four edges of ARESETn. Each of the five outputs now passes through an
+AND gate with its raw reset input, in a wrapper (``reset_gate``) as the
+synchronizers are. The flops behind the gates are unchanged, and the core's own
+logic still reads the ungated values.
+
+12.1  Bound
+-----------
+
+The neighbours sample the outputs at their clock edges, and the port budgets of
+section 9.1 are their share of the period. An output that reaches its pin within
+the period less its budget after the fall of the reset is seen low by every
+neighbour from its second edge after the fall. The bounds below follow.
+
+==================  =============  ==========  ==========  =================================
+Output              Reset          Period      Budget      Bound
+==================  =============  ==========  ==========  =================================
+``tile_cmd_ready``  ``rst_n``      1,176 ps    470 ps      706 ps
+``tri_valid``       ``rst_n``      1,176 ps    412 ps      764 ps
+``axi_arvalid``     ``rst_n``      1,176 ps    588 ps      588 ps
+``axi_rready``      ``rst_n``      1,176 ps    588 ps      588 ps
+``reg_ack``         ``rst_reg_n``  10,000 ps   4,500 ps    5,500 ps
+==================  =============  ==========  ==========  =================================
+
+In func mode the constraints bound ``rst_n`` to the four clk outputs at one clk
+period, counted to the ports, so that each port's output delay takes off its
+budget. One clk period is the longest bound that the specification allows, so a
+bound at the pin cannot express ``reg_ack``'s 5,500 ps against its 4,500 ps
+budget, nor any output in shift mode, whose budgets are 5 ns. Those bounds are
+1,176 ps up to the gates' reset inputs, and the gate and the output buffer
+after each lie on the output's own clocked path, which is timed to its budget.
+The bounds hold for both edges of the reset. The rise cannot raise an output,
+because the synchronizer holds the flops behind the gates in reset for two or
+three more edges, and the testbench asserts it.
+
+12.2  Layout
+------------
+
+The gates are placed into the release 1.0 layout. Spare gates stand beside the
+rebuilder and the lookup (section 11), so a gate on a spare lengthens the
+output's path by the way there and back. ``tile_cmd_ready`` and ``reg_ack``
+keep their budgets through an AND2 and an AO22 spare. ``tri_valid``,
+``axi_arvalid`` and ``axi_rready`` leave at the north and east edges, 170 to
+225 um from the nearest spare, and miss their budgets through one, so each of
+their gates is a new AND2 in the filler sites beside its output buffer. Their
+reset net runs from the south edge to the north-east corner, too long for the
+input buffer of ``rst_n``, so a new buffer in the filler sites beside that
+input buffer drives it. No placed cell moves, and the outline, pins, macros and
+clock tree are those of release 1.0. The new cells change the base layers, so
+the change is not metal-only.
+
+The ECO has its own sign-off configuration,
+``signoff/gardiner_pa_reset_eco.toml``, with the same limits, a ``[frozen]``
+table against the release 1.0 database and the directed run
+``+test=reset_outputs``, which fails on release 1.0 and passes after the change.
