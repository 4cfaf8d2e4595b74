.. ===========================================================================
.. skew_mend.rst    The top's clk sinks balanced in its local ECO rounds
.. ===========================================================================

The top's clk sinks balanced in its local ECO rounds (skew_mend)
================================================================

The layout with the seven RTL mends (runs/rtl_fix_1.rst,
runs/rtl_fix_2.rst) read a flat arrival spread of 1.442 ns and a skew on
timed pairs of 1.051 ns, against 1.024 ns and 0.802 ns in release_1_1b and
0.7 ns in the requirements. This run redoes the top's local ECO rounds from
rtl_fix_2's 10_eco and its sign-off extraction, with a new third round
(11_eco) that balances the clk sinks and three more rounds (12_eco to
14_eco). The top's final stage is now 14_eco.

It is a development run in the working build folder, not a release run
from a fresh clone. The engine's stages and views are rtl_fix_1's (made at
b147ec0). The top's stages up to 10_eco are rtl_fix_2's (9_eco and 10_eco
made at b026603); every edit of this run is gated to 11_eco or later, so
those rounds are what the run's commits make from the same 8_eco. 11_eco,
12_eco and 13_eco ran with the code of 1d244e2 and 14_eco with that of
2561fd5 (threads 4, and 8 for the rounds).

1. Cause
--------

A timing session on rtl_fix_2's sign-off extraction that lists every
sink's arrival (slow, flat) showed the late sinks behind a few clk nets
beside the spectrum delay banks that were routed round the SRAMs with
several times the wire that their pins need, since the route stage:

==================  ===============  ==================================  ===========
Net                 Wire (10_eco)    Far load                            Wire delay
==================  ===============  ==================================  ===========
clktop_y442_net     2,064 um         four SRAM pin buffers (buf_8) at    0.38 ns
                                     the clock pins of u_sram_weight
                                     and u_sram_delay1
clktop_y409_net     1,479 um         clk_sink_buf_1 (dly_mem_we[0])      0.30 ns
clktop_x459_net     1,759 um         _74745__clone2 to clone4 (delay     0.28 ns
                                     bank capture registers)
==================  ===============  ==================================  ===========

The slow edge at each far load made its cell slower still: the SRAM pin
buffers, which the earlier rounds' SRAM pin rule had put at the clock pins,
took 0.69 ns. dly_mem_we[0] arrived at 4.392 ns, the capture registers at
up to 4.19 ns and both SRAMs at 4.02 ns, against a median of 3.38 ns.
The paths into dly_mem_we[0] carried ten hold buffers sized to its late
clock, and the misses that 11_eco of rtl_fix_2 had met with late capture
clocks were launched by the late capture registers and SRAMs.

2. Rounds
---------

Worst setup and hold slack (ns) on sign-off's extraction of each stage
(func, slow and fast, the top with the engine models):

========  =================  ==============================================
Stage     Setup / hold       Edits
========  =================  ==============================================
10_eco    -0.259 / +0.074    (rtl_fix_2)
11_eco    -0.132 / +0.077    clock balance: 8 far loads on nets of their
                             own (3 gates onto clktop_x468_net and
                             clktop_x486_net, the 4 SRAM clock pins through
                             2 or 3 buf_16 from clktop_x414_net, their
                             buf_8 taken out, clk_sink_buf_1 through 2
                             buf_16 from clktop_x432_net); 2 MBIST
                             registers behind a buf_2; 3 weak drivers
12_eco    -0.059 / +0.077    1 weak driver
13_eco    -0.018 / +0.077    1 weak driver (captured[0][83]/Q)
14_eco    +0.155 / +0.077    u_weight_sweep.u_products.right_b[0][50]'s
                             clock pin moved from _74743__clone29_net to
                             _74743__clone6_net (19 um), from 3.41 to about
                             3.64 ns (round's times, about 0.17 ns after the
                             flat ones), next to right_b[0][40] to [49]
========  =================  ==============================================

