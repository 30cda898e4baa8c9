.. ----------------------------------------------------------------------------
.. lost_eco.rst : ECO plan of release 1.5, LOST bit and revision
.. ----------------------------------------------------------------------------

######################################
Gardiner-PA Release 1.5 ECO Plan
######################################

Release 1.5 adds the LOST bit to ERROR_STATUS and reads revision 2 in ID. It is
a metal-only ECO on the routed database of release 1.4: every cell, filler
included, keeps its master, place and orientation, the clock tree and M8 and M9
are untouched, and only signal wires and vias on M1 to M7 change. The logic is
built from the spare groups that release 1.4 placed (six groups of 15 gates and
2 scan flops, each group with its own tie cell). The behaviour at the ports is given
in the Gardiner-PA Ports and Registers document of the release's copy, sections
6 and 7.1. Every net and place below was found by query in the routed netlist
and DEF of release 1.4 (``build/lp/flow/final``), and every timing figure
comes from that database extracted at SS and FF, unless it is marked as an
estimate.


=============
1  The change
=============

LOST is a new register on ``clk``, reset synchronously by the register file's
core reset like the other registers of the register file. With ``s`` and
``f`` the stream and fill error reports, ``valid`` ERROR_STATUS.VALID and
``clear`` a performed write of 1 to ERROR_STATUS bit 0, its next state is::

    lost_next = rst_n & ((s & f) | (valid & !clear & (s | f)) | (lost & !clear))

The middle term equals ``(s | f) & !capture``, where ``capture`` is the
existing load condition of the first error, ``(!valid | clear) & (s | f)``.
The netlist form below uses that identity, so it taps ``capture`` and does
not need VALID itself.

ID bit 8 falls from 1 to 0 and bit 9 rises from 0 to 1 at address 0x00, and
ERROR_STATUS bit 4 reads LOST at address 0x18. These bits reach the port
through the read-data hold register ``rdata_hold_q``, which loads
``read_value`` when an access is performed and 0 on a write or during
``rst_reg_n``. The hold register's D logic of bits 4, 8 and 9 is therefore
changed ahead of the register, and nothing on the ``clk_reg`` side changes.


==========================
2  Nets that the edits tap
==========================

The table lists the existing nets, with the query that finds each one in the
routed database. ``hold_ok`` is the hold register's load term, the inverse of
(write or ``rst_reg_n`` low). Release 1.4 has no single net for the fill
error report, which synthesis folded into the three-input term of the AO32
that forms ``s | f``, so the fill report is rebuilt from that gate's three
inputs.

===============  ===================================  ==========================================
Name             Net in release 1.4                   Query
===============  ===================================  ==========================================
``capture``      ``u_reg_file._0191_``                input of the AND2 at ``error_valid_q``/D
                                                      that comes from an OA21
``rst_n``        ``net1999``                          the other input of that AND2
``clear``        ``u_reg_file._0188_``                the OA21's A input that is not VALID's QN
``s | f``        ``u_reg_file._0190_``                the OA21's B input, driven by an AO32
``capture`` inv  ``u_reg_file._0447_``                output of the INV on ``capture``
``s``            ``net264``                           the AO32's B1 (= B2)
fill terms       ``net575``, ``net5557``, ``net265``  the AO32's A1, A2, A3
``addr_18`` inv  ``u_reg_file._0187_``                NAND2 of the two address nibble decodes
                                                      that feed the ``clear`` AND4
``addr_00`` inv  ``u_reg_file._0307_``                A3 of the AO32 ahead of bit 8's D
``hold_ok``      ``u_reg_file._0179_``                input of the INV that feeds bit 4's D NOR2
``hold_ok`` inv  ``net970``                           B of the AO21 ahead of bit 9's D
bit 4 D          ``u_reg_file._0328_``                ``rdata_hold_q[4]``/D
bit 8 D          ``u_reg_file._0344_``                ``rdata_hold_q[8]``/D
bit 9 D inv      ``u_reg_file._0347_``                input of the INV that drives
                                                      ``rdata_hold_q[9]``/D
===============  ===================================  ==========================================

The functions of ``addr_18`` inv, ``addr_00`` inv and the fill terms were
checked by evaluating their cones over every value of their inputs with the
kit's cell functions. The ECO script finds each net by the structural query of
the table and stops if a driver's cell type differs, so a changed netlist
cannot be edited silently.


============================
3  Edits and the spares used
============================

The LOST logic and register take the west edge group (7.8 to 18.1, 66.4 to
70.7 um), which stands just north of the AO32 that forms ``s | f`` (25.2,
61.0 um) and beside the stream report. The register file lies south of it,
with the first-error registers near 23, 38 um and the hold register at y 3 to
4 um. The read-data edits therefore take the south edge group (31.2 to 41.3,
11.9 to 16.2 um), nearest the hold register. The LOST flop's QN stays inside
the west group: the 70 um run to the south group starts at the west INVx2
that forms ``lost`` and ends at a south INVx2, because the x1 flop would
drive that wire and three pins with close to 300 ps of slew at SS. The gates
are listed in signal order, with the instance that the ECO run took. The
distance is Manhattan, from the spare to the farthest of the nets it taps,
measured at their nearest pin.

