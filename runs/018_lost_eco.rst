.. ----------------------------------------------------------------------------
.. 018_lost_eco.rst : release 1.5, the LOST bit as a metal-only ECO
.. ----------------------------------------------------------------------------

#######################################
Run 16: Release 1.5 Metal-Only ECO
#######################################

Layout run 16 is release 1.5, the LOST bit of ERROR_STATUS and ID revision 2,
taken as a metal-only ECO on layout run 15, release 1.4's routed database
(``make lp-eco``, ``flow/lost_eco.tcl``). The plan is the Gardiner-PA Release
1.5 ECO Plan, which was reviewed before the script first ran (design review,
findings 40 to 43). The run took 75 s on eight threads, of which the
incremental routing took under a minute.


1  Edits
========

The script found every tapped net by its structural query and stopped at
none. It printed the taps below, which are the plan's.

.. code-block:: text

   lost eco: tap capture       u_reg_file._0191_
   lost eco: tap rst_n         net1999
   lost eco: tap clear         u_reg_file._0188_
   lost eco: tap address_18_n  u_reg_file._0187_
   lost eco: tap address_00_n  u_reg_file._0307_
   lost eco: scan chain 0, spare_west_16 joins between u_decoder.report_beat_q\[7\]$_DFFE_PP_
             and u_fetch.entry_q\[0\]\[8\]$_DFFE_PP_, 0.0 um of detour, 1457 to 1458 flops

The first attempt stopped before any edit, because the instance query matched
names without the escapes that the database keeps (``rdata_hold_q\[4\]``). The
query now compares names without escapes. The second stopped in the count of
free spares after the edits, on a misplaced bracket, and the third ran
through. No database was written by the first two.

The table gives each spare used, as the ECO run took it.

================  ========  =======  ==========================  ==============
Spare             Master    Group    Function                    Farthest tap
================  ========  =======  ==========================  ==============
spare_west_2      NAND2x1   west     fill pair inv               19.0 um
spare_west_1      NAND2x1   west     fill and stream inv         21.1 um
spare_west_3      NOR2x1    west     stream and fill             4.4 um
spare_west_8      INVx2     west     LOST                        5.9 um
spare_west_7      INVx2     west     clear inv                   44.2 um
spare_west_10     AO22x1    west     dropped or kept             34.6 um
spare_west_9      AO22x1    west     LOST next state             28.7 um
spare_west_16     SDFHx1    west     LOST register               3.9 um
spare_south_6     INVx2     south    LOST inv, after the run     70.0 um
spare_south_3     NOR2x1    south    address 0x18 and LOST       44.1 um
spare_south_9     AO22x1    south    hold register bit 4 D       30.7 um
spare_south_14    AND2x2    south    hold register bit 8 D       36.0 um
spare_south_11    OAI21x1   south    hold register bit 9 D       34.5 um
================  ========  =======  ==========================  ==============

The west group keeps 1 NAND2, 2 NOR2, 1 INV, 1 OAI21, 2 XOR2, 1 AND2 and 1
SDFH, the south group 3 NAND2, 2 NOR2, 2 INV, 1 AO22, 2 XOR2 and 2 SDFH, and
the other four groups all of theirs.


2  Changes against release 1.4
==============================

``flow/def_changes.py`` compares the routed DEF with release 1.4's
(``build/lp-eco/layout/reports/changes.rpt``):

.. code-block:: text

   def changes: 0 cells added, 0 removed, 0 moved or changed, 40 nets changed
   def changes: layers with changed wires or vias: M1 M2 M3 M4 M5 M6 M7 VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
   def changes: wire of the changed nets 647.0 um before, 1225.5 um after

Of the 40 nets, 13 are new, 22 are tapped or rewired, and 5 are neighbours
that the router moved (``_2120_``, ``_2887_``, ``net6600``,
``u_reg_file._0182_``, ``u_reg_file._0195_``, each within 0.5 um of its
length). The tie nets of the LOST flop's D, SI and SE lost their loads. The
table gives the new and rewired nets with their routed length.

==========================  ===========  ===========  ==================================
Net                         Before (um)  After (um)   Role
==========================  ===========  ===========  ==================================
eco_lost_q                  none         74.9         LOST, west INVx2 to the south group
eco_lost_hold_d4            none         34.8         bit 4 D
eco_lost_hold_d8            none         31.2         bit 8 D
eco_lost_hold_d9            none         33.5         bit 9 D
eco_lost_q_n                none         7.1          LOST register QN
net1999                     53.2         81.6         core reset, to the LOST next state
net575                      76.1         97.1         fill term
net265                      69.4         93.9         fill term
net264                      25.1         44.5         stream report
net970                      31.9         66.4         hold load term inv, to bit 9
u_reg_file._0179_           11.4         35.7         hold load term, to bit 4
u_reg_file._0187_           3.6          47.0         address 0x18 inv
u_reg_file._0188_           1.1          45.5         clear
u_reg_file._0190_           23.2         40.5         stream or fill report
u_reg_file._0307_           3.1          46.8         address 0x00 inv
u_reg_file._0447_           9.1          45.0         capture inv
u_reg_file._0347_           20.3         44.5         bit 9 D inv
==========================  ===========  ===========  ==================================

