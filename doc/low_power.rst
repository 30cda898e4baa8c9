.. ----------------------------------------------------------------------------
.. low_power.rst : Gardiner-PA low-power release, plan
.. ----------------------------------------------------------------------------

##############################
Gardiner-PA Low-Power Release
##############################

The low-power release (release 1.4, level ``gardiner_pa_lp``) is release 1.1
of Gardiner-PA with the clocks of its 19 SRAM macros gated by need. It is a
drop-in replacement for release 1.1 at the GPU top: the function, the ports,
the cycle-by-cycle behaviour at every port, the outline, the pins and their
order, the macro positions and orientations and the clocks are release 1.1's.
Only the macros' clock pins change, from the free-running ``clk`` to one
integrated clock gate per bank of two macros and per port clock of the
two-port macros. The block must stay at or below 76 mW on the whole workload
run, 17% below release 1.1's 92.04 mW.

The RTL change is a patch series on release 1.1's twice-patched copy, and the
block is synthesized and laid out anew from that copy in release 1.1's die.
Every figure here is planned unless a run is named with it. The SRAMs have
typical-corner Liberty and abstract views only, so every power, timing and
drop figure that rests on them is an estimate.


======================
1  Measured baseline
======================

1.1  Power of release 1.1
-------------------------

Sign-off takes power from the whole workload run of the locked testbench, in
``func`` at TT, and adds 1.5 mW for each SRAM. The following table gives
release 1.1's figures from sign-off run 22 (``power/instances.tsv`` of that
run for the macro lines).

=======================================  ===========  ==============================
Group                                    Power        Note
=======================================  ===========  ==============================
macro clock pins, 22 pins                50.38 mW     1.345 pJ an edge, both edges
macro data pins                          0.21 mW      switching into the macros
macro leakage, 19 macros                 2.45 mW
fixed SRAM power, 19 x 1.5 mW            28.50 mW     from the limits
clock tree                               2.73 mW      sign-off's clock group
registers                                5.25 mW      sign-off's sequential group
logic                                    2.53 mW      sign-off's combinational group
total                                    92.04 mW     4,407 clk cycles, 5,183 ns
=======================================  ===========  ==============================

