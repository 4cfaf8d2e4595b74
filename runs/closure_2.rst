.. ===========================================================================
.. closure_2.rst    Closure runs, second attempt at both levels
.. ===========================================================================

Closure runs, second attempt at both levels
===========================================

This record covers the runs of commits f75d6ac and 7cdd98d: why the flow
was changed before both levels were laid out again, what each change gave
at the stage where it was judged, and the state in which the runs stood at
the landing. Each run is a row of runs/runs.csv. Figures are the slow
corner's unless a row says otherwise.

1. Estimates against sign-off's extraction (run rc_corr_1)
----------------------------------------------------------

The engine of engine_clk_1 read -0.115 ns at its tree stage and +0.958 ns
in the flow's own report of 6_final, while a partial sign-off of 6_final
gave -2.278 ns. One session on that 6_final database (design of commit
e826b4d, func constraints) timed it on placement estimates with the
platform's layer figures scaled by K, and on sign-off's extraction:

=================================  ==========  ==========  ===================================
Parasitics                         WNS (ns)    TNS (ns)    bist_start_q to the gate _60137_
=================================  ==========  ==========  ===================================
placement estimates, K = 1.0       -0.488      -4.150      0.000
placement estimates, K = 1.3       -1.567      -103.917    -1.211
placement estimates, K = 1.6       -2.659      -370.330    -2.383
sign-off's slow extraction         -2.278      -124.770    -2.278
=================================  ==========  ==========  ===================================

The flow's own extraction, read from its SPEF file with the same
constraints, gave -1.619 ns; the +0.958 ns of the 6_final report came from
the extraction applied inside that session and is not a figure to judge
by. With the platform's figures, repair before routing therefore saw
almost none of the paths that failed after it. The flow now scales the
platform's layer and wire figures by 1.4 for placement estimates and by
1.2 for estimates on global routes (flow/lib/common.tcl); on the top,
global routes had come within 1.2 times of the extraction on nets over
50 fF (runs/top_eco.rst). The views of a routed engine stage are now
written from sign-off's extraction at each corner, not from the flow's
single one.

2. Engine tree stage (run engine_clk_2)
---------------------------------------

Three tree stages were built on one placement, each judged on the scaled
placement estimates at the end of flow/lib/cts.tcl:

a. Scaled estimates, buffers every 200 um in place of 100, and the free
   branch of the ungated port registers pulled to the mean register
   arrival (it stood at 4.35 ns against a mean of 4.06 ns; 2 of 40 delay
   buffers dropped): WNS -1.248 ns, TNS -37.8 ns; -0.696 ns after the first
   setup repair, which the removal of its 160 chained buffers then gave
   back.
b. As a, with a sg13g2_buf_16 after each of the three gates of the RTL put
   in after the tree, reset trees sized up, and a second setup repair:
   WNS -1.714 ns. The drivers moved the gated registers 0.4 ns ahead of
   the others (mean 3.44 ns), and the second repair strung 37 buffers in
   series on one path.
c. The drivers put in ahead of the tree, and chains removed after the
   second repair too (commit f75d6ac): WNS -0.842 ns, TNS -22.5 ns, hold
   +0.030 ns, rst_n recovery +0.32 ns (was -0.20 ns), mean clock arrival
   4.05 ns. The gates now drive 19 to 22 fF (0.22 to 0.29 ns) where they
   drove 112 and 192 fF (0.61 and 0.89 ns), but the tree's balance spends
   the gain on delay buffers, so the mean arrival did not fall.

The route stage of version c with setup repair on global routes stopped
in the repair's incremental global routing (GRT-0232): the engine's global
routes keep about 75 overflows in gcells without capacity at the mouth of
the pin column west of bank 2. The engine therefore routes without that
repair (commit 7cdd98d), as it did in engine_clk_1.

3. Top trial on the old engine views (run top_trial_2)
-------------------------------------------------------

The top was taken from its floorplan through detailed routing in a
scratch folder on the engine views of engine_clk_1, only to judge the
flow changes; no database of it is kept for the design.

- Placement: WNS -6.263 ns, every worst path from tst_scan_en, which the
  flow mode timed against the engines' scan_en pins and, across the
  crossing's max_delay, against hclk and tck registers. No sign-off mode
  times tst_scan_en or tst_mode, which every mode holds constant, so the
  flow mode now leaves both untimed (flow/fdc_top/constraints.sdc).
- Tree stage, read again with that change: WNS -2.426 ns, TNS -90.1 ns,
  the worst from u_eng_xb/ctl_busy, which drove 262 fF with 1.3 ns of slew.
  With a buffer at every engine pin whose net reaches over 150 um
  (413 pins) and at far SRAM pins (344): WNS -1.573 ns, TNS -19.9 ns;
  229 of 237 reset tree buffers sized up.
