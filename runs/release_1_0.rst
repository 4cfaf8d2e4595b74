.. ===========================================================================
.. release_1_0.rst    Release run of Rionegro-FDC 1.0
.. ===========================================================================

Release run of Rionegro-FDC 1.0 (release_1_0)
=============================================

Release 1.0 is commit 4e11b5b. The release run was made once, on a fresh
clone of that commit with an empty build folder (a link to a new, empty
folder outside the clone), by ``make signoff`` followed by ``make views``.
Nothing was built or copied into the folder beforehand. The flow's thread counts
are fixed (4, and 8 for routing and the ECO rounds), and sign-off used its
default of every core. The clone had no locked limits beside it, so
sign-off's lock check reads n/a in this run. ``signoff lock`` in the
working checkout, whose limits files are those of the release commit
(unchanged since efa9c56), gives LOCK PASS.

1. Times
--------

The run's steps and their end times (UTC, 2026-12-26) are listed below.

==============================================  ==========
Step                                            Ended
==============================================  ==========
start, make signoff                             08:21
engine synthesis to placement                   08:23
engine detailed routing (5_route)               08:50
engine ECO rounds to 10_eco and its GDS         09:16
engine sign-off (signoff run)                   09:27
top synthesis                                   09:28
top tree stage (4_cts)                          09:42
top detailed routing and 6_final                09:56
top ECO rounds 7_eco and 8_eco                  10:47
top local rounds 9_eco and 10_eco, GDS          11:03
top sign-off (signoff run, DRC 3,711 s)         12:05
own checks (make signoff-checks)                12:56
make views                                      12:56
==============================================  ==========

2. Sign-off
-----------

Each level's verdict and main figures are given below, from sign-off's
report of the release run.

=====================================  ===============  ===============
Figure                                 fdc_engine       fdc_top
=====================================  ===============  ===============
Verdict                                SIGNOFF PASS     SIGNOFF PASS
Checks passed                          29               30
Not applicable                         lock, frozen,    lock, frozen,
                                       rebuilt,         rebuilt, faults
                                       levels, faults
Setup slack, every mode and corner     +0.082 ns        +0.207 ns
Hold slack, every mode and corner      +0.080 ns        +0.074 ns
Port skew, clk, func, slow             0.487 ns         0.225 ns
Clock pin slew, typical                106 ps           114 ps
Static IR drop                         0.087%           0.39% (VSS)
Power, workload, typical               37.6 mW          177.4 mW
DRC, LVS, antennas                     clean            clean
Gate-level runs                        22 of 22         24 of 24
Mutants, all / control                 90% / 90%        86.7% / 70%
Line / branch coverage                 100% / 100%      97.7% / 97.0%
Synthesized cells (sign-off's count)   32,026           41,322
=====================================  ===============  ===============

3. Own scripts
--------------

make signoff runs the project's own checks on both final stages after
sign-off. Their results are listed below.

=========================  ========  =============================================
Script                     Result    Figures
=========================  ========  =============================================
check-scan-shift           PASS      2 engine chains of 921, 12 top chains (eight
                                     of 921 through the engines, 1,652, 1,651,
                                     165, 143), 432 reset nets probed, none wrong
check-four-state           PASS      no unknown control output after reset at
                                     either level
check-netlist-bist         PASS      all 20 SRAMs, flat top with engine netlists
check-power                PASS      idle 8.2% (15%), single-branch 77.5% (80%),
                                     95.8% of flip-flops gated (90%)
check-sram-enable          PASS      0 of 20 SRAMs enabled in idle, 0 of
                                     u_eng_xb's 4 banks in single-branch
check-flat-timing          FAIL      insertion 6.880 ns (5.1), spread 2.218 ns
                                     (0.7), pair skew 2.217 ns (0.7), across the
                                     boundary 1.391 ns; setup +0.082 ns, hold
                                     +0.074 ns, across +0.335/+0.087 ns
check-ir                   PASS      engine 0.09% (0.6%), top 0.39% (1.0%)
check-tm2                  PASS      0 violations, closest 5.3 um
=========================  ========  =============================================

4. Against the figures before the release
-----------------------------------------

The README's figures before the release came from engine_clk_3 and
top_clk_3 (commits 5c413e4 and f53262f). The engine's stages of the
release run are identical to engine_clk_3's: all 66 stage reports and the
10_eco DEF and netlist are byte for byte the same, and so are sign-off's
figures. The top's stages differ from 10_eco of top_clk_3 by the load
buffers of commit 4e11b5b.

The figures that moved are listed below. Every other README figure is
unchanged in the release run, and the README now quotes the release run.

=====================================  ==================  ==================
Figure                                 Before (top_clk_3)  Release
=====================================  ==================  ==================
Top setup slack                        +0.204 ns           +0.207 ns
Top hold slack                         +0.074 ns           +0.074 ns
Top port skew, clk, func, slow         0.231 ns            0.225 ns
Top load pins over the limit           1 (305.3 fF)        0
Top verdict                            FAIL                SIGNOFF PASS
Top DRC time                           3,250 s             3,711 s
Flat insertion, slow                   6.877 ns            6.880 ns
Flat arrival spread, slow              2.203 ns            2.218 ns
Flat pair skew across the boundary     1.389 ns            1.391 ns
Flat setup / hold across the boundary  +0.336 / +0.089 ns  +0.335 / +0.087 ns
Earliest clk sink                      4.674 ns            4.662 ns
Top cells placed at 10_eco             45,550              45,556
=====================================  ==================  ==================

The load fix of commit 4e11b5b was first tried as run top_load_fix: a
10_eco round from top_clk_3's 9_eco with the new edit, in a scratch
folder. It buffered dly_mem_addr[6] (305.3 fF of 300 fF on sign-off's
extraction) and dly_mem_wdata[46] (580.6 of 600 fF), and sign-off's
parasitics, slack, electrical and antenna checks on it then passed with
setup +0.204 ns and hold +0.080 ns.

The top's 9_eco round of the release run buffered four drivers near their
load limit on the extraction of 8_eco (dly_mem_addr[6] at 317.4 fF,
place23387 at 293.0 fF, place23300 at 278.8 fF and dly_mem_wdata[46] at
573.3 fF), and its 10_eco round found none. The second load repair of that
round stopped on an incomplete global route (RSZ-0074), as it does in the
engine's rounds, and was left out with a log line.

5. Not run or not passed
------------------------

- Flat timing fails the clock targets. The item stands in signoff/pending
  after three attempts, so the design is not signed off and
  ``signoff run --release`` was not run at either level.
- Sign-off's lock check is n/a in this run, because the clone has no
  locked limits beside it. ``signoff lock`` in the working checkout, at
  the same limits files, gives LOCK PASS.
- make views was started by hand in the same clone at 12:32, once the top's
  sign-off had ended and while the own checks ran, and ended at 12:35. The
  run's own make views at 12:56 then found every view up to date. It wrote
  the GDS, LEF, Liberty (three corners), netlists, SPEF (three corners),
  SDC (three modes) and pin order of both levels into build/handoff.
- CI (.ci/run, empty HOME) passed on a separate clone of 4e11b5b in
  1,549 s on three cores.
- make check-engine-model, run on the release run's outputs for the
  integration notes, times func mode only (setup at the slow corner, hold
  at the fast one). It leaves SPEF annotation to make check-flat-timing,
  and a port reference that differs between its flat and model sessions
  gives a warning line, not a failure. Its figures equal those of
  engine_clk_3 and top_clk_3.