Leakage of the standard cells is 0.014 mW at TT (2.46 mW in all, less the
macros' 2.45 mW). Each macro clock pin costs 2.29 mW at 850 MHz whatever the
macro's enable, so the clock pins are 55% of the block's power.

1.2  Enable shares
------------------

The shares below come from the locked workload run on release 1.1's RTL with
``lp/enable_monitor.sv`` bound into the testbench (``make lp-shares``). A
cycle counts when the macro's own enable is high at the rising edge of
``clk``. The run has 4,407 cycles from the start of simulation to its end,
the same window in which sign-off takes power.

==============================  ==========  ==========  ==========  ===========
Macro clock                     Reads       Writes      Enabled     Share
==============================  ==========  ==========  ==========  ===========
bank 0 (two macros)             843         64          907         20.6%
bank 1                          771         64          835         18.9%
bank 2                          807         64          871         19.8%
bank 3                          803         64          867         19.7%
bank 4                          773         64          837         19.0%
bank 5                          746         64          810         18.4%
bank 6                          737         64          801         18.2%
bank 7                          745         64          809         18.4%
ring, write clock (two macros)  \-          466         466         10.6%
ring, read clock (two macros)   466         \-          466         10.6%
queue, write clock              \-          3,017       3,017       68.5%
queue, read clock               3,017       \-          3,017       68.5%
==============================  ==========  ==========  ==========  ===========

A fill write and a lane read never fall in the same cycle of one bank,
because a lane whose bank is being filled waits (section 4.3). The bank
reads are spread evenly, since a block's 16 vertices take the eight banks in
turn. The queue is written for nearly every triangle, because its head
register is free for only a few cycles of a strip.


==========
2  Gating
==========

2.1  Gates
----------

Each gate is a ``clock_gate`` wrapper, with ``scan_en`` on its test enable as
every other gate of the RTL has it. The two macros of a bank hold the two
halves of one vertex and are always enabled together, so they share one
gate. The two ring macros hold the two halves of one 128-bit beat and share
their gates in the same way. The following table lists the twelve gates.

======================================  ===================  =====================================
Gate                                    Clocks               Enable
======================================  ===================  =====================================
``u_banks.g_bank[k].u_clock_gate``      bank k, ``clk`` of   fill write to bank k, or any lane
                                        both macros          still needed by the head whose bank
                                                             is k
``u_fetch.u_ring_write_gate``           ``wclk`` of both     stream beat arriving (the ring's
                                        ring macros          write enable)
``u_fetch.u_ring_read_gate``            ``rclk`` of both     ring read issued (the ring's read
                                        ring macros          enable)
``u_queue.u_store_write_gate``          ``wclk`` of the      triangle waiting in the lookup's
                                        queue macro          last stage
``u_queue.u_store_read_gate``           ``rclk`` of the      queue not empty, or triangle waiting
                                        queue macro          in the lookup's last stage
======================================  ===================  =====================================

Every gate's enable is high in each cycle in which its macro's own enable is
high, and the macro's enable pins are driven as in release 1.1. When a gate
is closed, the macro's enable is low, and the edge that the gate removes
would have left the macro's contents and outputs as they were. The macros
therefore hold the same data and show the same outputs in every cycle, and
nothing changes at the ports, in any cycle. A bench run cannot show this for
every cycle, so ``lp/enable_check.sv`` checks it at every ``clk`` edge of
every run of the locked testbench (section 7).

The queue reads the word written in the same cycle when its head is free and
its store is empty, and relies on the macro's write-first behaviour, which
assumes that ``rclk`` and ``wclk`` are one clock. Release 1.1 drove both from
one buffer. The two queue gates are the same cell, stand side by side at the
macro's clock pins, take their clock from the same tree net and drive the
two pins through equal buffers, so the two edges differ only by those cells'
own difference. The layout holds them within 10 ps of each other at SS, and
the gate report gives the figure. The ring never reads the word being
written, because a read is issued only for a beat counted as arrived in an
earlier cycle.

2.2  Where the enables come from
--------------------------------

The enables of the ring's gates are the ring's own enables. Both come from
registers through one comparator (the beat valid, read ID and acknowledge
registers of the AXI unit for the write, the decoder's fetch counters for the
read), so they are used as they are.

The enables of the bank and queue gates are taken from registers alone,
without the lane arbitration that the macros' own enables pass through
(section 3). They are a superset of the macros' enables, as follows.

- A bank's macro enable is a fill write to that bank, or a lane issued to it.
  A lane is issued only when the head still needs it (``head_needed``), so
  the gate opens for every needed lane whose bank (from ``head_entry``) is
  the gate's bank, whether or not that lane issues in the cycle. The fill
  write's valid and bank are registers of the AXI unit and the fill engine.
- The queue's write enable is an enqueue that does not bypass the store, and
  an enqueue needs a valid triangle in the lookup's last stage
  (``t1_valid``), so that register opens the write gate.
- The queue's read enable needs an entry in the store or one being written,
  so the read gate opens when the write and read pointers differ or
  ``t1_valid`` is high. The pointers have seven bits for 64 entries, so they
  differ whenever the store holds an entry, also when it is full.

The supersets keep the gates open in cycles in which a lane waits for a fill,
or the lookup's last stage waits. The shares measured with these enables, in
the run of section 1.2, are the following.

======================  ================  =================  ==========
Gate                    Macro's enable    Gate's enable      Cost
======================  ================  =================  ==========
banks 0 to 7, sum       6,737 cycles      7,897 cycles       1.21 mW
queue write             3,017             3,570              0.29 mW
queue read              3,017             3,633              0.32 mW
======================  ================  =================  ==========

The 1.81 mW that the supersets cost is 8% of the margin of section 5.


=================
3  Enable timing
=================

3.1  Budget
-----------

A gate stands between the clock tree and its macros, so its clock pin sees
the edge before the macro does. The gate's latch closes at that edge, and its
enable must arrive one setup time before it. The ``clk`` period is 1,176 ps
with 35 ps of setup uncertainty and 5% OCV on cells and nets. The ICG's
enable setup at SS is 57 to 80 ps for the slews seen here (Liberty's table),
against the macro's enable setup of about 100 ps. Each gate hangs on the
input net of a leaf buffer (section 6), so its clock arrives 30 to 40 ps
before that leaf's flops. The registers that open a bank gate sit in the
queue head and drive all eight bank gates, so a gate on an early branch can
see its clock up to about 75 ps before those registers' clock (release 1.1's
flops spread from 274 to 308 ps). The enable's path may then take
(1,176 - 35 - 80 - 75) / 1.05 = 940 ps from the register's clock pin.

3.2  The paths of release 1.1
-----------------------------

``lp/enable_probe.tcl`` timed release 1.1's routed database (sign-off run 22,
its layout and SS parasitics, in the SDC that sign-off read) and reported the
worst setup path into every macro enable pin. The following table gives the
results.

=================================  ==============  ===============================================
Enable pin                         Setup slack     Worst start point
=================================  ==============  ===============================================
bank ``ce_in``, 16 pins            167 to 244 ps   ``u_lookup.slot_pending``, ``u_queue.head_entry``
ring ``wen_in``                    754 ps          ``u_axi.rready_seen_q``
ring ``ren_in``                    573 ps          ``u_decoder.fetched_q``
queue ``wen_in``                   261 ps          ``u_lookup.slot_pending``
queue ``ren_in``                   208 ps          ``u_lookup.slot_pending``
=================================  ==============  ===============================================

