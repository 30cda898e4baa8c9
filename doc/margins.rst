.. ----------------------------------------------------------------------------
.. margins.rst : final margins of every released layout
.. ----------------------------------------------------------------------------

###########################
Gardiner-PA Final Margins
###########################

This note gives the margins of ``gardiner_pa`` as it is handed over, for the
frozen design, for release 1.0 (the negative-delta ECO), for release 1.1 (the
reset gates, on release 1.0), all three at 850 MHz, and for the 1.0 GHz grade
of release 1.2 (release 1.1's function laid out again for a 1.0 ns clock), and
for the compact derivative of release 1.3 (release 1.1's function at 850 MHz in
a die of 23,498 um2), and for release 1.4 (release 1.1's function with its
SRAM clocks gated, laid out anew in release 1.1's outline), and for release
1.5 (the LOST bit, a metal-only ECO on release 1.4, section 5).
The three 850 MHz columns come from the clean ``make signoff`` of release 1.1
(``runs/011_release.rst``): sign-off run 8 on layout run 7 (frozen), run 9 on
layout run 8 (release 1.0) and run 10 on layout run 9 (release 1.1), unless a
row names another run; the clean ``make signoff`` of release 1.2 rebuilt the
same layouts, and its sign-off runs 13 to 15 recorded the same figures. The
1.0 GHz column comes from sign-off run 16 of that clean build, on layout run 10
(``runs/012_grade_1g.rst``, ``runs/013_release_1_2.rst``). The clean ``make
signoff`` of release 1.3 rebuilt all five layouts, and its sign-off runs 20 to
23 read the figures of the first four columns again. The compact column comes
from its sign-off run 24, on layout run 12 (``runs/015_release_1_3.rst``). The
release 1.4 column comes from sign-off run 29 of the clean ``make signoff`` of
release 1.4, on layout run 15 (``runs/017_release_1_4.rst``). Release 1.6
mended the record path and laid these three out anew, so their columns now
come from sign-off runs 57 (1.0 GHz, layout run 19), 60 (compact, run 20) and
59 (release 1.4, run 21), and their own checks from ``make grade-checks``,
``make compact-checks`` and ``make lp-checks`` (``runs/020_record_path.rst``).
The SRAM macros have typical-only timing and
power models, so every path that touches an SRAM, the power and the static
drop are estimates. Rows marked (est.) rest on those models.


=============
1  Timing
=============

Slack is given in ps at the slow (SS), typical (TT) and fast (FF) corners with
extracted parasitics and 5% OCV, for the functional (func) and the scan shift
(shift) modes. The limit of every row is 0, and the 1.0 GHz grade and the
compact derivative also keep 10 ps of hold at FF. The table gives the worst
slack of each check.

==============================  =====  ======  ==========  ===========  ===========  ============  =============  ==============
Check                           Mode   Corner  Frozen      Release 1.0  Release 1.1  1.0 GHz       Compact        Release 1.4
==============================  =====  ======  ==========  ===========  ===========  ============  =============  ==============
Setup, register to register     func   SS      +94.8       +25.9        +25.9        +36.6         +51.8          +55.1
Setup                           func   TT      +288.1      +288.1       +288.3       +217.2        +297.1         +295.4
Setup                           func   FF      +363.5      +363.5       +362.3       +279.4        +395.0         +357.7
Hold                            func   SS      +21.2       +21.2        +21.0        +47.7         +44.3          +47.5
Hold                            func   TT      +12.7       +12.7        +12.4        +28.4         +29.2          +29.2
Hold                            func   FF      +5.1        +5.1         +4.9         +15.2         +13.7 (est.)   +15.6
Setup                           shift  SS      +305.6      +305.6       +306.0       +324.0        +334.4         +418.6
Hold                            shift  FF      +5.1        +5.1         +4.9         +15.2         +13.7 (est.)   +15.6
Output setup (port budget)      func   SS      +150.4      +150.4       +153.7       +88.8         +136.0         +134.0
Output hold (port budget)       func   FF      +59.9       +59.9        +58.6        +55.6         +52.5          +57.9
Reset to gated outputs (bound)  func   SS      none        none         +240.0       +212.7        +219.0         +204.8
SRAM minimum period (est.)      func   SS      +1019.0     +1019.0      +1019.0      +843.0        +1019.0        +1019.0
Pulse width                     func   SS      +503.6      +503.6       +503.6       +434.2        +516.8         +502.8
==============================  =====  ======  ==========  ===========  ===========  ============  =============  ==============

The worst setup path of the frozen block runs from the lookup's slot state to
the queue's write pointer, and that of both releases through the lane-3 carry
gate of the rebuilder, on spare cells, into its item register. At TT and FF the
worst setup path is the output ``axi_arqos[3]`` in all three. None touches an
SRAM. The worst hold path in all three is the scan input ``scan_in[7]`` into the
first flop of chain 7, in shift and in func, since the SDC of both modes times
the scan input. In the 1.0 GHz grade, the compact derivative and release 1.4
the worst setup path at SS runs from the decoder's record register through the
record sum into the rebuilder's position register (``u_decoder.out_q`` to
``u_rebuilder.current_q``), and at TT and FF from ``axi_arready`` into the AXI
unit's ARVALID register (``tri_ready`` into the output gate's enable at TT in
the derivative). The grade's worst hold path at FF runs from the rebuilder's
item register into the scan input of a position buffer flop, release 1.4's
from ``reg_wdata[31]`` into the register port, and the derivative's ends at a
data input of bank 3's upper SRAM (an estimate on its typical view).