==================  ========  =====================================  ==========================  =========
Spare               Master    Function                               Inputs                      Distance
==================  ========  =====================================  ==========================  =========
``spare_west_2``    NAND2x1   fill pair inv                          ``net575``, ``net5557``     19.0 um
``spare_west_1``    NAND2x1   fill and stream inv                    ``net265``, ``net264``      21.1 um
``spare_west_3``    NOR2x1    ``s & f``                              the two NAND2s              4.4 um
``spare_west_8``    INVx2     ``lost``                               LOST flop QN                5.9 um
``spare_west_7``    INVx2     ``clear`` inv                          ``u_reg_file._0188_``       44.2 um
``spare_west_10``   AO22x1    ``(s|f) & !capture | lost & !clear``   ``_0190_``, ``_0447_``,     34.6 um
                                                                     the two INVs
``spare_west_9``    AO22x1    ``lost_next``                          ``net1999`` twice,          28.7 um
                                                                     ``s & f``, the AO22
``spare_west_16``   SDFHx1    LOST register                          D ``lost_next``             3.9 um
``spare_south_6``   INVx2     ``lost`` inv                           ``lost`` from the west      70.0 um
``spare_south_3``   NOR2x1    ``addr_18 & lost``                     ``_0187_``, the INVx2       44.1 um
``spare_south_9``   AO22x1    bit 4 D                                ``_0328_`` twice,           30.7 um
                                                                     ``_0179_``, the NOR2
``spare_south_14``  AND2x2    bit 8 D                                ``_0344_``, ``_0307_``      36.0 um
``spare_south_11``  OAI21x1   bit 9 D                                ``_0307_``, ``net970``,     34.5 um
                                                                     ``_0347_``
==================  ========  =====================================  ==========================  =========

``rdata_hold_q[4]``, ``[8]`` and ``[9]`` take their D from the south AO22,
AND2 and OAI21. The old D nets of bits 4 and 8 then feed only the new gates,
and bit 9's old D inverter is left without a load. Each spare's inputs that
the edit does not use stay on its group's tie net. The script takes, among the
free spares of the named master in the named group, the one nearest the
centre of the pins that it connects.

The spares left afterwards, as the ECO run counts them, are given below.

=============  =====  =====  ====  =====  =====  =====  ====  =====
Group          NAND2  NOR2   INV   AO22   OAI21  XOR2   AND2  SDFH
=============  =====  =====  ====  =====  =====  =====  ====  =====
west           1      2      1     0      1      2      1     1
south          3      2      2     1      0      2      0     2
u_rebuilder    3      3      3     2      1      2      1     2
u_lookup       3      3      3     2      1      2      1     2
north          3      3      3     2      1      2      1     2
east           3      3      3     2      1      2      1     2
=============  =====  =====  ====  =====  =====  =====  ====  =====


====================
4  The LOST register
====================

The LOST register is ``spare_west_16`` (SDFHx1 at 16.15, 70.74 um), the west
group's flop nearest the report nets. It is a sink of leaf
``clknet_leaf_53_clk`` of the ``clk`` tree, whose arrival is 273.9 ps at SS
and 142.6 ps at FF, and it stays there. Its D, SI and SE are tied low by tie
cells of their own, which keep their places and are left driving nothing.
The edit connects D to ``lost_next``, and its QN becomes ``lost`` inverted.
Its reset is the synchronous core reset through ``net1999``, the net that
resets ``error_valid_q``, so the four-state reset check must find LOST 0 after
``rst_n`` as it finds VALID. The error clock gate cannot serve LOST, because
its enable is low when VALID is 1 and a report arrives, which is the case that
sets LOST. The register is therefore on the free-running leaf with its hold
term in D.

The flop joins scan chain 0, which passes beside it. The script traces every
chain from its scan-out port, and among consecutive pairs of scan flops on
``clk``, joined by one QN to SI net, whose second flop lies within 30 um it
takes the pair with the least added scan wire. In release 1.4 that is
``u_decoder.report_beat_q[7]`` to ``u_fetch.entry_q[0][8]``, both on leaf 54,
with no detour. The spare's SI takes the first flop's QN net, the second
flop's SI takes the spare's QN, and the spare's SE joins the second flop's
scan enable net. Chain 0 grows from 1,457 to 1,458 flops and its inversion
count by one. The other chains keep their lengths (1,458, 1,457, 1,458,
1,457, 1,458, 1,458 and 80). The script prints the eight chains in the stitch
step's format, and the scan check compares the routed netlist with those
lines. The scan check also holds a used spare flop, one whose QN drives a
net, to a chain, so the flop left out of its chain fails it.