A bank's enable takes about 900 ps from its start point: the slot's pending
flag is selected by the head's slot (64 to 1), the lane's ready term and the
priority between lanes follow, and the bank compare and the fill term end at
a four-input OR beside the macros. Moved to a gate with the budget of section
3.1, the worst bank path, about 900 ps with its derates, would keep at most
about 40 ps before placement changes, and the queue's paths about 100 ps.
These are too thin for a layout that starts anew, so the bank and queue gates
take the register enables of section 2.2, whose paths are a register, a 3-bit
compare or a pointer compare, and an OR of four terms, about 150 ps. They keep
about 790 ps of the budget. The ring's enables keep more than 500 ps as they
are.

3.3  Hold at the gates
----------------------

The enable's hold check at FF compares the launching register's clock plus
its clock-to-output delay and the enable's path with the gate's clock plus
the ICG's hold time and the 8 ps uncertainty. Each gate hangs one buffer
level above the flops, so most launching clocks arrive after the gate's, but
a register on an early branch can lead a gate on a late one. The hold repair
of the layout treats the gates' enables as it treats every other endpoint,
to a 20 ps margin, and the design keeps at least 10 ps at every gate in
sign-off. The gate report gives the hold slack of every gate at FF.


===============================
4  Behaviour in special cases
===============================

4.1  Reset
----------

Every register that opens a gate is reset (``head_needed``, ``t1_valid``, the
pointers, the AXI unit's valid and acknowledge registers, the decoder's
counters), or, as ``head_entry`` and ``beat_index`` are, is read only under
one that is. From the first edge at which ``rst_n`` acts, every gate's enable
is low, and the macros see no edge until the first access after the reset.
No macro output reaches a port or a control register while the block is in
reset, so a gate that passes an edge before ``rst_n`` acts changes nothing
that can be seen. The four-state reset check (section 7) shows that no
control output is unknown after reset with the macros behind their gates.

4.2  First access after each reset
----------------------------------

The first bank read after ``rst_n`` is released is issued in the cycle after
the head entry is loaded, with ``head_needed`` and ``head_entry`` already in
their registers, so the gate is open in the cycle of the read. The first fill
write follows the fill engine's first beat register, and the first ring write
the AXI unit's first beat register, in the same way. A reset of the register
port alone (``rst_reg_n``) does not touch a gate's enable, because every
enable is in the ``clk`` domain.

4.3  A fill write and lane reads in one cycle
---------------------------------------------

A fill write takes its bank ahead of any read, and a lane whose bank is being
written is not ready. With a fill write to bank 2 and the three lanes of the
head needing banks 2, 2 and 5, the cycle's macro enables are bank 2 (the
fill) and bank 5 (lane 2). The gate of bank 2 opens for both the fill and the
waiting lanes, the gate of bank 5 opens for lane 2, and the lanes of bank 2
read in a later cycle with the gate open again. No edge that a macro needs
is lost, and the same holds for any mix of lanes and banks, because each
gate's enable contains the macro's.

4.4  Scan shift and capture
---------------------------

In shift (``scan_en`` high) every gate is open through its test enable, and
the macros are clocked in every shift cycle as in release 1.1. Their enables
then follow whatever the chains hold, also as in release 1.1, and the macros'
contents are not part of any chain. In capture (``scan_en`` low) each gate
follows its enable, computed from the registers that the chains loaded.


=============================
5  Expected power
=============================

The following table gives the expected power by group, from the shares of
section 2.2 and the measured cost of an edge (2.29 mW a pin at full rate).

=================================  ============  ============
Group                              Release 1.1   Release 1.4
=================================  ============  ============
macro clock pins                   50.38 mW      12.92 mW
macro data pins                    0.21 mW       0.21 mW
macro leakage                      2.45 mW       2.45 mW
fixed SRAM power                   28.50 mW      28.50 mW
clock tree and gates               2.73 mW       2.6 mW
registers                          5.25 mW       5.25 mW
logic                              2.53 mW       2.55 mW
total                              92.04 mW      54.5 mW
margin to 76 mW                    \-            21.5 mW
=================================  ============  ============

The banks take 8.21 mW of the clock pins, the ring 0.97 mW and the queue
3.74 mW. The tree loses the 19 buffers that fed the macros' 22 pins and
gains twelve gates and twelve buffers, which drive the same pins at the
gated rate. A gate's clock pin toggles in every cycle, and the existing
ICGs of release 1.1 read under 1 uW each in sign-off run 22, so the gates
cost little. The tree figure assumes the macro pin nets' switching (22 pins
of 25 fF at 0.7 V, about 0.23 mW at full rate) falls with the gated shares.
The gates' enables add about 50 cells.