Release 1.1 gates five outputs. The table gives sign-off's output setup slack
at SS of each before and after the change, and that of the path from its reset
to the port, counted against the bound of one clk period less the port budget.
``reg_ack``'s reset bound ends at its gate's reset input.

==================  ===============  ===============  ======================  ======================
Output              Release 1.0      Release 1.1      Reset to the output     Release 1.4, reset
==================  ===============  ===============  ======================  ======================
``tile_cmd_ready``  +372.6           +333.9           +431.7 (706 ps bound)   +328.2
``tri_valid``       +473.5           +445.0           +417.8 (764 ps bound)   +396.9
``axi_arvalid``     +194.2           +165.6           +240.0 (588 ps bound)   +204.8
``axi_rready``      +352.1           +326.8           +244.7 (588 ps bound)   +244.5
``reg_ack``         +5,236.3         +5,033.6         +1,127.0 to the gate    not read
==================  ===============  ===============  ======================  ======================

In the 1.0 GHz grade the bounds are 600 ps for ``tile_cmd_ready``, 650 ps for
``tri_valid`` and 500 ps for the AXI outputs, counted as above. Sign-off reads
+281.6, +351.7, +212.7 and +252.8 ps on them at SS. The compact derivative keeps
release 1.1's bounds, and sign-off reads +357.7, +377.1, +219.0 and +286.1 ps on
them at SS. Release 1.4 keeps them too, and the last column gives its reset
paths at SS; its output setup figures were not read per output.


===============
2  Clock tree
===============

The block's ``clk`` tree must reach every flop and SRAM clock pin within 350 ps
with at most 80 ps of skew, and the ``clk_reg`` tree its 80 flops within the
same limits. Insertion is counted from each clock's own pin and skew among
that clock's own sinks. The table gives the sign-off figures at SS and the
project's own check (``make check-clock``, ``make check-eco-clock``, ``make
check-reset-eco-clock``, ``make grade-checks``, ``make compact-checks`` and
``make lp-checks``) on the extracted routes at SS. In release 1.4 the own
check reaches the SRAM clock pins through their gates (290 to 307 ps), and
they set its latest arrival and most of its skew.

