.. ===========================================================================
.. release_1_1b.rst    Second release run of Rionegro-FDC 1.1
.. ===========================================================================

Second release run of Rionegro-FDC 1.1 (release_1_1b)
=====================================================

The first release run of 1.1 (release_1_1, commit 1ecf315,
runs/release_1_1.rst) failed the top's sign-off. The fixes made since
(runs/clock_attempt_5.rst, review rows C-15 and C-16) had been tried only
as development runs from copies of that run's build folder, so this run
lays out both levels again from synthesis with them.

It was started at 18:00 UTC on 2026-12-27 on a fresh clone of 77aca37,
placed so that sign-off's lock check reads the locked limits, with an
empty build folder (a link to a new, empty folder outside the clone).
Nothing was built or copied into the folder beforehand. The flow's thread
counts are fixed (4, and 8 for routing and the ECO rounds), and sign-off
used its default of every core. A step script ran the targets of ``make
signoff`` in its order, with the engine's sign-off beside the top's layout
and the own checks beside the top's sign-off once the top's extraction
existed, then ``make views``, as for release_1_1.

1. Stops and continuations
--------------------------

The engine passed sign-off at 18:53. The top stopped four times in its
ECO rounds on a net that keep_diode_nets (flow/lib/diodes.tcl)
holds dont_touch because its antenna diodes alone put it over the fanout
limit of 8 (review row C-17). None of the development runs had met these
faults: which nets are held depends on the layout, and the top's layout
of this run is new from placement on, since its engine views are those of
the new engine. A fifth stop followed in 10_eco, where the setup repair,
now without pin swaps, met the known global-route fault RSZ-0074.

Each fault was fixed in a commit, the step script was stopped by its
process group, the clone was brought to the fix commit, and the remaining
steps were run again in the same build folder. make's stamps compare the
content of each stage's inputs, so only the stages whose inputs changed
were made again; the engine's stages and the top's stages up to 6_final
were kept throughout, and the engine's sign-off was run again at each
commit with the same verdict and figures.

==========  ===================================  =====================================  ==========
Stopped     Where, and the fault                 Fix                                    Continued
==========  ===================================  =====================================  ==========
19:45       top 7_eco, first setup repair:       setup repair with -skip_pin_swap at    19:47 at
            ODB-0372, the pin swap move          the top (27c2a30); the OpenROAD issue  27c2a30
            disconnected _56309_/B from the      "repair_timing / SwapPinsMove
            held net net25898                    violates dont_touch net protection
                                                 and crashes with ODB-0372" names the
                                                 same fault and workaround
20:22       top 8_eco, clock sink mend:          the top's clock edits free the held    20:23 at
            ODB-0373, a new buffer connected     nets and hold them again (a64c83b);    a64c83b
            to the held clock net                the first local round's mend and
            clktop_y167_net                      setup repair the same (3992cb5)
21:01       top 8_eco again, the same net:       every held net with a diode on it is   21:03 at
            the flag stays in the database, and  freed, the ones held by an earlier     e91564d
            7_eco had held it                    round included
                                                 (flow/fdc_top/diode_hold.tcl,
                                                 e91564d)
22:22       top 8_eco, third antenna round at    each antenna repair at the top runs    22:25 at
            its end: ODB-0373, a diode put on    with the held nets freed (2a1a79c)     2a1a79c
            net29266, held by 7_eco
23:34       top 10_eco, setup repair: RSZ-0074   at the top, a setup repair stopped by  23:42 at
            on net _17969_, whose global route   RSZ-0074 is left where it stopped and  817bb65
            reached one of its two pins          the log says so, as the round's
                                                 second load repair already was
                                                 (817bb65)
==========  ===================================  =====================================  ==========

The top's 7_eco was made again at a64c83b and at e91564d, since the file
that its stamp lists had changed, and both times came out byte-identical
to the first (its DEF and netlist compared by checksum): the changes are
read only in the second round's extraction branch. At the fourth
continuation (2a1a79c) 7_eco was kept as made, by make's -o option on
build/fdc_top/7_eco.odb in every step, instead of a fourth identical run
of 30 minutes: the one changed file, flow/fdc_top/diode_hold.tcl, is
sourced only in that branch and in the local rounds. At the fifth
continuation (817bb65) 9_eco was kept the same way: the change catches
RSZ-0074 in the setup repair, and 9_eco's log has none, so it would have
run as it did. The own checks were run by make with the target list of make signoff-checks, since make does
not pass -o to the sub-make that signoff-checks starts. This is stated
here because it departs from a plain make signoff.

