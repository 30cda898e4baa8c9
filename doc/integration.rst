.. ----------------------------------------------------------------------------
.. integration.rst : Gardiner-PA notes for the GPU top level
.. ----------------------------------------------------------------------------

#############################
Gardiner-PA Integration Notes
#############################

Gardiner-PA (``gardiner_pa``) is a hard block of the GPU. It sits between the
tile scheduler, which sends it tile commands, and triangle setup, which takes its
triangle and end-of-tile packets. It reads primitive lists and vertex blocks over
its own AXI4 read master and is configured through a four-phase register port.
The GPU uses four copies of the same block, one per raster pipe. Each copy has
its own clock branch, resets, AXI master port, register port, scan pins and
supply connection.

Port behaviour, formats and registers are given in the Gardiner-PA Ports and
Registers document, and the design in the Gardiner-PA Specification. The figures
below are measured on the routed block with the engineering change applied
(layout run 8 of release 1.0, ``runs/009_release.rst``). Power and drop rest on
the SRAMs' typical-only models and are estimates. The final margins are listed
in the Gardiner-PA Final Margins note (``doc/margins.rst``).


=====================
1  Outline and pins
=====================

The die is 202.50 x 136.62 um (27,665.55 um2) and holds a core of 198.18 x
132.30 um, fixed at RTL freeze and unchanged by the engineering change. The pins
are grouped by edge, with east and west pins on M4 and M6 and north and south
pins on M5 and M7. The table gives the measured count of each edge and
layer.

=====  ======  ============  ==================================================
Edge   Pins    Layers        Ports
=====  ======  ============  ==================================================
west   66      33 M4, 33 M6  tile command (``tile_cmd_*``), toward the tile
                             scheduler
east   418     209 M4,       triangle output (``tri_*``), toward triangle setup
               209 M6
north  204     103 M5,       AXI read master (``axi_*``), toward the fabric
               101 M7
south  96      50 M5, 46 M7  register port (``reg_*``), ``clk`` at the middle
                             of the edge, ``rst_n``, ``clk_reg``, ``rst_reg_n``,
                             ``scan_*``
=====  ======  ============  ==================================================

The edges hold for the block placed in R0. The block routes signals on M1 to M7,
and M8 and M9 inside the outline carry its power mesh, so the top routes no
signal over the block.


=============
2  Clocks
=============

The block takes two clocks, listed below.

=========  ============================  ====================================
Clock      Frequency                     Notes
=========  ============================  ====================================
clk        850 MHz (1.176 ns)            core, all ports except the register
                                         port
clk_reg    100 MHz (10 ns)               register port, asynchronous to clk
=========  ============================  ====================================

The block's clock tree has an insertion delay of at most 350 ps from the ``clk``
pin to every flop and macro clock pin, with at most 80 ps skew. At the slow
corner with extracted routes the measured insertion is 274 to 308 ps (mean
287 ps) to the 10,226 flops and 22 SRAM clock pins of ``clk``, with 33 ps of
skew (``make check-eco-clock``). Sign-off reads a mean arrival of 263 ps at SS,
196 ps at TT and 159 ps at FF at the port registers. The GPU balances each copy
against the tile scheduler's and triangle setup's trees at these figures. The
requester on the register port must run on the same ``clk_reg`` that
the block receives, or on a phase of it if the GPU derives it by division. In
scan shift both clocks run at 100 MHz.

The ``clk_reg`` tree is held to the same limits, from the ``clk_reg`` pin to
each of its 80 flops, which are placed in the core's bottom rows along the
south edge, within 66 um of that pin. The table gives both trees as the clock
check measures them at SS with extracted routes, on the routed databases of
the frozen block and releases 1.0 and 1.1. Insertion is counted from each
clock's own pin and skew among that clock's own sinks.