==========
5  ID bits
==========

The ID value is not held in flops or tie cells. Synthesis folded each
constant bit into that bit's read mux through the ``addr_00`` decode, so the
revision changes in the same logic as LOST and no tie cell is needed:

* bit 8: ``D = D_old & !addr_00`` (AND2 with ``addr_00`` inv), which is 0 at
  address 0x00 and the old value elsewhere.
* bit 9: ``D = D_old | (hold_ok & addr_00)``, formed by one OAI21 as
  ``!((addr_00 inv | hold_ok inv) & D_old inv)``, from bit 9's existing
  inverted D.


=========
6  Timing
=========

The table gives, for each new or changed path, the latest and earliest
arrival at the tapped net of a path launched by a ``clk`` register in release
1.4, with clock latency, and the expected slack. Paths from the ``clk_reg``
flops (the address and write data) are bounded by the 1,176 ps maximum delay
of the crossing and have no hold check, so they count for setup only. The
expected figures come from a timing model of the edited netlist in which the
new wires take their routed length at 0.19 fF/um and no resistance. The last
column gives the figure that the ECO run measured on extracted routes
(``make lp-eco-timing``, worst path to the endpoint, any start).

====================  ==========================  ===========  ==============  ==============  ==================
Endpoint              Input                       Arrival SS   Setup at SS     Hold at FF      Measured setup /
                                                  / FF (ps)    (model)         (model)         hold (ps)
====================  ==========================  ===========  ==============  ==============  ==================
LOST D                ``_0447_``, ``_0188_``      803 / 222    +423 ps         above 100 ps    +512.9 / +82.9
LOST D                LOST QN (3 gates)           384 / 185    above 700 ps    above 80 ps
hold bit 4 D          ``_0179_``, one AO22        465 / 120    above 580 ps    +114 ps         +452.5 / +92.0
hold bit 4 D          LOST, two INVx2 and NOR2    384 / 185    above 580 ps    above 100 ps
hold bit 8 D          ``_0344_``, one AND2        629 / 168    above 580 ps    above 100 ps    +530.8 / +109.6
hold bit 9 D          ``net970``, one OAI21       508 / 142    above 580 ps    above 100 ps    +557.0 / +90.3
LOST SI (shift)       ``report_beat_q[7]`` QN     n/a          n/a             +34 ps          +35.3 hold
chain 0 SI (shift)    LOST QN                     n/a          n/a             +82 ps          +27.1 hold
====================  ==========================  ===========  ==============  ==============  ==================

In release 1.4 these endpoints keep 477 ps (``error_valid_q``) and 588 to
768 ps (the hold register) of setup at SS and 60 to 91 ps of hold at FF, so
setup has a wide margin and hold is the figure to watch in ``shift``. The
longest new net is ``lost`` from the west INVx2 to the south INVx2, about 70
um, which the model puts at about 125 ps of slew at SS and the ECO run at
91.4 ps (11.0 fF). The AO22x1 and OAI21x1 spares that drive the hold register
across 30 to 35 um measured 101 to 112 ps, against the specification's 320
ps. Existing x1 drivers that gain a 30 to 44 um branch rise to 160 to 180 ps
in the model (``_0922_``, ``_1041_``, ``_0921_``, ``_1062_``), which
sign-off's slew check covers on the routed block.


===================================
7  What could stop a metal-only ECO
===================================

The table lists each way the ECO could fail to stay metal-only and how the
plan avoids it.

==============================================  ===============================================================
Risk                                            Plan
==============================================  ===============================================================
Too few spares near the taps                    12 gates and 1 flop of the 90 gates and 12 flops. Each group keeps
                                                at least one spare of every master but AO22 (west) and OAI21 and
                                                AND2 (south), which the other four groups still hold in full.
Hold under 10 ps at FF on a new path            A spare AND2 with both inputs on one net is a buffer, and a NAND2
                                                and an INV make another, to be put in front of such an endpoint.
                                                No delay cell can be added. The XOR2 spares cannot serve: the
                                                kit's FF view has no A to Y arc for them, so they would leave the
                                                path untimed at FF.
Setup or slew missed over the long nets         Setup keeps 400 ps or more. The one long run starts and ends at
                                                an INVx2, not at the x1 flop. A net that misses takes a spare
                                                nearer its load.
Antenna violation on a rerouted long net        The router's own antenna repair by layer change. Diodes are new
                                                cells and are not allowed.
Router changes beyond the touched nets          Allowed on M1 to M7 only. M8 and M9, the power layers, lie above
                                                the routing layers and are held by the sign-off's frozen check.
A re-synthesis changed the netlist              Every query checks the driver's cell type and stops if it differs.
==============================================  ===============================================================