2. Times
--------

The run's steps and their end times (UTC, 2026-12-27 and, after
midnight, 2026-12-28) are listed below,
from the step script's log and the stages' file times.

==============================================  ==========
Step                                            Ended
==============================================  ==========
start, commit 77aca37                           18:00
engine synthesis to placement (3_place)         18:01
engine tree stage (4_cts)                       18:06
engine detailed routing (5_route, 6_final)      18:22
engine ECO rounds 7_eco and 8_eco               18:33
engine local rounds 9_eco and 10_eco            18:39
engine views (both corners) and GDS             18:43
engine sign-off (signoff run)                   18:53
top synthesis and floorplan                     18:43
top placement (3_place)                         18:54
top tree stage (4_cts)                          19:04
top detailed routing and 6_final                19:41
top ECO round 7_eco (stopped, see section 1)    19:45
top ECO round 7_eco at 27c2a30                  20:17
top ECO round 8_eco, three stops (section 1)    22:22
top ECO round 8_eco at 2a1a79c                  23:22
top local round 9_eco                           23:31
top local round 10_eco (stopped, see section 1) 23:34
top local round 10_eco at 817bb65, GDS          23:48
engine sign-off again at 817bb65                23:54
own checks (the targets of make signoff-checks) 00:58
top sign-off (signoff run, DRC 4,107 s)         01:03
make views                                      01:13
==============================================  ==========

3. Sign-off
-----------

fdc_engine gives SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels
and faults not applicable), at 77aca37 and again at 27c2a30, a64c83b,
e91564d, 2a1a79c and 817bb65 with the same figures, from sign-off's report.