- Global routes: -2.479 ns before and -1.232 ns after the setup repair on
  them, no overflow; detailed routing ended with 0 violations, and the
  flow's extraction of it read -1.099 ns. The worst path then ran from the
  weight SRAM, clocked at 7.27 ns, to weight_word registers clocked at
  5.54 ns: the balance had put all four SRAMs 1.7 ns after the registers
  that capture their read data. The tree stage now brings the SRAMs'
  clock pins 1.0 ns ahead of the mean register arrival (delay buffers
  bypassed, then a tap of their own; 5.45 to 5.66 ns against a mean of
  6.80 ns on the trial's tree, flow/lib/clock_pull.tcl).

4. Engine layout (run engine_clk_2)
-----------------------------------

The engine was laid out from synthesis on commit 7cdd98d (synthesis,
floorplan and placement as in f75d6ac; the tree stage is version c above).
Its global routes kept 76 overflows, all at x < 150 um and y = 100 to
200 um, the mouth of the pin column west of bank 2, where engine_clk_1 had
71. The stage took 45 s of global routing and then detailed routing at
eight threads, which converged far more slowly than in engine_clk_1 (there
872 violations after the fourth iteration and 214 after the fifth):

.. code-block:: text

   iteration   1      2      3     4     5     6     7     8     9    10   11   12   13   14
   violations  22335  13049  12695 3559  2439  2035  1779  1548  1205  1135 680  647  440  365

Iterations took 5 to 25 minutes each, and from the eleventh on each stayed
for over ten minutes in one part of the die. The shorts and spacing
violations lay mostly on Metal2 (702 shorts and 341 spacing after the
seventh iteration). No DRC report is written before the router ends, so
where the last violations lay was not seen. The run was stopped during
the seventeenth iteration, 3 h 20 min into the stage, with 267 violations
left after the sixteenth, so the engine has no routed stage on the
closure design; build/fdc_engine holds its tree stage (4_cts) and older
routed stages of engine_clk_1. The picture of that tree stage, the engine's latest,
is runs/img/fdc_engine_4_cts.png (placed cells and grid, no signal wires).

A count of cell area by 40 um bins on the tree stage's database puts the
band between the bank rows (y = 200 to 280 um) at 105 to 114% of each
bin's area (cells counted in the bin of their origin), against a global
utilization of 76% (72% after placement). The band holds every register
and gate of the datapath beside the pin column, and the repairs of the
scaled estimates (200 buffers and 142 resized at the tree stage, 392 hold
buffers) filled what room engine_clk_1 had left; the same count on a
probe with the placement scale at 1.2 (engine_rc12_probe, floorplan to
tree stage in a scratch folder, 74% utilization, 300 hold buffers, mean
clock arrival 3.36 ns) gives the same band bins at 109 to 114%, so this
count does not tell the two apart, and the cause of the slow convergence
stays undiagnosed. Not tried: detailed routing of that probe, a smaller
hold margin, or room for the band taken from the outline's spare area.

5. Top layout on the engine's tree-stage views (run top_clk_2)
--------------------------------------------------------------

The top was laid out from its floorplan on commit 851281a, with the
engine's views written from the engine's tree stage (4_cts of
engine_clk_2: propagated clock on scaled placement estimates, latency to
the latest register 4.137 ns, no antenna areas in the abstract). Floorplan
to detailed routing took 25 minutes.

- Tree stage: WNS -1.300 ns, TNS -20.9 ns; engine pins padded to 3.55 to
  3.58 ns, the top's registers brought from 5.58 to 7.20 ns (target
  7.70 ns, 21 delay buffers at the root), the four SRAMs at 5.87 to
  6.02 ns against a target of 6.20 ns (19 delay buffers bypassed, four
  taps), 325 SRAM and 406 engine pins buffered.
- Global routes: no overflow; -2.537 ns before the setup repair on them,
  -0.187 ns after it, -0.287 ns after the load repair that now follows it.
- Detailed routing: 0 violations.
- Partial sign-off of 6_final (parasitics, slack, clocks, electrical;
  run top_clk_2_p6), before any ECO round:

.. code-block:: text

   setup  func/mbist slow  -0.382 ns, 10 of 8,190 endpoints, -2.34 ns in all
          (captured[0][77] of the spectrum delay to right_b[0][50])
   hold   func/shift/mbist -0.178 ns slow, -0.135 ns fast (37 endpoints),
          smp_tag[2] to u_sample_in.port_tag[2]; output hold -0.058 ns
          on sym_i[12] at the fast corner (14 of 84 outputs)
   slew   46 pins over at the slow corner, worst u_mbist.read_stage1 D
          4.531 ns against 2.507 ns; SRAM data inputs up to 0.633 ns
          against 0.476 ns at the typical corner
   load   17 pins over at the slow corner, worst dly_mem_wdata[37] at
          427 fF against 300 fF
   clocks port skew 0.619 ns against 0.5 ns (37 of 90 port registers,
          u_slicer.sym_i[4] at 5.697 ns against a mean of 6.316 ns);
          the other 31 clock items pass

Against top_clk_1's 6_final (setup -5.271 ns, recovery -0.645 ns, hold
-0.742 ns, 290 slew and 82 load pins over) every class is smaller, and
recovery passes. These figures rest on the engine's tree-stage views, not
on views of a routed engine.