Mutants that widen a gate's enable (a term stuck at 1, or the test enable
stuck at 1) change only power, never a port. Sign-off replaces a mutant that
a proof shows to change no output, and one that shows only when a clock
gate's test pin rises, so such mutants are not expected to survive; any
that does is listed as a weakness of the testbench.

5.1  Other recoveries
---------------------

The following table gives the other recoveries that were weighed, and why
each is left out.

=================================  =================  ==================================================
Recovery                           Expected saving    Reason to leave it
=================================  =================  ==================================================
threshold swaps on slack           under 0.01 mW      cell leakage is 0.014 mW at TT, where sign-off
                                                      takes power
tree sizing                        about 0.3 mW       the tree is 3% of the block; its sizing also
                                                      sets insertion and skew, which the GPU top
                                                      balances against
registers that load every cycle    about 1 mW         needs more RTL gates, with their own reviews and
                                                      timing, and the margin is 21 mW without them
exact bank and queue enables       1.81 mW            the register enables keep 800 ps of setup
                                                      instead of about 100 ps (section 3.2)
=================================  =================  ==================================================


============================
6  Placement and clock tree
============================

The macros stay where release 1.1 placed them. Each bank's two macros face
each other across channel A (banks 0 to 3) or channel B (banks 4 to 7) with
their pins in the channel, so the bank's gate stands in the channel at the
middle of its two clock pins. The ring gates stand in the channel between the
two ring macros, and the queue gates at the queue's west edge, beside its
clock pins. A bank or ring gate drives two 25 fF pins and about 15 um of
wire, a queue gate one pin.

No gate cell of the kit drives that load within the clock pin slew limit
(60 ps at TT). In the first layout (run 13) ``ICGx4`` of RVT drove the two
pins itself, took 113 ps and gave 207 ps of slew at SS, and the macros' clock
came 389 ps after the port. Each gate is therefore an ``ICGx2`` of LVT, which
drives one ``BUFx12f`` at the pins, the buffer that release 1.1 gave each
macro.

Release 1.1 took the macros' clock pins off the net before the tree was built
and gave each macro a buffer of its own on the input net of the flops' leaf
buffer nearest to it, so that it saw the flops' latency. The release does the
same with the gates: their clock pins are taken off before the tree is built,
and each gate is then hung on the input net of the leaf buffer nearest to its
macros. The two gates of the queue take the same net. The macros see the
flops' latency plus the gate's delay and the buffer's, less a leaf buffer's.

=====================================  =================  ====================
Figure                                 Release 1.1        Release 1.4, planned
=====================================  =================  ====================
macro clock pins, arrival at SS        283 to 297 ps      290 to 330 ps
flops, arrival at SS (own check)       274 to 308 ps      as release 1.1
skew                                   33.1 ps            within 60 ps
insertion, the highest                 308 ps             at most 340 ps
=====================================  =================  ====================


=================
7  Verification
=================

The locked testbench runs on the release's RTL and must pass every run with
release 1.1's cycle counts (1,504 strip and 1,500 list cycles). Sign-off
injects the following faults, each of which must fail the bench, with
release 1.1's four faults of the reset gates.

=========================================  ===========================================
Fault                                      Expected failure
=========================================  ===========================================
bank gate enable without the fill write    a filled vertex reads stale data
every gate enable one cycle late           reads and writes miss their edge
ring write clock gated by the ring's       stream beats are lost
read enable
=========================================  ===========================================

The third fault is put on the ring, because the queue's read gate opens in
every cycle in which its write gate does, so gating the queue's write clock
by its read enable changes nothing.

The project's own checks hold the routed block as they do the 1.0 GHz grade:
scan shift through every chain, the four-state reset check on the RTL and the
routed netlist with the macros behind their gates, the workload rate on the
routed netlist, insertion delay and skew to every flop and every macro clock
pin through its gate, the SLVT share, and the floorplan check against release
1.1's routed DEF (outline, pins, pin order, macro positions and
orientations). The clock-gating setup check of every gate at SS and its hold
check at FF are reported from the routed database.


============
8  Results
============

The figures below come from the clean ``make signoff`` of release 1.4
(``runs/017_release_1_4.rst``): layout run 15, its own checks (``make
lp-checks``, ``make lp-enable-check``) and its sign-off run 29, beside
release 1.1's sign-off run 32 of the same build. Every figure that
rests on the SRAMs' models, power, drop and every path through an SRAM, is an
estimate.

8.1  Power
----------

The following table gives sign-off's power figures for the whole workload
run at TT, with each SRAM's 1.5 mW in the macro part and the total.

