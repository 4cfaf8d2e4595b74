.. ===========================================================================
.. release_1_1.rst    Release run of Rionegro-FDC 1.1
.. ===========================================================================

Release run of Rionegro-FDC 1.1 (release_1_1)
=============================================

Release 1.1 is commit 1ecf315. It carries the clock structure built by the
flow at both levels (runs/clock_attempt_4.rst), the engine timing model
made safe across its pins (runs/engine_model_fix.rst) and the top's local
ECO rounds on the new tree (review row C-14). The release run was made on
a fresh clone of that commit, placed so that sign-off's lock check reads
the locked limits, with an empty build folder (a link to a new, empty
folder outside the clone). Nothing was built or copied into the folder
beforehand. The flow's thread counts are fixed (4, and 8 for routing and
the ECO rounds), and sign-off used its default of every core.

The run was started on a new machine, since the machine of the earlier
attempts at this run had been replaced and its build folders were gone.
Those attempts (on commits 99744ca to 1ecf315) are not part of this
record: the first ones stopped in the engine's and the top's ECO rounds
on faults that commits 3671c30 to f2e8278 then fixed, and the last one,
on f2e8278 and 1ecf315, had passed the engine's sign-off and reached the
top's 8_eco when its machine was replaced.

The steps of ``make signoff`` were run by a step script in the order that
make signoff takes them, with the engine's sign-off beside the top's
layout and the own checks beside the top's sign-off once the top's
extraction existed: make fdc_engine-views fdc_engine-gds, then make
signoff-engine beside make fdc_top-gds, then make signoff-top beside make
signoff-checks, then make views. The targets are those of make signoff,
with the same inputs.

1. Times
--------

The run's steps and their end times (UTC, 2026-12-27) are listed below.

==============================================  ==========
Step                                            Ended
==============================================  ==========
start                                           05:41
engine synthesis to placement (3_place)         05:44
engine tree stage (4_cts)                       05:52
engine detailed routing (5_route, 6_final)      06:21
engine ECO rounds 7_eco and 8_eco               06:41
engine local rounds 9_eco and 10_eco            06:48
engine views (both corners) and GDS             06:52
engine sign-off (signoff run)                   07:04
top synthesis                                   06:53
top placement (3_place)                         07:11
top tree stage (4_cts)                          07:23
top detailed routing and 6_final                07:53
top ECO round 7_eco                             08:33
top ECO round 8_eco                             09:28
top local rounds 9_eco (09:49) and 10_eco, GDS  10:11
top sign-off (signoff run)                      DRC running at 11:33
own checks (make signoff-checks)                11:27
make views                                      not yet run
==============================================  ==========

2. Sign-off
-----------

Each level's verdict and main figures are given below, from sign-off's
report of the release run.

=====================================  ===============  ===============
Figure                                 fdc_engine       fdc_top
=====================================  ===============  ===============
Verdict                                SIGNOFF PASS     FAIL (see below)
Checks failed                          none             slack, clocks
Not applicable                         frozen, rebuilt, frozen, rebuilt
                                       levels, faults