================================  =============  ==============  ==============  ==============  ==============  ==============  ==============
Figure                            Limit          Frozen          Release 1.0     Release 1.1     1.0 GHz         Compact         Release 1.4
================================  =============  ==============  ==============  ==============  ==============  ==============  ==============
Insertion, own check, clk         <= 350 ps      274 to 308 ps   274 to 308 ps   274 to 308 ps   262 to 297 ps   275 to 321 ps   264 to 307 ps
Skew, own check, clk              <= 80 ps       33.1 ps         33.1 ps         33.1 ps         34.5 ps         46.1 ps         43.4 ps
Insertion, own check, clk_reg     <= 350 ps      82 to 84 ps     82 to 84 ps     82 to 84 ps     92 to 93 ps     104 to 106 ps   93 to 94 ps
Skew, own check, clk_reg          <= 80 ps       2.3 ps          2.3 ps          2.3 ps          1.7 ps          2.6 ps          1.5 ps
Mean arrival, sign-off            <= 350 ps      263 ps          263 ps          263 ps          257 ps          262 ps          253 ps
Skew, sign-off                    <= 80 ps       33 ps           33 ps           33 ps           32 ps           44 ps           28 ps
Skew at port registers, clk       <= 58.8 ps,    20.2 ps         20.2 ps         20.2 ps         16.4 ps         32.0 ps         9.2 ps
                                  50 ps at
                                  1.0 GHz
Clock slew at the sinks, TT       <= 60 ps       29.9 ps         29.9 ps         30.0 ps         28.8 ps         40.4 ps         31.5 ps
================================  =============  ==============  ==============  ==============  ==============  ==============  ==============

The ``clk_reg`` rows come from the routed databases of the frozen block and
releases 1.0 and 1.1, read from the ``clock check: clk_reg`` lines of each
target's log (``clock_check.log`` in ``build/flow/logs`` for ``make
check-clock``, in ``build/eco/flow/logs`` for ``make check-eco-clock`` and in
``build/eco-reset/flow/logs`` for ``make check-reset-eco-clock``). These runs
read the ``clk`` figures of the table again. The other three columns come from
the same check in ``make grade-checks``, ``make compact-checks`` and ``make
lp-checks`` on layout runs 19 to 21.

``clk_reg`` meets both limits by a wide margin. Its 80 flops (the register
port and its reset synchronizer) are placed in the core's bottom rows along
the south edge, between x 6.9 and 73.5 um, and the ``clk_reg`` pin lies on
that edge at x 72.1 um. A BUFx16f root buffer at x 44.7 um drives five BUFx12f
leaf buffers, and the flops' arrivals lie at 81.6 to 83.9 ps in the frozen
block and release 1.0 and at 81.5 to 83.8 ps in release 1.1. The mended
layouts place the same flops along the same edge, at 91.7 to 106.3 ps.


======================
3  Power and drop
======================

Power and drop are taken at TT on the sustained workload, with every SRAM at
the power its Liberty states plus 1.5 mW, or 1.77 mW in the 1.0 GHz grade. The
static drop limit is 3% of 0.70 V on each rail, from the block's M9 pins.

================================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                            Frozen              Release 1.0         Release 1.1         1.0 GHz             Compact             Release 1.4
================================  ==================  ==================  ==================  ==================  ==================  ==================
Block power (est.)                92.04 mW            92.04 mW            92.04 mW            108.20 mW           92.01 mW            54.46 mW
SRAM power (est.)                 81.5 mW             81.5 mW             81.5 mW             95.5 mW             81.5 mW             44.1 mW
Static drop, VDD (est.)           1.950% (13.7 mV)    1.950% (13.7 mV)    1.950% (13.7 mV)    2.286% (16.0 mV)    2.316% (16.2 mV)    1.122% (7.9 mV)
Static drop, VSS (est.)           1.580% (11.1 mV)    1.580% (11.1 mV)    1.580% (11.1 mV)    1.847% (12.9 mV)    2.189% (15.3 mV)    1.333% (9.3 mV)
================================  ==================  ==================  ==================  ==================  ==================  ==================

The worst VDD node lies at bank 5's lower macro and the worst VSS node at bank
2's lower macro in the first four layouts, and at bank 2's and bank 3's upper
macros in the compact derivative. In release 1.4 both lie at the queue macro,
the one SRAM whose clocks stay open in most cycles. A 10% rise of block power would keep both
rails of the 850 MHz layouts under 2.2%, and those of the 1.0 GHz grade and the
compact derivative under 2.6%.