==============================  ===========  ===========  ===========
Part                            Release 1.1  Release 1.4  Change
==============================  ===========  ===========  ===========
total (``power_mw``)            92.04 mW     54.36 mW     -37.69 mW
internal                        57.03 mW     19.49 mW     -37.53 mW
switching                       4.06 mW      3.90 mW      -0.15 mW
leakage                         2.46 mW      2.46 mW      0.00 mW
fixed SRAM power, 19 x 1.5 mW   28.50 mW     28.50 mW     \-
clock                           2.73 mW      2.42 mW      -0.31 mW
sequential                      5.25 mW      5.27 mW      +0.02 mW
combinational                   2.53 mW      2.56 mW      +0.03 mW
macro, with the fixed power     81.53 mW     44.10 mW     -37.43 mW
==============================  ===========  ===========  ===========

The first four parts add up to the total, and so do the last four. The goal
was at most 76.0 mW. The plan expected 54.5 mW (section 5), and sign-off
reads 54.36 mW, 21.64 mW under the goal. The macro part falls by 37.43 mW,
nearly all of it internal power, which holds the macros' clock pins. The plan
expected the clock tree and gates at 2.6 mW, the registers at 5.25 mW and the
logic at 2.55 mW; sign-off reads 2.42, 5.27 and 2.56 mW. The tree lost the 19
buffers that fed the macros at full rate and gained twelve gates and their
twelve buffers, which toggle their outputs only when open.

8.2  Power of each macro
------------------------

The table gives each macro's power from ``power/instances.tsv`` of both runs,
without the fixed 1.5 mW, and the share of workload cycles in which its
clock is open (for the two-port macros, the write clock's and then the read
clock's). With the 19 fixed 1.5 mW the sums are sign-off's macro parts.

=======================  ==============  ==============  ===============
Macro                    Release 1.1     Release 1.4     Gate open
=======================  ==============  ==============  ===============
bank 0 upper             2.438 mW        0.740 mW        25.8%
bank 0 lower             2.438 mW        0.741 mW        25.8%
bank 1 upper             2.434 mW        0.775 mW        27.5%
bank 1 lower             2.436 mW        0.776 mW        27.5%
bank 2 upper             2.434 mW        0.885 mW        32.2%
bank 2 lower             2.436 mW        0.886 mW        32.2%
bank 3 upper             2.434 mW        0.595 mW        19.7%
bank 3 lower             2.439 mW        0.598 mW        19.7%
bank 4 upper             2.431 mW        0.577 mW        19.0%
bank 4 lower             2.428 mW        0.576 mW        19.0%
bank 5 upper             2.428 mW        0.561 mW        18.4%
bank 5 lower             2.426 mW        0.559 mW        18.4%
bank 6 upper             2.425 mW        0.553 mW        18.2%
bank 6 lower             2.425 mW        0.553 mW        18.2%
bank 7 upper             2.424 mW        0.557 mW        18.4%
bank 7 lower             2.427 mW        0.558 mW        18.4%
ring upper               4.711 mW        0.620 mW        10.6%, 10.6%
ring lower               4.710 mW        0.619 mW        10.6%, 10.6%
queue                    4.712 mW        3.875 mW        81.0%, 82.4%
all 19                   53.04 mW        15.60 mW        \-
=======================  ==============  ==============  ===============

The plan expected 8.21 mW on the banks' clock pins, 0.97 mW on the ring's and
3.74 mW on the queue's (section 5). Sign-off's internal power of the macros,
which holds their clock pins, reads 8.25 mW, 0.97 mW and
3.74 mW.

8.3  Gate open shares
---------------------

``make lp-enable-check`` counts, on release 1.4's RTL in the locked workload
run, the ``clk`` edges out of scan shift at which each macro's enable and its
gate's enable are high (4,408 edges; the 5,183 ns window of section 1.2 holds
4,407 periods). The plan's figures are those of section
2.2, which the monitor computed from release 1.1's signals.

==================  ==============  ================  ================  =========
Gate                Macro enabled   Gate open, plan   Gate open, RTL    Share
==================  ==============  ================  ================  =========
bank 0              907             1,139             1,139             25.8%
bank 1              835             1,213             1,213             27.5%
bank 2              871             1,421             1,421             32.2%
bank 3              867             867               867               19.7%
bank 4              837             837               837               19.0%
bank 5              810             810               810               18.4%
bank 6              801             801               801               18.2%
bank 7              809             809               809               18.4%
ring write          466             466               466               10.6%
ring read           466             466               466               10.6%
queue write         3,017           3,570             3,570             81.0%
queue read          3,017           3,633             3,633             82.4%
==================  ==============  ================  ================  =========

Every gate opens in the cycles that the plan gave it, and no run of the
locked testbench finds a macro enabled behind a closed gate (12 runs, 0
misses). The copy whose bank gate misses the fill write counts 282 such
edges (``make lp-enable-check-bad``).

8.4  Clock tree and gates
-------------------------

