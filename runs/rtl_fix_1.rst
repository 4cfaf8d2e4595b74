.. ===========================================================================
.. rtl_fix_1.rst    Layout of both levels with the seven RTL mends
.. ===========================================================================

Layout of both levels with the seven RTL mends (rtl_fix_1)
==========================================================

Directed simulations at the ports found seven RTL faults after the second
release run of 1.1: the TAP's BIST start with tck stopped in
Run-Test/Idle, the engine's ctl_release while out_ready is low, a burst
kept open through withdrawn acceptance, LOOP_MAX wrapping, STATUS views
cleared by hresetn, the weight bank's pins cleared between clk edges, and a
refused weight write turned into OKAY by rst_n. They were mended in
61500e1, 11acbb9 and 6328c44, with one test each in c3da64f (review row
C-18). The fault in fdc_engine changes the engine, so both levels were laid
out again from synthesis, not patched.

This is a development run in the working build folder, not a release run
from a fresh clone. The engine's stages were made at b147ec0; its inputs
are the same at every later commit of the run (make's stamps compare
content). The top's stages were made at c3da64f. The only later change
that the top's synthesis stamp lists is the bench list of
designs/fdc_top.json (back to twelve runs in 95effe2), which synthesis does
not read, so a plain make at the run's final commit would synthesize and
lay out the top again. The engine's sign-off ran at 95effe2, and the
top's sign-off and the own checks at ff66747, which changes only the
engine's recorded figures. The flow's
thread counts are fixed (4, and 8 for routing and the ECO rounds).

1. Stops
--------

The engine's timing-driven global placement stopped deterministically on
the new netlist with RSZ-2008, in the placer's rebuffering of a reset fanout
buffer. Holding the reset and test nets dont_touch, keep_resize 0, other
reweighting and disabled buffer pruning stopped the same way, so the flow
now places again without timing weights when RSZ-2008 stops it (5aa6386).
The engine's 3_place then read -0.010 ns after the placement repairs. The
top's global placement ran timing-driven.

The engine's first ECO round then stopped with ODB-0373 at net4537, a
diode-held net that antenna repair tried to connect. Antenna repair at both
levels now frees every diode-held net and holds it again after
(flow/lib/diode_hold.tcl, b147ec0), and the round was run again from
6_final. It took 74 minutes, most of it in detailed routing with lingering
violations and its antenna rounds.

2. Times
--------

The stages' end times (UTC, 2026-12-28) are listed below, from the logs'
file times.

==============================================  ==========
Step                                            Ended
==============================================  ==========
engine synthesis to 6_final                     08:25
engine 7_eco (first try, ODB-0373)              09:10
engine 7_eco to 10_eco, GDS and views           10:58
top synthesis and floorplan                     14:35
top placement (3_place)                         14:47
top tree stage (4_cts)                          14:57
top detailed routing and 6_final                15:41
top ECO rounds 7_eco and 8_eco                  17:53
top local rounds 9_eco and 10_eco, GDS          18:10
engine sign-off (signoff run --record)          14:59
top sign-off (signoff run)                      19:15
==============================================  ==========

3. Engine
---------

fdc_engine passes sign-off at 95effe2: the run with --record renewed the
figures in runs/signoff.csv, and every check passed (29; frozen,
rebuilt, levels, faults and record not applicable). A first run at
b147ec0 had passed every check but the record, since the fault's mend
moved the synthesized cells from 32,026 to 32,776 and the cell area by
more than 2%.