No M6 wire of the 40 changed nets crosses any of the 39 M6 edges over the
derated capacity of run 15 (Low-Power Release, section 8.6). The changed
nets span x 5.3 to 99.3 um and y 3.4 to 114.0 um, since the fill terms and the
core reset reach across the block, and so pass near the three edges at the
high ring macro (x 41 um, y 112 to 117 um). ``make lp-eco-edges`` tests
their M6 segments against each edge's box and finds none on one:

.. code-block:: text

   edge crossings: 40 changed nets within x 5.3 to 99.3 um, y 3.4 to 114.0 um, 0 M6 wires over the 39 edges

Given one of the listed bank-side nets of the lookup (``_2615_``) as a changed
net, the script reports its M6 wire over edge 1, so it does find a crossing.


3  Timing and checks
====================

The layout tool's summary after the ECO reads the same as release 1.4's
within 0.1 ps. The table gives it with the new paths' figures from ``make
lp-eco-timing`` on extracted routes.

==================================  ===============  ===============
Figure                              Release 1.4      Release 1.5
==================================  ===============  ===============
Setup WNS at SS                     +58.2 ps         +58.1 ps
Hold WNS at FF                      +15.6 ps         +15.6 ps
LOST D, setup at SS / hold at FF    none             +512.9 / +82.9 ps
Hold register bits 4, 8, 9, setup   +548.9 ps (4)    +452.5, +530.8, +557.0 ps
Hold register bits 4, 8, 9, hold    +60.1 ps (4)     +92.0, +109.6, +90.3 ps
LOST SI and next SI, shift hold     none             +35.3 and +27.1 ps
Slowest new slew                    none             111.6 ps (bit 9 D)
Routing markers, antenna, wiring    0, 0, 0          0, 0, 0
Cells, cell area                    53,708, 8,032.6  53,708, 8,032.6
==================================  ===============  ===============

The router left no marker, and the flow's marker check passed both reports
(``lost_eco_route_drc.rpt`` and ``lost_eco_final_drc.rpt``). The own checks
on the routed database all passed:

.. code-block:: text

   clock check: insertion 261.6 to 320.8 ps, mean 274.7 ps, limit 350 ps
   clock check: skew 59.2 ps, limit 80 ps
   vt check: passed, SLVT share 0.00 % of 53708 cells, limit 32 %
   chain 0:  1458 flops,  1480 inversions, on clk, from u_reg_file.rdata_hold_q[2]$_DFF_P_ to ...
   scan chains: 10284 flops on 8 chains, 11 spare flops off them
   pass  8 passed, 0 failed
   scan chains: FAIL 1 scan flops on no chain, the first spare_west_16
   scan check failed with the LOST flop off its chain, as it must
   pass  19 passed, 0 failed                  (four-state reset, RTL and routed netlist)
   Verdict: EQUIVALENT (exit 0) ... mode replace, with registers free ... scan_en=0
   pass  macros: 19 at the reference's places and orientations (0 moved or missing, 0 extra)

The four-state reset check reads ERROR_STATUS and ID through the register
port after each reset, so a LOST register that stayed unknown would fail it.
A trial sign-off of the timing, layout, decks and logic groups on this
database (``--only``) passed all 22 checks, with the frozen check's 10 items
among them, before the testbench's patch was complete.


4  Sign-off
===========

The whole sign-off on the working build (run 36, eight threads) and on the
clean build (run 37, seven threads) gave the same verdict:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 193 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL gardiner_pa_lp_eco (not signed off): 29 passed; failed: design; not applicable: antenna, rebuilt, levels, record
   peak_memory: 22.7 GB at most in 64 min, signoff run signoff/gardiner_pa_lp_eco.toml -j 7 --record ...

Every other check passed, among them bench (13 runs), gatesim, coverage (100%
of lines and branches), mutants (29 of 30, the known ``fill_last_q`` survivor),
faults (all eleven: LOST never set and not cleared caught by random_b, LOST on
a kept error and ID revision 1 by registers, release 1.4's seven as before),
equiv, rtl, frozen, slack (+66.7 ps setup at SS, +14.7 ps hold at FF), power
(54.356 mW), ir (1.122% VDD, 1.334% VSS), drc and lvs. The thirteenth run is
the lost_errors run that the release added; sign-off takes at most twelve runs
of a bench. The fix is to run the directed sequence within an existing run's
entry without dropping any run's checks, which was not finished in this
record. Release 1.5 is not signed off until a whole run passes; the change
and the runs that then passed (46 and 53) are in ``019_release_1_5.rst``.

The shift mode's worst setup at SS fell from +397.2 to +285.7 ps, on a
crossing path through the clear decode whose AND4x1 now drives the branch to
the LOST logic (Gardiner-PA Final Margins, section 5).