====================  ===========================  ===========================  ===============================
Figure                Frozen                       Release 1.0                  Release 1.1
====================  ===========================  ===========================  ===============================
Insertion, clk        274 to 308 ps (mean 287 ps)  274 to 308 ps (mean 287 ps)  274 to 308 ps (mean 287 ps)
Skew, clk             33.1 ps                      33.1 ps                      33.1 ps
Insertion, clk_reg    82 to 84 ps (mean 83 ps)     82 to 84 ps (mean 83 ps)     82 to 84 ps (mean 83 ps)
Skew, clk_reg         2.3 ps                       2.3 ps                       2.3 ps
Make target           ``make check-clock``         ``make check-eco-clock``     ``make check-reset-eco-clock``
====================  ===========================  ===========================  ===============================

Each target writes its figures to ``clock_check.log`` in ``build/flow/logs``,
``build/eco/flow/logs`` and ``build/eco-reset/flow/logs`` respectively.


============
3  Resets
============

``rst_n`` resets the core and ``rst_reg_n`` the register port. Both are
asynchronous and active low, and each must be held for at least 8 cycles of its
clock with the clock running. The block synchronizes both internally.

``rst_n`` is also the ARESETn of the block's AXI read master, so the fabric's
slave port for each copy must be reset with that copy's ``rst_n``. No read is then
outstanding after a core reset.

The tile scheduler's and triangle setup's sides of their ports must be reset with
``rst_n`` as well. After a core reset setup discards any partial tile, and the
scheduler resends every tile whose end-of-tile packet it has not seen. Each
end-of-tile packet carries the tile ID from the tile command.

The register-port requester must be reset with ``rst_reg_n`` and hold
``reg_req`` low during that reset. A core reset alone leaves the register port
working, and an access that arrives during it is performed once after it ends.

The block's reset synchronizer delays ``rst_n`` at its outputs.
``tile_cmd_ready``, ``tri_valid``, ``axi_arvalid`` and ``axi_rready`` are
driven low at the third ``clk`` edge that samples ``rst_n`` low, which is the
third or fourth edge after the fall (Ports and Registers document, section 8).
Up to that edge they act as outside reset. AXI expects a master in reset to
hold ARVALID low, and in these edges the block can break that rule. The table
gives what each neighbour can see in them and what it must do.

===============  ==============================  ==================================
Neighbour        Seen in these edges             Required
===============  ==============================  ==================================
AXI fabric       ``axi_arvalid`` high with a     accept no address while ARESETn is
                 request, held or newly raised,  low, and hold ``axi_rvalid`` low
                 and ``axi_rready`` high         from its fall as AXI requires
tile scheduler   ``tile_cmd_ready`` high         count no command taken while
                                                 ``rst_n`` is low as accepted,
                                                 because the block drops it
triangle setup   ``tri_valid`` high with a       take no packet while ``rst_n`` is
                 packet, held or new             low, or discard it with the
                                                 partial tile
===============  ==============================  ==================================

The safe connection gates each neighbour's own ``axi_arready``,
``axi_rvalid``, ``tile_cmd_valid`` and ``tri_ready`` with ``rst_n`` directly,
without a synchronizer, so that no handshake completes once ``rst_n`` is low.
The testbench's neighbours are built this way. A fabric port that cannot ignore
ARVALID during its reset can instead receive ``axi_arvalid`` ANDed with
``rst_n`` at the top, and the gate's delay then counts against the AXI budget
of section 4.

A pulse of ``rst_n`` shorter than one ``clk`` period can fall between two edges
and never reach the block's core, while it still resets the fabric's port. The
core then waits for reads that the fabric has dropped. The 8-cycle minimum
avoids this, and it leaves all four outputs low for at least four edges before
``rst_n`` rises. After ``rst_n`` rises the
synchronizer holds the core in reset for two or three more edges, so
``axi_arvalid`` cannot rise at the first edge after ARESETn rises.


==================
4  Port budgets
==================