The clock check on the extracted routes at SS reads an insertion of 261.5 to 320.7 ps (mean 274.7 ps) to the 10,234 flops and 22 SRAM clock pins, with 59.2 ps of skew, the SRAM pins at 293.3 to 320.7 ps. The gate
report reads each gate's clock, its output and the macro pins it drives, and
the clock-gating checks of every gate.

====================================  =======  =======  ==============  =======  =======
Gate                                  Clock    Output   Macro pins      Setup    Hold
                                      (ps)     (ps)     (ps)            SS (ps)  FF (ps)
====================================  =======  =======  ==============  =======  =======
``u_banks.g_bank[0].u_clock_gate``    224.4    250.2    297.9-298.3     403.7    107.8
``u_banks.g_bank[1].u_clock_gate``    241.4    268.4    316.1-317.0     420.2    113.6
``u_banks.g_bank[2].u_clock_gate``    240.5    267.1    314.4-315.2     496.0    115.8
``u_banks.g_bank[3].u_clock_gate``    234.0    258.0    305.1           485.1    126.0
``u_banks.g_bank[4].u_clock_gate``    244.1    271.4    319.6-319.7     498.2    123.4
``u_banks.g_bank[5].u_clock_gate``    245.0    272.4    320.4-320.7     477.4    139.1
``u_banks.g_bank[6].u_clock_gate``    242.4    268.5    316.2-316.3     433.4    127.7
``u_banks.g_bank[7].u_clock_gate``    241.3    267.1    314.8-314.9     464.2    157.8
``u_fetch.u_ring_write_gate``         231.5    257.0    304.3-305.1     678.5    133.8
``u_fetch.u_ring_read_gate``          231.4    257.3    305.2-305.9     533.5    130.6
``u_queue.u_store_write_gate``        233.2    260.1    294.1           838.0    106.1
``u_queue.u_store_read_gate``         233.2    259.8    293.3           645.2    112.0
====================================  =======  =======  ==============  =======  =======

The read and write clocks of each two-port macro arrive within 1.0 ps of each
other at SS (limit 10 ps, finding 31 of the design review). The tightest
enable, bank 0's, keeps 403.7 ps of setup at SS, about half of the 790 ps that
section 3.2 expected of the register enables. The gates' clocks arrive 224 to
245 ps after the port, 17 to 37 ps before the earliest flop. Section 8.7
traces the bank enables' paths. The tightest hold at FF is 106.1 ps, at the
queue's write gate, against the 10 ps that section 3.3 asks.

8.5  Static drop
----------------

At the new power sign-off's static drop reads 1.122% (7.86 mV) on VDD and
1.334% (9.34 mV) on VSS, both at the queue macro, against release 1.1's
1.950% and 1.580% and the limit of 3%. The queue macro is the one SRAM whose
clocks stay open in most cycles, and it draws 3.9 mW of the SRAMs' 15.6 mW
besides their fixed power. Both figures are estimates on the SRAMs' power.


8.6  Global-route edges over capacity
-------------------------------------

Global routing of layout run 15 ended with 39 gcell edges one track over the
capacity derated by 25%, all on M6 and all with free tracks, and detailed
routing left no marker. ``lp/layout_trace.tcl`` read the congestion report of
that route together with the guides, the power grid and the netlist of the
stage's database (``5_1_global_route.odb``). It classed each net that the
report lists at an edge by its driver and loads, walking back through repair
buffers. The report lists 270 nets at the 39 edges, 202 of them distinct.

The gcells are 0.57 um square, so an M6 edge holds 8 or 9 tracks and 6 after
the derate. Every edge lies within 1.5 um of the vertical edge of a macro, and
38 of them lie on the first to third gcell boundary over the macro. Over the
macros M6 is the only horizontal routing layer, because M1 to M4 are blocked
there and M5 and M7 run north and south. A net that crosses a macro east or
west must therefore be on M6 by the macro's edge, where it shares the 6
tracks with the nets that leave the pins on that edge. The following table
groups the edges by place. A net that crosses several edges is counted at
each.

=================================  =====  ==============  ==============  =====  ==========================================
Place                              Edges  x (um)          y (um)          Nets   Nets listed, by kind
=================================  =====  ==============  ==============  =====  ==========================================
C2 west edge, banks 0 to 2 high    18     104.88 to       53.58 to        123    79 bank read data (68 of bank 2),
                                          106.59          91.20                  30 crossbar selects from channel A,
                                                                                 5 AXI read address, 6 fill and ring
                                                                                 write data, 3 others
C3 east edge, banks 4 and 5 low    12     137.37 to       55.86 to        84     28 bank read data, 16 AXI read address,
                                          138.51          76.38                  14 crossbar, 10 fill write data,
                                                                                 9 queue head to the bank compares,
                                                                                 7 others
