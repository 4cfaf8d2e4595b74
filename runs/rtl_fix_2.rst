.. ===========================================================================
.. rtl_fix_2.rst    The top's local ECO rounds again, with a third round
.. ===========================================================================

The top's local ECO rounds again, with a third round (rtl_fix_2)
================================================================

The development run rtl_fix_1 (runs/rtl_fix_1.rst) laid out both levels
with the seven RTL mends of review row C-18. fdc_engine passed sign-off;
fdc_top missed setup by 1.025 ns behind a chain of 34 rebuffer cells, hold
by 0.023 ns at one SRAM data pin, and clock slew at one pin. This run
repeats only the top's local ECO rounds, from rtl_fix_1's 8_eco and its
sign-off extraction, with the flow changes below, and adds a third local
round, 11_eco, which is now the top's final stage.

It is a development run in the working build folder, not a release run
from a fresh clone. The engine's stages and views are rtl_fix_1's (made at
b147ec0; their inputs are unchanged since). The top's stages up to 8_eco
are rtl_fix_1's (made at c3da64f); as there, the only later change that
the top's synthesis stamp lists is the bench list of designs/fdc_top.json,
which synthesis does not read, so a plain make at the run's commits would
lay out the top again from synthesis. 9_eco and 10_eco were made at
b026603 and 11_eco at 3a76d4b, whose only change to the rounds is an edit
that runs in 11_eco alone, so 9_eco and 10_eco are also what 3a76d4b
makes. The flow's thread counts are fixed (4, and 8
for routing and the ECO rounds).

1. Changes to the rounds
------------------------

- Rebuffer chains (62b9dda, 66c3d01). The setup repairs of the route stage
  and of the two full ECO rounds string rebuffer cells in a row, and no
  stage after the tree removed them: 6_final already held a chain of 21,
  and 10_eco of rtl_fix_1 one of 34 (about 3.9 ns). Each top local round now
  removes every chain of five or more before its repairs, and its setup
  repair inserts no buffer. remove_buffers stopped the first attempt at
  62b9dda with GRT-0703 while it merged the nets' global routes in the
  round's incremental routing, so the chains are now taken out in the
  database: each chain's loads move to the net that drives its head, and
  the chain's cells and inner nets are destroyed. 9_eco removed 440 cells
  from 27 chains.
- Weak drivers (b026603). On the worst path of each endpoint within
  0.1 ns of missing, every output that drives more than 0.03 pF at over
  0.35 ns of slew (slow corner) is mended: a buffer under buf_16 is sized
  to buf_16, any other driver gets a buf_8 beside it that takes all its
  loads.
- Clock mend in 9_eco and 10_eco (b026603), not in 9_eco alone, since
  rtl_fix_1's 10_eco rerouting left a clock pin at 174.19 ps.
- A third local round, 11_eco (b026603), on sign-off's extraction of
  10_eco, since each round's own edits are first extracted after it. It is
  the top's final stage for the GDS, sign-off, the own checks and the
  hand-off.
- Late capture clocks in 11_eco (3a76d4b). Each register that still misses
  setup on the extraction gets its clock pin behind up to three buf_2
  beside it, one for each 0.12 ns of the miss and 0.1 ns more, within its
  hold at D less 0.15 ns and its setup from Q less 0.2 ns.

2. Rounds
---------

Worst setup and hold slack (ns) at the start of each round, on sign-off's
extraction of the stage before it, and in the round's own report at its
end, which times the nets that the round made or changed without wires:

=======  ====================  ====================  ==========================================
Round    Start (extraction)    End (round's report)  Edits
=======  ====================  ====================  ==========================================
9_eco    -1.871 / -0.083       -0.268 / +0.080       440 rebuffer cells from 27 chains removed;
                                                     1 clock driver mended; 6 weak drivers
10_eco   -0.376 / -0.235       -0.299 / +0.081       no clock driver mended (3 SRAM clock pins
                                                     over 0.2 ns stay on their nets); 3 weak
                                                     drivers; 25 hold buffers
11_eco   -0.259 / +0.074       +0.012 / +0.082       5 chains of buf_2 (10 cells) at 6 clock
                                                     pins; 3 weak drivers
=======  ====================  ====================  ==========================================

On 10_eco's extraction the misses were u_weight_sweep.u_products.right_b[0][50]
(-0.259 ns) and [49] (-0.069 ns), launched by the delay banks' capture
registers at about 4.0 ns of clock arrival against 3.41 ns at right_b[0][50],
and four u_mbist.capture registers (-0.127 to -0.019 ns). 11_eco's log:

.. code-block:: text

   eco_local: u_weight_sweep.u_products.right_b[0][50]$_DFFE_PP_ misses by -0.259 ns,
              hold 0.851 ns at D, setup 2.707 ns from Q: 3 buffers
   eco_local: u_mbist.capture[0][60]$_DFFE_PP_ misses by -0.127 ns, hold 2.648 ns at D,
              setup 4.883 ns from Q: 2 buffers
   ...
   eco_local: 5 capture clock chains

3. Sign-off of 10_eco at 66c3d01
--------------------------------

Before the weak-driver mend and the third round, 9_eco and 10_eco were made
at 66c3d01, and sign-off ran on a copy of that 10_eco (stage 10_eco_a, its
own output folder). It was stopped during DRC, once the next round was
started; every other check had finished, and all passed except these:

.. code-block:: text

   OPEN  slack        setup -0.362 ns (func and mbist, slow), 4 of 9078 endpoints,
                      captured[0][80] to u_products.right_b[0][48]
   FAIL  electrical   4 pins over their slew limit (hold33977/A 3.153 ns against
                      2.507 ns), u_weight_sweep.u_spectrum_delay.dly_mem_wdata[43]/Q
                      at 482.6 fF against 300 fF
   OPEN  clocks       u_weight_sweep.u_spectrum_delay.dly_mem_we[1]/CLK at 185.47 ps
                      (typical) against 150 ps

The worst path then ran through a nor3_2 driving 79 fF (0.724 ns) and an
o21ai_1 driving 51 fF (0.659 ns), with 0.8 ns of slew at both, which the
round's sizing left: the reason for the weak-driver mend. The load and
slew misses came from 10_eco's own edits, since that round's second load
repair stopped on RSZ-0074 and nothing extracted the round: the reason
for the third round.

A sign-off of 11_eco made at b026603 was not run: that 11_eco was stopped
before its end, once 10_eco's extraction showed the six misses above.

4. Sign-off
-----------

The top's sign-off ran at 4e52354 (signoff/pending without the top's
slack, clocks and record rows) with --record, on 11_eco from 21:58 UTC to
about 23:05, and renewed the top's figures in runs/signoff.csv. A first
run at the same layout, stopped after its early checks, had read every
timing item as passing and failed only because those rows had nothing
left under them. The verdict line:

.. code-block:: text

   SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ===============  ===============
Figure                                 rtl_fix_1        rtl_fix_2
=====================================  ===============  ===============
Setup slack, every mode and corner     -1.025 ns        +0.016 ns
Hold slack, every mode and corner      -0.023 ns        +0.082 ns
Worst clock pin slew, typical          174.19 ps        133.28 ps
Port skew at the clk port registers    0.210 ns         0.210 ns
Placed cells (sign-off's count)        47,743           47,344
Logic cells (sign-off's count)         32,802           32,802
Cell area                              682,053 um2      679,135 um2
Power, workload, typical               145.97 mW        145.93 mW
IR drop                                0.34%            0.34% (4.05 mV)
DRC                                    clean, 3,697 s   clean, 3,853 s
=====================================  ===============  ===============

The worst setup path is still a delay-bank capture register to
u_weight_sweep.u_products.right_b; the worst hold is at the fast corner.
LVS, antenna, electrical (28 of 28), clocks (33 of 33), crossings (10 of
10), gatesim (24 of 24), mutants (26 of 30, 86.667%; control 15 of 20),
coverage (98.4% of lines, 97.5% of branches) and the other checks passed.
The top's final stage holds 46,192 standard cells without filler and
antenna cells, against 46,596 in rtl_fix_1.

5. Own checks
-------------

make signoff-checks ran at 4e52354 beside the sign-off, once its
extraction existed, without check-ir, which ran after the sign-off since
it reads the sign-off's drop analysis. Engine figures are those of
rtl_fix_1's engine, which this run did not change.

=========================  ========  =============================================
Script                     Result    Figures
=========================  ========  =============================================
check-scan-shift           PASS      engine chains 923 and 919, 12 top chains
                                     (923 and 919 through the engines, 1,661,
                                     1,660, 167, 143), 403 top reset nets probed
check-four-state           PASS      no unknown control output at either level
check-netlist-bist         PASS      all 20 SRAMs, flat top with engine netlists
check-power                PASS      idle 6.0% (15%), single-branch 76.5% (80%),
                                     165.5 mW of standard cells at full load,
                                     95.6% of flip-flops gated (90%)
check-sram-enable          PASS      0 of 20 SRAMs enabled in idle, 0 of
                                     u_eng_xb's 4 banks in single-branch
check-flat-timing          FAIL      insertion 4.392 ns (5.1), spread 1.442 ns
                                     (0.7), pair skew 1.051 ns (0.7), across the
                                     boundary 0.544 ns; setup +0.016 ns, hold
                                     +0.081 ns (fast)
check-engine-model         PASS      func, shift and mbist, every pin between
                                     0.017 ns pessimistic and 0.018 ns
                                     optimistic (bounds 0.15 and 0.05 ns)
check-ir                   PASS      engine 0.05% (0.6%), top 0.34% VSS
                                     (4.05 mV), 0.29% VDD (1.0%)
check-tm2                  PASS      0 violations, closest 5.3 um
=========================  ========  =============================================

Flat timing's arrival spread runs from u_mbist.engine_results to
u_weight_sweep.u_spectrum_delay.dly_mem_we[0], and its worst timed pair
from u_rst_sweep.held to the same register; that item stays open in
signoff/pending. The layout picture is runs/img/fdc_top_11_eco.png.