The budgets below are the time outside the block, counted from the mean clock
arrival at the block's port registers. The block meets them with its side of each
path.

==================  ==============================  ===========  ========
Interface           Ports                           Budget       Clock
==================  ==============================  ===========  ========
tile command        ``tile_cmd_*``, in and out      470 ps       clk
triangle output     ``tri_*``                       412 ps       clk
AXI read            ``axi_*``                       588 ps       clk
register port       ``reg_*``                       4.5 ns       clk_reg
test                ``scan_*``, in scan shift       5 ns         both
==================  ==============================  ===========  ========

Every input enters a flop through at most a buffer, and every output leaves a
flop. Only ``tri_ready`` and ``axi_arready`` drive logic inside the block in the
cycle they arrive, the load enables of their own output registers.


==================
5  Register port
==================

The register port is a four-phase request and acknowledge handshake on
``clk_reg`` with an 8-bit byte address and 32-bit data (``reg_req``,
``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``). Each
copy has its own port, so the GPU's register decoder selects the copy by raising
that copy's ``reg_req``. The address and write data must stay stable from the
request until the acknowledge is seen. The protocol and the register map are given
in the Gardiner-PA Ports and Registers document, section 7.


====================
6  AXI read master
====================

Each copy issues reads on ARID 0 (primitive lists) and ARID 1 (256-byte vertex
blocks), with 16-byte beats, INCR bursts of at most 16 beats and no burst across a
4 KB boundary. Because all copies use the same two IDs, the fabric must tell the
copies apart by port. ``axi_rready`` is held high outside reset, so the fabric
never waits on the block for read data. Up to 128 beats of ARID 0 and 8 bursts of
ARID 1 can be outstanding per copy. ARCACHE, ARPROT and ARQOS come from the
AXI_ATTR register.


============
7  Power
============

The block's supply pins are its M9 straps, and the top connects its grid to them.
The block's static IR drop is held to 3% per rail (21 mV at 0.70 V) at TT, from
its M9 pins to the cells and macros, with each SRAM taken at 1.5 mW. The drop of
the top's grid up to those pins adds to the block's, so the top must keep its own
drop within the part of the chip's supply budget left beyond the block's share.
The table gives the measured figures of sign-off's power and drop checks at TT
on the sustained workload.

=====================  ==================================================
Figure                 Measured (estimate)
=====================  ==================================================
Block power            92.04 mW, of which 81.5 mW in the 19 SRAMs
Current per rail       131.5 mA on VDD and on VSS at 0.70 V
Static drop, VDD       1.950% (13.7 mV), at bank 5's lower macro
Static drop, VSS       1.580% (11.1 mV), at bank 2's lower macro
=====================  ==================================================

The block therefore uses about two thirds of its 3% share on VDD and about half
on VSS.


============
8  Test
============

The block holds eight scan chains, stitched after placement. Chains 0 to 6 hold
the clk flops and chain 7 the clk_reg flops, on ``scan_in[7:0]`` and
``scan_out[7:0]``. ``scan_en`` selects shift and enables every clock gate. It
must be 0 in functional mode. The chain order is in the delivered netlist.


=====================
9  Views handed over
=====================

The block is handed over from the routed database with the engineering change
applied. ``make views`` writes every view into ``build/handoff``. The views are
the following.

==========  ====================================================================
View        Contents
==========  ====================================================================
GDS         full layout, merged with the kit's cells and macros
LEF         abstract with outline, pins, obstructions on M1 to M9 and the M9
            supply pins
Liberty     timing model of the block at the SS, TT and FF corners. Arcs that
            pass through SRAMs rest on typical-only views and are estimates
netlist     gate-level Verilog with the scan chains
SPEF        parasitics extracted from the routed database
SDC         constraints for the func and shift modes
==========  ====================================================================

The final timing, clock, drop and electrical margins are given in the
Gardiner-PA Final Margins note (``doc/margins.rst``).