The flow's clock estimates on the scaled figures read the top's trunk
1.0 to 1.2 ns longer than the flow's extraction of the routed trial
(engine pins at 3.17 to 3.22 ns against 1.99 to 2.24 ns) and the top's
registers 1.03 ns later (6.81 against 5.78 ns), so the two errors largely
cancel in the balance between the engines' pins and the top's registers,
but the trunk's wide wires are read at the width of a default wire.

6. Top's first ECO round (top_clk_2, stage 7_eco)
-------------------------------------------------

The round (flow/lib/eco2.tcl on global routes, 37 min 40 s at six
threads) repaired setup to +0.027 ns and hold to -0.143 ns on its global
routes, put in 45 diodes and 203 jumpers, and routed to 0 violations
after three antenna rounds. Partial sign-off of 7_eco (parasitics, slack,
clocks, electrical, antenna; run top_clk_2_p7):

.. code-block:: text

   setup   met in every mode and corner, +0.245 ns
   hold    -0.167 ns slow, -0.137 ns fast (6 and 26 of 8,054 endpoints),
           all from smp_tag ports into u_sample_in.port_tag
   slew    20 pins over at the slow corner, worst _75018_/GATE 3.597 ns
   load    5 pins over, worst u_mbist.read_stage1 Q 411.3 fF (300 fF)
   clocks  clock pin slew 146.97 ps (150 ps), passing; port skew
           0.648 ns against 0.5 ns at the slow corner (37 of 90 port
           registers), 0.446 and 0.337 ns at the typical and fast corners
   antenna passing

The hold misses and the port skew have one cause: the clk port registers
are clocked from 5.70 ns to 6.35 ns and later, while the port budgets
count from their mean, and the tree stage balances the top's registers to
the engines' latency without holding its port registers together. The
worst load is again an MBIST stage register (read_stage1, 411.3 fF; in
top_clk_1 it was odd_stage2 at 597 fF). Why the repairs left it was not
traced.

7. Top's second ECO round (top_clk_2, stage 8_eco)
--------------------------------------------------

The round (flow/lib/eco2.tcl on sign-off's extraction of 7_eco, 36 min at
six threads with three antenna rounds, the last with 3 nets) routed to 0
violations. Partial sign-off of 8_eco (the same checks, run
top_clk_2_p8):

.. code-block:: text

   setup   +0.226 ns, met in every mode and corner
   hold    +0.030 ns, met in every mode and corner
   slew    2 pins over at the slow corner, u_sram_weight A_DIN[47] at
           0.6004 ns and A_DIN[13] at 0.5958 ns against 0.5952 ns
   load    2 pins over, dly_mem_en[0] at 363.3 fF and place23291 at
           315.6 fF against 300 fF
   clocks  port skew 0.551 ns against 0.5 ns (35 of 90 port registers);
           clock pin slew 163.4 ps against 150 ps at the typical corner
           on 4 of 3,611 pins; the other 27 clock items pass
   antenna passing

Not run on it: DRC, LVS, IR, power, the function and logic checks, the
local rounds 9_eco and 10_eco, and make check-flat-timing. The layout
picture is runs/img/fdc_top_8_eco.png. Every figure rests on the engine's
tree-stage views, so it holds only as far as the routed engine's timing
model will agree with them.

8. Top's first local round (top_clk_2, stage 9_eco)
---------------------------------------------------

The round (flow/lib/eco_local.tcl, 8 min at twelve threads) sized up two
buffers in front of SRAM data pins, changed 29 cells and routed the 31
nets on them again to 0 violations. Partial sign-off of 9_eco (run
top_clk_2_p9): setup +0.228 ns and hold +0.083 ns, met everywhere; one
slew pin (u_sram_weight A_DIN[47] at 0.6019 ns) and one load pin
(place23291 at 329.7 fF) over; port skew 0.551 ns and four clock pins at
163.4 ps as before; antennas pass. The parasitics check fails: three
clock trunk nets (clk_trunk_u_eng_xb_20_net, clk_trunk_u_eng_xa_13_net,
clk_trunk_band_4_net) have no or partial parasitics, which may be an open
left by rerouting a trunk net with its wide rule. Not traced. 8_eco stays
the top's stage of record, and 10_eco was not run.

9. State at the landing and next runs
-------------------------------------

build/fdc_engine holds engine_clk_2 up to its tree stage and stale routed
stages of engine_clk_1; its views are those of the tree stage.
build/fdc_top holds top_clk_2 up to 9_eco and a stale 10_eco of
top_p7_eco10. make rebuilds each stale stage from its inputs.

Next runs, in order: (1) the engine's detailed routing, after finding
where it stalls (a route with the DRC report written at a fixed iteration,
or the placement scale at 1.2, whose tree stage is ready in a scratch
folder only); (2) the engine's local ECO rounds and a whole sign-off run,
then its views from 10_eco; (3) the top on those views through 10_eco,
with its port registers held to their mean arrival at the tree stage, the
trunk nets' parasitics after a local round traced, and a whole sign-off
run; (4) make check-flat-timing, and the release run.