========================================
4  Electrical limits, DRC and LVS
========================================

Slew and capacitance are held to Liberty's limits (0.32 ns, 23.04 fF at the
worst pins) in both modes at every corner. The table gives the worst pin.

================================  ==================  ==================  ==================  ==================  ==================  ==================
Figure                            Frozen              Release 1.0         Release 1.1         1.0 GHz             Compact             Release 1.4
================================  ==================  ==================  ==================  ==================  ==================  ==================
Worst slew, SS                    222 ps              222 ps              222 ps              271 ps              275 ps              289 ps
Worst capacitance, SS             7.14 fF             7.14 fF             7.14 fF             12.37 fF            12.21 fF            12.61 fF
Router markers                    0                   0                   0                   0                   0                   0
DRC, judged markers               0                   0                   0                   0                   0                   0
LVS                               pass                pass                pass                pass                pass                pass
================================  ==================  ==================  ==================  ==================  ==================  ==================

The 1.0 GHz grade's worst slew lies at the input of a scan_en buffer
(``scan_enable_buffer_1_536``), whose second-level net spans half the die, and
its worst capacitance on a hold buffer (``hold8853``). The compact
derivative's lie on hold buffers (``hold14070`` and ``hold8588``), and so do
release 1.4's (``hold14185``, 289 ps and 12.61 fF), all within the limits of
320 ps and 23.04 fF.

Sign-off ran the kit's DRC deck on 59 of the die's 294 windows. It did not
judge 28,152 markers on the frozen block and 28,158 on each release, of 14
rules that stock blocks also break, and 29,925 of 15 such rules on the 1.0 GHz
grade. On the compact derivative's smaller die it ran on 50 of 247 windows and
did not judge 25,580 markers of 15 such rules. On release 1.4 it ran on 59 of
294 windows and did not judge 27,298 markers of 13 such rules. Before the
mend a run of release 1.4's DRC group alone with the seed 1 drew 59 other
windows, which may overlap the first, and judged no marker there. Its LVS
traces the GDS's metal and vias to the cells' pins without device extraction,
since the kit has no LVS deck. The SRAMs are black boxes to both.


=================
5  Release 1.5
=================

Release 1.5 changes only signal wires and vias on M1 to M7 of release 1.4's
layout, so every figure of sections 1 to 4 that the table below leaves out
reads as release 1.4's column. The release 1.5 figures come from sign-off run
58 on layout run 22, the ECO on layout run 21, and release 1.4's from run 59
(``runs/020_record_path.rst``). Both rest on the SRAMs' typical-only models
where the earlier sections say so.

================================  =====  ======  ==============  ==============
Check or figure                   Mode   Corner  Release 1.4     Release 1.5
================================  =====  ======  ==============  ==============
Setup, register to register       func   SS      +55.1           +55.1
Setup                             func   TT      +295.4          +295.4
Setup                             func   FF      +357.7          +359.1
Hold                              func   FF      +15.6           +15.6
Setup                             shift  SS      +418.6          +358.4
Setup                             shift  TT      +665.9          +628.1
Setup                             shift  FF      +799.4          +773.9
Hold                              shift  FF      +15.6           +15.6
Mean clock arrival, SS            func   SS      252.7 ps        252.7 ps
Clock skew, sign-off              func   SS      27.8 ps         27.8 ps
Block power (est.)                func   TT      54.460 mW       54.460 mW
Static drop VDD / VSS (est.)      func   TT      1.122 / 1.333%  1.122 / 1.333%
Wire length                                      476,594 um      477,139 um
================================  =====  ======  ==============  ==============

In both releases the worst setup path in ``shift`` at SS runs from the register
port's address flops (``u_reg_port.addr_in_q``, ``clk_reg``) into an error
address register, against the 1,176 ps bound of the crossing. Release 1.5's
keeps 60 ps less (+358.4 against +418.6 ps), and its path was not traced.