C4 west edge, banks 5 and 6        2      152.76 to       82.65 to        16     14 crossbar selects to the lane
                                          153.90          83.22                  registers, gated clock and chip
                                                                                 enable of bank 5
queue macro, both edges            4      117.42 to       25.08 to        28     25 lookup, 3 other logic
                                          125.97          27.36
high ring macro, west edge         3      41.04 to        111.72 to       19     9 ring write data, 8 decoder,
                                          41.61           117.42                 2 decoder clock
=================================  =====  ==============  ==============  =====  ==========================================

The bank read data set most of the overflow, with 107 of the 270 nets listed.
Twelve of the 18 edges at C2 lie between y 84.36 and 91.20 um, along the read
pins of the high macro of bank 2 (y 83.2 to 92.3 um). Its read nets rise to
M6 at the pins and are joined there by the read nets of the low macro of bank
2, which come across channel A. The crossbar select cells that the placer put
in channel A (x 98 to 103 um) drive their next level in channel B, which adds
30 nets at C2 and 14 at C3. The next largest group is the read address of the
AXI unit, 17 nets whose registers stand in the west (x 10 to 26 um, y 60 to
80 um) and which cross the whole cluster to the address pins on the north
edge at x 144 to 185 um. The bank fields of the queue head reach the bank
compares in channel B across C3, and the fill write data reach the write pins
of the macros.

The power grid sets one edge. Only one of the 39 edge rows meets an M6 strap
pair (x 104.88 um, y 61.56 to 62.13 um), where the derated capacity falls from
6 to 3 tracks, and the M5 and M7 straps take no M6 track. The clock trunk rule
adds to one edge, at the high ring macro (y 111.72 to 112.29 um), where 5 nets
fill 7 tracks because the gated clock trunk of the decoder
(``clknet_0_u_decoder__01436_``) has double spacing. At C4 the report also
lists the gated clock and the chip enable of bank 5, which reach the macro
pins on M4 in the same gcells. Four edges read a usage equal to their capacity
(7 or 9 tracks), and the router still counts each of them one track over.

No edge lies inside the corner of the register file (x 0 to 60 um, y 0 to
80 um). The nearest are the three at the high ring macro, 31.7 um north of
it. Of the 270 nets listed, 24 start inside the corner: 21 from the AXI
address registers and 3 from two cells of top-level logic beside the fill
engine (x 33 to 35 um, y 39 to 43 um) that drive the bank compares. Inside the
corner the busiest M6 edge carries 6 nets (x 45.60 um, y 17.10 to 17.67 um).
Of its 14,805 M6 edges, 19 carry 6 nets and 159 carry 5, so M6 in the corner
reaches its derated capacity at 19 edges and exceeds it at none.

The count of edges moves between routes of the same database. The trace
script routed the stored database again on four threads and ended with 22
edges at the same kinds of place: 12 at the west edge of C2, 4 at the east
edge of C3 (one of them at bank 6), 4 at the ring macro and 2 at the queue
macro, none in the corner. A change to the layout is therefore better judged
by where its edges lie than by their number. The detailed routes on M6 at
these edges were not examined, since detailed routing closed with no marker.

8.7  Enable timing of the bank gates
------------------------------------

The bank gates' enables keep 403.7 to 498.2 ps of setup at SS in the gate
report (section 8.4), against the 790 ps that section 3.2 expected. The paths
were traced by ``lp/layout_trace.tcl`` on the routed database of layout run 15
(``5_3_finish.odb``), extracted as the gate report extracts it, with the
release's SDC at SS. The same trace with the SS parasitics of sign-off run 29
reads 408.2 ps at bank 0, and the timing of that run reads 408.1 ps.

The worst path of all eight bank gates starts at ``u_axi.rvalid_q``, the
read-valid register of the AXI unit at the north edge, and passes through the
fill write term of the enable, not through the queue head registers that the
plan counted. The fill write valid is not a register, as section 2.2 took it
to be. It is the AND of ``rvalid_q``, ``rready_seen_q`` and the read ID
compare (``rid_q`` equal to 1), made in the AXI unit, and one net carries it
to the bank logic of both channels. The following table gives the path of
bank 0 as the timer reports it, with the 5% derate.

============================================  =======================  ============  ======  ======  ========
Pin                                           Cell                     x, y (um)     Wire    Cell    Arrival
                                                                                     (ps)    (ps)    (ps)