Trials not kept: routing the long nets again with their pins unchanged
gave the same wire (clktop_y442_net 2,079 um); a buf_16 beside the net's
own driver for the far loads without a nearby source made
clktop_x405_net 2,655 um and the spread 1.442 ns; a 14_eco that only
mended weaker drivers (an xor2_1 at 0.661 ns) read -0.031 ns. The late
capture clocks of rtl_fix_2's 11_eco are no longer made; their script is in
flow/retired/capture_delay.tcl.

3. Sign-off
-----------

fdc_engine: signoff run --record at 1d244e2 on rtl_fix_1's 10_eco,
unchanged: SIGNOFF PASS, 29 checks, setup +0.143 ns, hold +0.081 ns; its
figures in runs/signoff.csv did not change.

fdc_top: signoff run --record at 2561fd5 on 14_eco, from 04:59 to
06:07 UTC. The verdict line:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 131 s
         fail fanout/func/slow_1p08V_125C: 3 pins over; worst clktop_x414/X 12 (at most 8),
              clktop_x468/X 10 (at most 8)
   SIGNOFF FAIL fdc_top (not signed off): 29 passed; failed: electrical;
   not applicable: frozen, rebuilt, faults, record

The fanout items fail in every mode and corner: the clock balance moved
loads onto clock buffer nets with no bound on their fanout. Every other
check passed, and --record wrote the run's figures to runs/signoff.csv:

=====================================  ===============  ===============
Figure                                 rtl_fix_2        skew_mend
=====================================  ===============  ===============
Setup slack, every mode and corner     +0.016 ns        +0.155 ns
Hold slack, every mode and corner      +0.082 ns        +0.081 ns
Worst clock pin slew, typical          133.28 ps        119.93 ps
Port skew at the clk port registers    0.210 ns         0.115 ns
Placed cells (sign-off's count)        47,344           47,347
Cell area                              679,135 um2      679,607 um2
Power, workload, typical               145.93 mW        146.01 mW
IR drop                                0.34%            0.34% (4.05 mV)
DRC                                    clean, 3,853 s   clean, 4,087 s
LVS                                    pass             pass
=====================================  ===============  ===============

4. Flat timing
--------------

make check-flat-timing at 2561fd5 on the engine's 10_eco and the top's
14_eco with sign-off's extraction (slow corner, func; the other modes
read the same clock figures):

==========================  ========  ==========  ===========
Figure                      Limit     rtl_fix_2   skew_mend
==========================  ========  ==========  ===========
Insertion, latest sink      5.1 ns    4.392 ns    3.927 ns
Arrival spread              0.7 ns    1.442 ns    0.863 ns
Skew on timed pairs, setup  0.7 ns    1.051 ns    0.574 ns
Skew on timed pairs, hold   0.7 ns    1.051 ns    0.584 ns
Pairs across the boundary   0.7 ns    0.544 ns    0.430 ns
Arrival spread, fast        0.7 ns    0.805 ns    0.450 ns
==========================  ========  ==========  ===========

The earliest sinks are u_mbist.bist_done[11] and engine_results (3.064
ns, behind the new buf_2) and the engines' capture_a[49] (3.069 ns); the
latest are u_weight_sweep.u_spectrum_delay.captured[0][128] to [139]
(3.93 ns) under _74747__clone2, whose net (clktop_x405_net) is one of the
detoured ones and had no clock buffer of its gating within 150 um. The
engine alone spans 0.713 ns, so the spread stays over 0.7 ns without a
change inside the engine.

5. Not run
----------

The other own checks (make signoff-checks: scan shift, four-state,
netlist BIST, power, SRAM enables, engine model, IR, TopMetal2 spacing)
were not run on 14_eco, make views was not run from it, and no layout
round mended the fanout: the session's time ran out during the sign-off.
The hand-off views are still those written from rtl_fix_2's 11_eco at
7e1f2f3. The layout picture is runs/img/fdc_top_14_eco.png.