=====================================  ============  ============
Figure                                 release_1_1b  rtl_fix_1
=====================================  ============  ============
Setup slack, every mode and corner     +0.236 ns     +0.143 ns
Hold slack, every mode and corner      +0.082 ns     +0.081 ns
Synthesized cells                      32,026        32,776
Logic cells (sign-off's count)         24,516        24,942
Power, workload, typical               30.82 mW      30.63 mW
DRC                                    clean, 612 s  clean, 593 s
=====================================  ============  ============

4. Top
------

The top's flow reports read as below, against a development run of the
same top RTL that used the engine's 6_final views (worst setup and hold
slack in the flow's reports, which mix the modes).

==========  ====================  ====================
Stage       rtl_fix_1             6_final views
==========  ====================  ====================
3_place     -0.602 / -0.669 ns    -1.617 / -0.577 ns
4_cts       -0.355 / +0.026 ns    -0.593 / +0.031 ns
6_final     +0.603 / -0.495 ns    +1.150 / -0.486 ns
7_eco       -2.702 / -0.656 ns    -1.618 / -0.369 ns
8_eco       -3.410 / -0.423 ns    -2.119 / -0.661 ns
9_eco       -0.972 / +0.080 ns    +0.079 / +0.080 ns
10_eco      -1.017 / +0.082 ns    +0.111 / +0.081 ns
==========  ====================  ====================

In 9_eco the worst path ran from
u_weight_sweep.u_spectrum_delay.captured[0][2] to
u_weight_sweep.u_products.right_b[0][36] through 34 rebuffer cells in a
row (6.878 to 10.727 ns of arrival), left by the setup repairs of the ECO
rounds, which do not remove such chains as placement and the tree stage
do. The second local round's setup repair then stopped at its first move
with RSZ-0074 (net _17630_), which the round catches and logs, so the
chain stayed:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_57327_/Y' and
   net '_17630_' at grid (1414800, 464400): found route to 1 pins, expected 2
   eco_local: setup repair stopped: RSZ-0074

The top's sign-off (signoff run on 10_eco at ff66747, from 18:13) printed:

.. code-block:: text

   OPEN  slack        52 of 57 items passed
     fail setup/func/slow_1p08V_125C: -1.0253 ns (at least 0),
          u_weight_sweep.u_spectrum_delay.captured[0][80]$_SDFFCE_PN0P_/Q to
          u_weight_sweep.u_products.right_b[0][36]$_DFFE_PP_/D; 18 of 9078 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.022783 ns (at least 0),
          u_weight_sweep.wt_mem_wdata[59]$_DFFE_PP_/Q to u_sram_weight.u_macro/A_DIN[59]
     (setup the same in mbist, hold the same in shift and mbist)
   OPEN  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 174.19 ps (at most 150),
          u_weight_sweep.u_spectrum_delay.dly_mem_we[1]$_DFF_PN0_/CLK; 1 of 3631 pins over
   FAIL  crossings    9 of 10 items passed
     fail qualified/u_registers.channel_data: u_registers.channel_error,
          u_registers.bus_state: matches no crossing that an earlier entry has not taken
   FAIL  electrical   28 of 29 items passed
     fail pending/*: nothing fails under the pending row fdc_top:electrical: remove the row
   FAIL  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught

The verdict line: SIGNOFF FAIL fdc_top (not signed off): 25 passed;
failed: mutants, crossings, electrical; open: slack, clocks, record; not
applicable: frozen, rebuilt, faults. DRC was clean in 3,697 s, and LVS,
antenna, IR (0.34% VSS, 4.05 mV), gatesim (24 of 24), power (145.97 mW),
coverage (98.3% of lines, 97.4% of branches) and the other checks passed.
Sign-off counts 47,743 placed cells and 32,802 logic cells.

The three failures came from the project's configuration and tests, and
each passes in a run of that check alone after its fix. The crossing list
still named u_registers.channel_error, which the channel mend removed
(9349f4b; crossings 10 of 10). The electrical row of signoff/pending had
nothing left under it and was removed (electrical 28 of 28). The mutants
scored 25 of 30, and a new check in the framing run catches survivor 20
from legal traffic (76755dd; signoff run --only
lock,design,bench,mutants,coverage: 26 of 30, 86.667%, control 15 of 20).
The whole sign-off was not run again after these fixes.


5. Own checks
-------------

make signoff-checks ran at ff66747 beside the top's sign-off, once its
extraction existed. All of them finished:

=========================  ========  =============================================
Script                     Result    Figures
=========================  ========  =============================================
check-scan-shift           PASS      engine chains 923 and 919, 12 top chains
                                     (923 and 919 through the engines, 1,661,
                                     1,660, 167, 143), 403 top reset nets probed
check-four-state           PASS      no unknown control output at either level
check-netlist-bist         PASS      all 20 SRAMs, flat top with engine netlists
check-power                PASS      idle 6.0% (15%), single-branch 76.4% (80%),
                                     165.6 mW of standard cells at full load,
                                     95.6% of flip-flops gated (90%)
check-sram-enable          PASS      0 of 20 SRAMs enabled in idle, 0 of
                                     u_eng_xb's 4 banks in single-branch
check-flat-timing          FAIL      insertion 4.487 ns (5.1), spread 1.535 ns
                                     (0.7), pair skew 1.139 ns (0.7), across the
                                     boundary 0.542 ns; setup -1.025 ns, hold
                                     -0.023 ns (fast)
check-engine-model         PASS      func, shift and mbist, every pin between
                                     0.017 ns pessimistic and 0.018 ns
                                     optimistic (bounds 0.15 and 0.05 ns)
check-ir                   PASS      engine 0.05% (0.6%), top 0.34% VSS
                                     (4.05 mV), 0.30% VDD (1.0%)
check-tm2                  PASS      0 violations, closest 5.3 um
=========================  ========  =============================================

Flat timing's latest sinks are the delay banks' control registers
(u_weight_sweep.u_spectrum_delay.dly_mem_we[0] at 4.487 ns slow), and the
worst timed pair runs to them from the reset retiming flip-flop
u_rst_sweep.held, against 1.024 ns of spread in release_1_1b. Their clock
paths were not read. make flow-ci passed on a fresh clone of 22c7246.

6. Not done
-----------

The top's slack and clock slew misses are not mended, the whole sign-off
was not repeated after the configuration and test fixes, flat timing
fails on the clock spread, and the run was not made from a fresh clone. A running
sweep still completes its writes in the two or three clk edges before its
own reset asserts, with inputs from logic that rst_n may already have
cleared, and no test covers this.