============================================  =======================  ============  ======  ======  ========
``u_axi.rvalid_q$_DFF_P_/CLK``                seven tree buffers       135.9, 132.2  \-      \-      283.2
``u_axi.rvalid_q$_DFF_P_/QN``                 ``SDFHx1_ASAP7_75t_R``   135.9, 132.2  \-      106.6   389.8
``_6631_/Y``                                  ``NOR2x1_ASAP7_75t_R``   136.2, 131.6  0.1     28.8    418.7
``_6633_/Y``                                  ``AND3x1_ASAP7_75t_L``   135.8, 130.8  0.1     38.3    457.2
``rebuffer571/Y``                             ``INVx3_ASAP7_75t_R``    136.1, 130.8  0.1     28.8    486.0
``rebuffer572/Y``                             ``BUFx3_ASAP7_75t_R``    140.9, 69.8   6.6     65.4    558.0
``u_banks._0284_/Y``                          ``OR3x1_ASAP7_75t_R``    98.5, 61.7    10.1    78.8    646.9
``rebuffer1074/Y``                            ``INVx1_ASAP7_75t_R``    99.2, 60.1    0.3     26.3    673.5
``rebuffer1075/Y``                            ``INVx1_ASAP7_75t_R``    99.7, 59.8    0.1     48.4    722.0
``rebuffer1077/Y``                            ``INVx1_ASAP7_75t_R``    100.8, 59.0   0.3     83.8    806.1
``u_banks.g_bank[0].u_clock_gate._03_/Y``     ``AO21x1_ASAP7_75t_R``   101.4, 57.6   0.3     45.7    852.1
``u_banks.g_bank[0].u_clock_gate._04_/Y``     ``AO221x1_ASAP7_75t_R``  102.0, 57.9   0.0     35.3    887.5
``u_banks.g_bank[0].u_clock_gate.u_icg/ENA``  ``ICGx2_ASAP7_75t_L``    97.9, 61.2    0.2     \-      887.7
============================================  =======================  ============  ======  ======  ========

The NOR and the AND decode the fill beat (67.4 ps). The inverter and the
buffer carry it 65.8 um south to channel B and 55.2 um west across both
channels, to nine loads in the bank logic and the fill engine (110.9 ps,
16.8 ps of it on the wires). The OR3 compares the fill bank with bank 0. Its
output, the fill term of the bank, also selects the seven address bits of the
bank and drives the write enable of its macros. The layout buffered that net,
13 loads at its widest, with a chain of three inverters, and the AO21 of the
gate hangs on the last of them beside ``we_in`` of the high macro (159.5 ps).
The AO21 and the AO221 join the fill term with the terms of the three lanes
(81.3 ps).

The clock pin of the gate is reached through six tree buffers and sees the
edge at 190.7 ps at SS with the early derate. The gate hangs on the output of
``clkbuf_4_4__f_clk``, which feeds leaf buffers, while ``rvalid_q`` sits on a
leaf seven buffers down another branch. With 11.5 ps of common-path
pessimism returned, the edge at the gate leads the edge at the launching
register by 81.0 ps. The following table compares the budget of the plan
with the path of bank 0, in the derated terms of the timer.

=============================================  ========================  ===============================
Term                                           Plan (sections 3.1, 3.2)  Layout run 15, bank 0
=============================================  ========================  ===============================
clock period                                   1,176 ps                  1,176 ps
setup uncertainty                              35 ps                     35 ps
lead of the gate's edge over the register's    75 ps                     81.0 ps
enable setup time of the gate                  80 ps                     51.8 ps
left for the path from the register's clock    986 ps                    1,008.2 ps
start point                                    queue head register       ``u_axi.rvalid_q``
cells after the register                       a compare and an OR       10
path from the register's clock pin             157.5 ps (150 ps          604.5 ps
                                               before the derate)
setup slack at SS                              828.5 ps (790 ps          403.7 ps
                                               before the derate)
=============================================  ========================  ===============================

The enable keeps 403.7 ps and not 790 ps because its path is 447.0 ps longer
than the plan allowed. The clock and the setup time nearly cancel, with the
edge at the gate leading by 6.0 ps more than planned and the setup taking
28.2 ps less. The path is long for three reasons. It starts at a decode of
three AXI registers about 120 um of wire away, not at a register beside the
banks. Its bank term is shared with the address select and the write enable
of the macros, whose buffering it waits for. And the clock to output of a
register (95 to 107 ps at SS) alone takes most of the 150 ps that the plan
gave the whole path.

The path that the plan counted keeps more. The tightest path from the queue
head registers to each bank gate keeps 490.3 to 648.4 ps. At bank 0 it starts
at ``u_queue.head_needed[1]`` and takes 369.5 ps from the clock pin, through
a ``HB1xp67`` delay cell (82.8 ps), an inverter with seven loads (93.4 ps) and
the AO221 (84.9 ps). Across the eight gates the worst paths from ``rvalid_q``
pass 7 to 10 cells. Every enable keeps over 400 ps, so nothing changes in this
release. Taking the fill term from a register beside the banks would remove
the decode and the long wire from the AXI unit (178.3 ps), but that was not
tried.