Setup slack, every mode and corner     +0.173 ns        -0.769 ns
Hold slack, every mode and corner      +0.082 ns        -0.051 ns
Port skew, clk, func, slow             0.204 ns         pass (clocks)
Clock skew, func, slow                 0.399 ns         -
Clock pin slew, typical                124 ps           178.65 ps
Static IR drop                         0.071%           0.33% (VSS)
Power, workload, typical               30.83 mW         pass (power)
DRC, LVS, antennas                     clean            running, clean, clean
Gate-level runs                        22 of 22         24 of 24
Mutants, all / control                 90% / 90%        pass
Line / branch coverage                 100% / 100%      pass
Synthesized cells (sign-off's count)   32,026           pass (size)
Placed cells (sign-off's count)        34,367           -
=====================================  ===============  ===============

The top's figures above are those that sign-off's log printed while the
run went on; its report, with the remaining figures, was not yet written
when this record was committed, since the DRC decks were still running
after 80 minutes (the development run top_local_6 took 4,313 s). The
two failed checks, as sign-off printed them:

.. code-block:: text

   FAIL  slack        49 of 57 items passed
     fail setup/func/slow_1p08V_125C: -0.76915 ns, u_sram_weight.u_macro/A_DOUT[32]
          to u_mbist.capture[0][32]$_DFFE_PP_/D; 117 of 9103 endpoints miss, by 19.72 ns in all
     fail hold/func/fast_1p32V_m40C: -0.051457 ns, u_mbist.top_fail[3]$_DFFE_PN0P_/Q
          to u_mbist.bist_fail[3]$_DFF_PN0_/D; 1 of 8967 endpoints miss
     (the same in mbist, hold also in shift and at the typical corner, -0.0058 ns)
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 178.65 ps (at most 150), u_mbist.read_stage1$_DFF_PN0_/CLK;
          2 of 3611 pins over (the same in shift and mbist)

Every other check of the top that had ended passed: lock, design, size,
structure, crossings, placement, bench, equiv, coverage, antenna,
parasitics, electrical, corners, constrained, exceptions, sdc, grid,
gatesim, macros, routing, power, mutants, ir, rtl and lvs.

3. Own scripts
--------------

make signoff runs the project's own checks on both final stages after
sign-off. Their results are listed below.

=========================  ========  =============================================
Script                     Result    Figures
=========================  ========  =============================================
check-scan-shift           PASS      2 engine chains of 921, 12 top chains (eight
                                     of 921 through the engines, 1,652, 1,651,
                                     165, 143), 51 engine and 437 top reset nets
                                     probed, none wrong
check-four-state           PASS      no unknown control output after reset at
                                     either level
check-netlist-bist         PASS      all 20 SRAMs, flat top with engine netlists,
                                     6,024 clk cycles
check-power                PASS      idle 6.0% (15%), single-branch 76.4% (80%),
                                     95.8% of flip-flops gated (90%)
check-sram-enable          PASS      0 of 20 SRAMs enabled in idle, 0 of
                                     u_eng_xb's 4 banks in single-branch
check-flat-timing          FAIL      insertion 4.557 ns (5.1), spread 1.474 ns
                                     (0.7), pair skew 1.212 ns (0.7), across the
                                     boundary 0.427 ns; setup -0.769 ns, hold
                                     -0.051 ns (fast), across +0.698/+0.329 ns
check-engine-model         PASS      func, shift and mbist, every pin between
                                     0.017 ns pessimistic and 0.017 ns
                                     optimistic (bounds 0.15 and 0.05 ns)
check-ir                   PASS      engine 0.07% (0.6%), top 0.33% (1.0%),
                                     engine pins 2.76 mV
check-tm2                  PASS      0 violations, closest 5.3 um
=========================  ========  =============================================

Flat timing reads the engine pins at 1.785 to 1.793 ns and the latest
engine sink at 3.683 ns; the earliest sink is u_sequencer.slc_tag[0] at
3.083 ns and the latest u_mbist.read_stage1 at 4.557 ns (slow corner). Its
setup and hold misses are the top's own (section 2); across the engines'
boundary both are met.

4. Against the figures before the release
-----------------------------------------

The README's figures before the release came from the development runs
engine_tree_2 (engine, commit 446b455), top_local_6 (the top's 10_eco,
commit f2e8278, 30 of 31 sign-off checks with only the record failing
before it was renewed) and flat_local_6 (flat timing, func mode). The
engine's stages of the release run are not byte for byte those of
engine_tree_2, which was laid out from its tree stage on in the working
build while its local rounds were changed; its sign-off figures moved
within 0.04 ns. The top's stages were all made again from synthesis.

=====================================  ==================  ==================
Figure                                 Before              Release
=====================================  ==================  ==================
Engine setup / hold slack              +0.207 / +0.080 ns  +0.173 / +0.082 ns
Engine port skew, clock skew           0.208 / 0.364 ns    0.204 / 0.399 ns
Engine clock pin slew, typical         123 ps              124 ps
Engine power, workload                 30.8 mW             30.83 mW
Top setup / hold slack                 +0.071 / +0.083 ns  -0.769 / -0.051 ns
Top clock pin slew, typical            within 150 ps       178.65 ps
Top sign-off                           30 of 31 (record)   slack, clocks fail
Top standard cells, full load, typ.    -                   168.0 mW (check-power)
Flat insertion, slow                   4.235 ns            4.557 ns
Flat arrival spread, slow              1.224 ns            1.474 ns
Flat pair skew                         0.909 ns            1.212 ns
Earliest / latest clk sink             3.011 / 4.235 ns    3.083 / 4.557 ns
Top placed WNS, flow mode (3_place)    -1.874 ns (1.0)     -1.518 ns
=====================================  ==================  ==================

The top moved because its second ECO round (8_eco) strung buffers in
series ahead of the SRAMs' clock pins (section 6 and design review, row
C-15). The fault did not show in top_tree_3, which top_local_6 continued:
its flat timing at 8_eco (run flat_tree_8eco) had a spectrum delay capture
register as the latest sink. Setup misses on 117 endpoints from u_sram_weight's read data, which
launches about 1.1 ns late, the one hold miss and the two slow clock pins
are all behind that chain.

5. Clock budget, before and after
---------------------------------

The parts are read on sign-off's extraction at the slow corner by make
check-flat-timing, from the pin of the level named.

=============================================  ======  ===============  ===============
Part                                           Budget  release_1_0      release_1_1
=============================================  ======  ===============  ===============
top trunk, corner pin to each engine pin       1.7     1.94 to 2.18     1.785 to 1.793
engine, clk pin to registers and bank pins     2.4     3.70 to 4.47     at most 1.890
latest sink, both levels                       5.1     6.880            4.557
spread over every clk sink                     0.7     2.218            1.474
=============================================  ======  ===============  ===============

A timing session on the same stages that lists every clk sink with the
cells on its clock path (run flat_clk_rel11, a scratch script, not a
project check) groups the top's 3,315 sinks by their path. The 27 sinks
behind the chain come last; without them the spread would be about
0.92 ns. The next latest are 295 registers behind two gate clones in
series whose X buffer is already a buf_16, and the earliest are registers
whose X buffer the second ECO round sized down to buf_1, about 0.2 ns
before the earliest engine sink.

6. Not run or not passed
------------------------

- The top's sign-off fails its slack and clocks checks (section 2), for
  the cause of design review row C-15. The mend is fixed in commit
  23167e3, after the release, and replayed on this run's 7_eco (run
  mend_replay); no layout has been run with it.
- Flat timing fails the clock spread and, with the top, setup and hold.
  The item stands in signoff/pending. The design is not signed off, and
  ``signoff run --release`` was not run at either level.
- The own checks ran beside the top's sign-off, once its extraction
  existed, as make signoff-checks. make check-flat-timing and make
  check-engine-model were also run in a second clone on the same stages
  and sign-off outputs while the run's own checks were still at the
  netlist BIST, so that their figures were at hand early; the run's own
  own results for both are identical to the second clone's (the flat
  summary file, and the engine model's table, compared line by line).
- make views follows the top's sign-off in the step script and had not
  run when this record was committed; the release run's hand-off views
  are therefore not yet written. The engine's views that the top's flow
  read were written (make fdc_engine-views).
- CI (.ci/run, empty HOME) passed on a separate clone of 1ecf315 in about
  38 minutes on three cores.
- The layout pictures runs/img/fdc_top_10_eco.png and
  runs/img/fdc_engine_10_eco.png were drawn from this run's final stages
  by flow/lib/image.py, with the make target's command called directly so
  that make did not look at the stages while the run was going.