=====================================  ===============
Figure                                 fdc_engine
=====================================  ===============
Setup slack, every mode and corner     +0.236 ns
Hold slack, every mode and corner      +0.082 ns
Port skew, clk, func, slow             0.189 ns
Clock skew, func, slow                 0.376 ns
Clock pin slew, typical                120 ps
Static IR drop                         0.071% (0.846 mV)
Power, workload, typical               30.82 mW
DRC, LVS, antennas                     clean (DRC in 612 s)
Gate-level runs                        22 of 22
Mutants, all / control                 90% / 90%
Line / branch coverage                 100% / 100%
Synthesized cells (sign-off's count)   32,026
Placed cells (sign-off's count)        34,362
=====================================  ===============

The engine's placement (3_place, worst setup slack +0.034 ns on scaled
estimates) reads as release_1_1's; from the tree stage on, the stages
differ from release_1_1's, since the tree stage now orders its gate groups
by name (review row C-16) and the ECO rounds mend clock sinks by cluster
(row C-15). The run engine_mend_cluster, the ECO rounds alone on
release_1_1's tree, gave +0.172 ns and +0.080 ns.

The top's sign-off (signoff run on 10_eco at 817bb65, from 23:55) fails
three checks, as sign-off printed them:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
     fail slew/func/slow_1p08V_125C: 34 pins over; worst _75017__clone9/SCE 2.813 ns
          (at most 2.507), ANTENNA_284/A 2.813 ns (the same in shift and mbist)
   FAIL  slack        55 of 57 items passed
     fail setup/func/slow_1p08V_125C: -0.89248 ns, u_sram_weight.u_macro/A_DOUT[56]
          to u_mbist.capture[0][56]$_DFFE_PP_/D; 27 of 9107 endpoints miss, by 5.489 ns in all
     (the same in mbist)
   FAIL  clocks       30 of 33 items passed
     fail slew/func/typ_1p20V_25C: 161.36 ps (at most 150),
          u_mbist.bist_fail[0]$_DFF_PN0_/CLK; 1 of 3611 pins over (the same in shift and mbist)

Lock, design, size, structure, crossings, bench (block_cycles 640,
loop_cycles 2333), equiv, placement, antenna, grid, parasitics, corners,
coverage, macros, constrained, exceptions, sdc, power, routing, gatesim
(24 of 24), ir (0.33% VSS, 3.90 mV), mutants, rtl, lvs, drc (clean, 4,107 s), levels and
goals pass; record fails, since the recorded setup slack (+0.071 ns) and
excepted endpoints (958) are those of an earlier run and this run reads
-0.892 ns and 962. The verdict line: SIGNOFF FAIL fdc_top (not signed
off): 27 passed; failed: slack, clocks, electrical, record; not
applicable: frozen, rebuilt, faults. Hold +0.083 ns, port skew 0.496 ns
(0.5), 47,246 placed cells by sign-off's count.

The first local round (9_eco) had read setup -1.138 ns (TNS -6.958 ns) on
sign-off's extraction of 8_eco, at u_mbist.capture[0][56], and its setup
repair left it there; the development run top_mend_fix, whose 8_eco had
the mend without clusters, began its 9_eco at -0.468 ns.

The slew miss is on net29321, a scan-enable net of eight gate-clone SCE
pins and 25 diodes on a buf_1 (fanout29327). 8_eco held it dont_touch
for its diodes, and the flag stayed in 9_eco's and 10_eco's databases.
The top's local rounds free, for their flow-mode slew edits, only the
nets that their own round's keep_diode_nets listed, so those edits passed
net29321 by without a log line (checked on the 7_eco to 10_eco databases:
dont_touch 0 in 7_eco, 1 from 8_eco on).

4. Own scripts
--------------

The own checks ran by make beside the top's sign-off once its extraction
existed. make check-flat-timing also ran a second time, into its own
output folder (FLAT_DIR=build/checks/timing_early) in the same build
folder, so that its figures were at hand before the other checks ended; the six
summary files and timing reports of both instances are identical (compared
with cmp).

=========================  ========  =============================================
Script                     Result    Figures
=========================  ========  =============================================
check-scan-shift           PASS      2 engine chains of 921, 12 top chains (eight
                                     of 921 through the engines, 1,652, 1,651,
                                     165, 143), 51 engine and 428 top reset nets
                                     probed, no mismatch
check-four-state           PASS      no unknown control output after reset at
                                     either level
check-netlist-bist         PASS      all 20 SRAMs, flat top with engine netlists
check-power                PASS      idle 6.0% (15%), single-branch 76.4% (80%),
                                     168.1 mW of standard cells at full load,
                                     95.8% of flip-flops gated (90%)
check-sram-enable          PASS      0 of 20 SRAMs enabled in idle, 0 of
                                     u_eng_xb's 4 banks in single-branch
check-flat-timing          FAIL      insertion 3.985 ns (5.1), spread 1.024 ns
                                     (0.7), pair skew 0.802 ns (0.7), across the
                                     boundary 0.496 ns; setup -0.892 ns, hold
                                     +0.082 ns (fast), across +0.510/+0.328 ns
check-engine-model         PASS      func, shift and mbist, every pin between
                                     0.017 ns pessimistic and 0.018 ns
                                     optimistic (bounds 0.15 and 0.05 ns)
check-ir                   PASS      engine 0.07% (0.6%), top 0.33% VSS
                                     (3.90 mV), 0.26% VDD (1.0%)
check-tm2                  PASS      0 violations, closest 5.3 um
=========================  ========  =============================================

Flat timing (second instance) reads the engine pins at 1.724 to 1.731 ns
and the latest engine sink at 3.602 ns; the earliest sink is
u_mbist.bist_done[11] at 2.961 ns and the latest u_sram_weight's A_CLK at
3.985 ns, behind the mend's buffer (slow corner). The fast corner's spread
is 0.606 ns. A top-only timing session on 10_eco with sign-off's
extraction (a scratch probe, not a project check; it reads about 0.2 ns
later than flat timing) lists the latest top sinks as the SRAM pins and
u_mbist.out_write behind clk_sink_buf_4 (4.184 ns), the MBIST stage
registers (4.147 ns; u_mbist.even_stage1 was among the sinks that the 8_eco
mend listed) and u_weight_sweep.weight_word[44] (4.037 ns), and the
earliest as MBIST status registers (3.109 ns): without the sinks that the
mend moved, the spread would still be about 0.93 ns in that session. The
clock paths of weight_word and of the early registers were not read in
this run.

5. Clock budget, before and after
---------------------------------

The parts are read on sign-off's extraction at the slow corner by make
check-flat-timing, from the pin of the level named.

=============================================  ======  ============  ============  ============
Part                                           Budget  release_1_0   release_1_1   release_1_1b
=============================================  ======  ============  ============  ============
top trunk, corner pin to each engine pin       1.7     1.94 to 2.18  1.785-1.793   1.724-1.731
engine, clk pin to registers and bank pins     2.4     3.70 to 4.47  at most 1.890 at most 1.878
latest sink, both levels                       5.1     6.880         4.557         3.985
spread over every clk sink                     0.7     2.218         1.474         1.024
timed-pair skew                                0.7     2.217         1.212         0.802
=============================================  ======  ============  ============  ============

The engine part of release_1_1b is the latest engine sink less the
earliest engine pin (3.602 - 1.724 ns).

6. The top's setup miss
-----------------------

A timing session on 9_eco with sign-off's extraction of 9_eco (a scratch
probe script, report_checks with the clock paths expanded, slow corner)
gives the worst path as -0.893 ns, from u_sram_weight's read data
A_DOUT[56] to u_mbist.capture[0][56]:

.. code-block:: text

   clktop_y374/X (sg13g2_buf_16)                 3.793
   clk_sink_buf_4/X (sg13g2_buf_16)        0.388 4.180
   u_sram_weight.u_macro/A_CLK                   4.182
   u_sram_weight.u_macro/A_DOUT[56]        5.495 9.677
   sram_pin_buf_33428722/X (sg13g2_buf_16) 0.161 9.838
   wire26303/X (sg13g2_buf_16)             1.430 11.268
   capture clock at u_mbist.capture[0][56]/CLK  10.645 (3.145 after the edge)
   slack                                        -0.893

clk_sink_buf_4 is a buffer that the clock sink mend of 8_eco added for a
cluster of clktop_y374's slow sinks: u_mbist.out_write and the A_CLK and
A_BIST_CLK pins of u_sram_delay1 and u_sram_weight (8_eco.v). The mend
moved the two SRAMs' clock 0.39 ns later, so u_sram_weight's read data
launches about 1.04 ns after the capture registers' clock, and its route
to them takes 1.43 ns on one buffer. This is the case of review row C-15
in which the variants that moved the SRAMs' clock missed setup
(top_mend_local, top_mend_sibling); the cluster mend in 8_eco had not
been laid out with the first local round's mend in one run before.

7. Not run or not passed
------------------------

- The top fails sign-off (slack, clocks, electrical; section 3), and flat
  timing fails the spread, the pair skew and setup. The design is not
  signed off, and ``signoff run --release`` was not run at either level.
  The three top checks stand in signoff/pending with their causes, beside
  the flat_timing row.
- This is not a plain make signoff from an empty folder at one commit:
  the run was continued five times in its folder after fixes, the last
  two with 7_eco, and then 9_eco too, kept by make's -o option (section 1).
  A plain run at the final commit has not been made.
- make views ran after the top's sign-off (exit 0, 01:03 to 01:13) and
  wrote both levels' hand-off views into build/handoff; they come from a
  top that fails sign-off.
- The layout pictures runs/img/fdc_top_10_eco.png and
  runs/img/fdc_engine_10_eco.png were drawn from this run's final stages by
  flow/lib/image.py, with the make target's command called directly.
- CI (.ci/run, empty HOME) passed on a fresh clone of 77aca37 (32 passed,
  962 s) and on 82ac8c5, after the first four fixes (32 passed, 1,449 s,
  beside the run), and on cc98034, after every fix (32 passed, 1,196 s);
  the later commits change records only.
- Not checked again: the fixes of section 1 ran only in this run; the
  engine's ECO rounds still swap pins and free no held net, and have not
  met these faults.
