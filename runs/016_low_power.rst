.. ----------------------------------------------------------------------------
.. 016_low_power.rst : layout runs 13 to 15, release 1.4
.. ----------------------------------------------------------------------------

##############################################
Run 016: Release 1.4, gated SRAM clocks
##############################################

Release 1.4 is release 1.1's copy with twelve clock gates on the SRAM clock
pins (``lp/rtl.patch``), synthesized and laid out anew in release 1.1's
outline, pins and macro places (``make lp-route``). The plan is the
Gardiner-PA Low-Power Release document. Three layouts were built. Run 13 was
the first, started while the plan's review was still open, run 14 answered
its clock tree and run 15 its routing markers. The whole flow takes 3 to 4
minutes on 8 threads.


===============================
1  Run 13: gates driving macros
===============================

Each gate was given the ``ICGx4_ASAP7_75t_R`` master and drove its two macro
clock pins itself, hung on the input net of the leaf buffer nearest to it.
After the tree and its repair, the clock check on the placed database
(``flow/checks/clock_tree_check.tcl``) read the following.

.. code-block:: text

   clock check: insertion 275.4 to 388.7 ps, mean 284.3 ps, limit 350 ps
   clock check: skew 113.3 ps, limit 80 ps
   clock check: macro 324.3 to 388.7 ps

The clock path to bank 5 showed the cause. The gate's output carried 52.6 fF
(two 25 fF pins and the wire across channel B) and took 113 ps with 207 ps of
slew at SS (slew, delay and arrival in ps below).

.. code-block:: text

   52.7    9.0 1391.6 ^ u_banks.g_bank[5].u_clock_gate.u_icg/CLK (ICGx4_ASAP7_75t_R)
  207.3  113.1 1504.7 ^ u_banks.g_bank[5].u_clock_gate.u_icg/GCLK (ICGx4_ASAP7_75t_R)
  156.2    7.8 1512.5 ^ u_banks.g_bank[5].u_low.u_macro/clk (fakeram7_128x64)

No gate cell of the kit drives that load within the 60 ps clock pin slew
limit at TT. The largest, ``ICGx8DC`` of LVT, would still give about 85 ps at
SS. The layout routed with +41.3 ps of setup and +15.5 ps of hold at FF in
the layout tool's timer, but was not taken further.


==========================================
2  Run 14: gate, buffer and a shared tap
==========================================

Each gate became ``ICGx2_ASAP7_75t_L``, driving one ``BUFx12f_ASAP7_75t_L``
at its macros' pins, the buffer that release 1.1 gave each macro, and the two
gates of each two-port macro were hung on the same tree net. The table gives
the clock figures at SS on the routed database.

=======================================  ===============  ===============
Figure                                   Run 13 (placed)  Run 14 (routed)
=======================================  ===============  ===============
gate delay, clock pin to output          113 ps           24 to 27 ps
macro clock pins, arrival                324 to 389 ps    293 to 321 ps
insertion, all sinks                     275 to 389 ps    262 to 321 ps
skew, own check                          113.3 ps         59.2 ps
read and write clocks of one macro       not checked      0.8 to 1.0 ps
gate enable setup at SS, worst           \-               +403.7 ps
gate enable hold at FF, worst            \-               +106.1 ps
=======================================  ===============  ===============

The macros still see their clock about 30 ps after the mean of the flops,
since a gate and a buffer follow the tap where release 1.1 had one buffer.
The insertion limit keeps 29 ps and the skew limit 21 ps in the own check.

Sign-off's timing, clock, power and drop groups (sign-off run 26, ``--only
slack,clocks,electrical,power,ir``) passed on run 14 with these figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 363 s
   PASS  power        4 of 4 items passed, 808 s
   PASS  ir           2 of 2 items passed, 999 s
   PASS  clocks       16 of 16 items passed, 1038 s
   figures: power_mw=54.356 period_ns=1.176 setup_slack_ns=0.066744 hold_slack_ns=0.014715

Power fell from 92.04 mW to 54.36 mW, against the plan's 54.5 mW. But the
hold ECO of the routed block left six markers on M4 at the high ring macro's
west pins, and the flow went on to write the GDS.

.. code-block:: text

   hold eco: u_fetch.u_ring_high.u_macro/wdata_in[22]         hold   12.1 ps, setup  849.1 ps, hold_eco_212956
   [WARNING DRT-9910] 6 violations are left after 6 rounds; this layout does not close.
   violation type: Short
       srcs: net:VDD net:hold_eco_net_212555
       bbox = (41.5680, 111.6470) - (41.5930, 111.6490) on Layer M4

The global route of the frozen flow puts V4 strips along every macro edge so
that the router reaches the register files' pins on M4 from outside, and the
detailed route takes them off again. The hold ECO's own routes ran without
them, and its net to ``wdata_in[22]`` landed on the pin inside the margin of
the macro's obstruction. A whole sign-off started on run 14 was stopped for
this after its first twelve groups had passed.


================================
3  Run 15: strips for the ECO
================================

With ``HOLD_ECO_EDGE_STRIPS`` set in ``lp/settings.mk``, the hold ECO
(``grade/finish.tcl``) puts the strips back around its routes and removes
them after. The other layouts leave the variable unset. The layout changed
from the finish stage on, and its figures equal run 14's.

=================================  ==========  ==========
Figure                             Run 14      Run 15
=================================  ==========  ==========
setup at SS, layout tool           +58.2 ps    +58.2 ps
hold at FF, layout tool            +15.6 ps    +15.6 ps
hold delay cells of the ECO        9           9
markers after the ECO              6           0
cells, area                        53,708,     53,708,
                                   8,032.6     8,032.6
                                   um2         um2
=================================  ==========  ==========

Run 15 is the release's layout.


===============
4  Unchecked
===============

The first layout was started before the plan's review had come back, and the
review's findings 31 to 39 were answered on runs 13 and 14. Global routing
left 39 M6 edges over the capacity derated by 25%, all with free tracks,
which were not traced further. The hold ECO's failure to stop on its own
markers was found in the log, not by the flow, which writes the GDS whatever
the router reports.
