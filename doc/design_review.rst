.. ===========================================================================
.. design_review.rst    Findings of the architecture review and their tests
.. ===========================================================================

================================
Rionegro-FDC design review
================================

The architecture of Rionegro-FDC was reviewed against the requirements
before design work began. The review worked concrete cases through the plan
step by step, recomputed its budgets, and kept only faults shown with a
failing case. Seven findings (DR-1 to DR-7) came from the first review and
three (R2-1 to R2-3) from a second review of the corrected plan. Every
finding is fixed in the specification. Nine more (C-1 to C-9) came from the
first full pass of the layout and its sign-off runs, and are fixed in the
RTL, the flow or the own checks, one (C-10) from comparing the flow's
estimates with sign-off's extraction during closure, and one (C-11) from
the engine's detailed routing during closure. Three (R3-1 to R3-3) came
from a review of the clock structure planned for release 1.1, made before
its layout with the specification and the plan, which worked gate enables
and scan shift through cloned gates, hold across the engines' boundary,
the loop budget and the bank clock pins in BIST and found no fault in
those cases, two (C-12, C-13) from the work on that structure, and one
(C-14) from the top's local ECO rounds on it. The
status column gives the result of the test or run named in the row, from
make test for the bench runs and from the release run (release_1_0,
commit 4e11b5b) for sign-off and the project's own checks on the layout,
or from the run it names, or says that it has not been run.

The findings are listed below. The top bench runs are named by their test
argument (+test=NAME), and the twelve top runs and the engine runs are
those of make test.

+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| ID   | Failing case                     | Severity | Fix                              | Covered by                             | Status             |
+======+==================================+==========+==================================+========================================+====================+
| DR-1 | u_eng_err swapped in E(n+1)      | blocking | The engine swaps T1 and OUT only | Top bench workload, with every symbol  | passing. The       |
|      | while the sweep of block n+3     |          | after ctl_release. Pass 2 of the | compared with the bit-exact model and  | weights are        |
|      | still read E(n), so bins 172 to  |          | next transform waits for the     | all 256 weights compared at the end of | compared once per  |
|      | 255 paired E(n+1) with X(n) and  |          | swap and reports an overrun if   | the run. Engine assertions that OUT    | run, not after     |
|      | lost their gradient.             |          | it had to wait.                  | never changes without a release and    | every sweep.       |
|      |                                  |          |                                  | that T1 is never written before the    |                    |
|      |                                  |          |                                  | swap, in the engine bench release      |                    |
|      |                                  |          |                                  | runs.                                  |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| DR-2 | u_eng_ifft started right after   | blocking | A transform starts only when its | The 100-block run (make bench-long),   | passing            |
|      | the branch transforms was busy   |          | input is complete and its engine | checking every sym_start interval      |                    |
|      | 960 of 640 cycles, so the        |          | is done. u_eng_ifft starts when  | within 640 cycles and LOOP_MAX within  |                    |
|      | transforms of two blocks shared  |          | the sweep's last write lands.    | 2,400, with FIGURE loop_cycles 2333.   |                    |
|      | T0 and the window was            |          |                                  | Sequencer assertion that no ctl_start  |                    |
|      | overwritten before it was read.  |          |                                  | reaches a busy engine.                 |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| DR-3 | A zero shifted through the       | blocking | Each reset synchronizer passes   | Scan shift simulation (make check-     | passing. Release   |
|      | second stage of the rst_n        |          | its pin straight through while   | scan-shift) on the final netlists of   | run release_1_0:   |
|      | synchronizer reset every clk-    |          | tst_mode is high, and the tester | both levels: every chain shifted with  | make               |
|      | domain flip-flop and cleared the |          | holds the reset pins deasserted. | 0011, all-zero and all-one patterns,   | check-scan-shift   |
|      | chains mid-shift, and likewise   |          |                                  | and every reset net that reaches a     | on the 10_eco      |
|      | for hclk and tck.                |          |                                  | scan flip-flop probed while each reset | netlists, 12 top   |
|      |                                  |          |                                  | pin is asserted and released with      | chains (921        |
|      |                                  |          |                                  | tst_mode high. The top assertion that  | flip-flops on each |
|      |                                  |          |                                  | each internal reset equals its pin is  | of the eight       |
|      |                                  |          |                                  | still not exercised by a bench run.    | chains through the |
|      |                                  |          |                                  |                                        | engines, then      |
|      |                                  |          |                                  |                                        | 1,652, 1,651, 165  |
|      |                                  |          |                                  |                                        | and 143) and 432   |
|      |                                  |          |                                  |                                        | reset nets with    |
|      |                                  |          |                                  |                                        | none wrong, engine |
|      |                                  |          |                                  |                                        | chains 921 and     |
|      |                                  |          |                                  |                                        | 921.               |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| DR-4 | A pass input with x[32] =        | major    | Each pass input is rescaled by 0 | Engine bench patterns (that pattern,   | passing            |
|      | -x[160] = 8,191(1+j) and x[96] = |          | to 3 bits to a peak below 2^12,  | forward and inverse), forward, inverse |                    |
|      | -x[224] = 8,191(-1+j) reached    |          | butterfly outputs saturate, and  | and workload (tones, silence, random   |                    |
|      | 46,335 after two stages and      |          | a sticky overflow bit is kept.   | windows), each compared with the model |                    |
|      | wrapped in 16 bits.              |          |                                  | and with overflow clear.               |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| DR-5 | A mode write at the end of block | major    | The branch mode is sampled at    | Top bench single_branch and            | passing            |
|      | m-1 gated u_eng_xb while it      |          | each block start and travels     | mode_change (cases fade and modes),    |                    |
|      | still transformed block m-1 and  |          | with the block, and u_eng_xb is  | with mode writes at seeded offsets in  |                    |
|      | the sweep still read it, so      |          | disabled only after the sweep    | both directions, each block compared   |                    |
|      | Y(m-1) used a stale X_B or the   |          | has read its last dual-branch    | with the model in its own mode, and a  |                    |
|      | sequencer waited for a done that |          | spectrum and ctl_busy is low.    | block output watchdog. Sequencer       |                    |
|      | never came.                      |          |                                  | assertion that u_eng_xb is stopped in  |                    |
|      |                                  |          |                                  | SINGLE.                                |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| DR-6 | In idle a host weight read       | major    | The weight-bank access gets a    | Top bench ahb_weights, idle, resets,   | passing            |
|      | either enabled the SRAM or held  |          | two-cycle ERROR in OFF, IDLE and | reset_crossing and mbist, each         |                    |
|      | HREADYOUT low until the next     |          | MBIST and while the clk domain   | expecting ERROR with the weights       |                    |
|      | burst, under rst_n alone the     |          | is in reset, and the bank stays  | unchanged. Top assertion that no top   |                    |
|      | wait never ended, and in BIST    |          | disabled.                        | SRAM is enabled in IDLE.               |                    |
|      | the functional port was cut.     |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| DR-7 | Current for the south row and    | major    | Engine TopMetal1 straps of at    | Top IR on the routed design in the     | passing. Release   |
|      | the band flows down TopMetal1,   |          | least 7 um per rail every 75.6   | top's sign-off run (workload power,    | run release_1_0:   |
|      | mostly the engines' straps. With |          | um. If the top's analysis does   | the ten north taps as the only         | sign-off's IR      |
|      | 2.2 um straps every 75.6 um and  |          | not conduct through them, the    | sources), with the worst drop at band  | check at the top   |
|      | about 130 mA per rail, the drop  |          | top draws its own TopMetal1      | cells and south-row engine pins from   | reads 0.39% (4.71  |
|      | was about 20 mV (1.7%) against   |          | straps over them.                | make check-ir. The floorplan-stage run | mV) on VSS and     |
|      | the top's 12 mV.                 |          |                                  | with estimated power is in             | 0.32% (3.88 mV) on |
|      |                                  |          |                                  | runs/top_ir_floorplan.rst.             | VDD against the    |
|      |                                  |          |                                  |                                        | top's 1.0% share,  |
|      |                                  |          |                                  |                                        | and 0.087% in the  |
|      |                                  |          |                                  |                                        | engine against     |
|      |                                  |          |                                  |                                        | 0.6%. The          |
|      |                                  |          |                                  |                                        | floorplan-stage    |
|      |                                  |          |                                  |                                        | run had failed at  |
|      |                                  |          |                                  |                                        | 115 and 223 mV     |
|      |                                  |          |                                  |                                        | before the top's   |
|      |                                  |          |                                  |                                        | straps were joined |
|      |                                  |          |                                  |                                        | to the engines'.   |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| R2-1 | Entering or leaving single-      | major    | Entry runs a fade in which W_B   | Top bench mode_change and              | passing            |
|      | branch operation changed the     |          | shrinks while W_A adapts and     | single_branch, each output block       |                    |
|      | gain: dropping W_B at once       |          | takes over, and return restarts  | compared with the model.               |                    |
|      | removed branch B's share of the  |          | W_B from zero.                   |                                        |                    |
|      | output, and restoring W_B with   |          |                                  |                                        |                    |
|      | its old value added it twice.    |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| R2-2 | The error spectra of the last    | blocking | At the end of a burst the        | Top bench idle and workload, with      | passing            |
|      | three blocks of a burst were     |          | sequencer releases every error   | bursts that end, the state reaching    |                    |
|      | never read by a sweep, so they   |          | spectrum that no sweep will      | IDLE with no SRAM enabled, and OVERRUN |                    |
|      | were never released, the last    |          | read, without an overrun.        | clear.                                 |                    |
|      | error transform waited for its   |          |                                  |                                        |                    |
|      | swap forever and IDLE was never  |          |                                  |                                        |                    |
|      | reached.                         |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| R2-3 | Software could not load starting | major    | The LOAD state serves host       | Top bench load.                        | passing            |
|      | weights before traffic, because  |          | accesses at once while samples   |                                        |                    |
|      | the weight bank was refused      |          | are ignored, and ENABLE takes    |                                        |                    |
|      | outside a running burst.         |          | effect only once LOADED is set.  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+

The review also checked the following without a fault: the SRAM read path
(about 0.9 ns left after the capture register), SRAM hold (repairable by the
flow), clock insertion (estimated 4.5 to 4.9 ns), the central channel (about
152 signals on 208 tracks), single-branch power (estimated 75% of full load)
and the die area at 54% utilization.

Review of the integration changes
=================================

Four architecture changes made during integration were reviewed in the same
way: the error transform started at word 64 with a 14-bit error clamp, the
sweep started no earlier than 600 cycles after T, the rules for fade
completion, and the transformed first block of a burst. The seven findings
(A-1 to A-7) were checked against the RTL at commit 54d7121, with a system
simulation where the case needed one. None of them needed an RTL change.
For A-2, A-3 and A-7 the RTL was right and the specification was wrong or
silent, and every fix is in the specification, the interface document or
the Datapath arithmetic section. The status column gives the result of the
bench run or model test that covers each finding, from make test at the
commit that last changed it.

The findings are listed below.

+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| ID   | Failing case                     | Severity | Fix                              | Covered by                             | Status             |
+======+==================================+==========+==================================+========================================+====================+
| A-1  | At 7 cycles per sample (block    | major    | The specification states that    | Top bench framing, last step (scenario | passing. LOOP_MAX  |
|      | period 896) pass 2 of every      |          | the loop limit and a clear       | workload_slow at 7 cycles per sample), | 2,450, BLOCK_MAX   |
|      | error transform waited for the   |          | OVERRUN hold at one sample per 5 | expecting OVERRUN alone, LOOP_MAX      | 896, 12 blocks     |
|      | swap of T1 and OUT, ctl_overrun  |          | cycles, the system rate, for     | equal to the block period plus 1,554,  | bit-exact at 7     |
|      | set STATUS.OVERRUN on legal      |          | block periods up to 779 cycles,  | and every symbol and weight bit-exact. | cycles per sample; |
|      | traffic and LOOP_MAX reached     |          | and that slower spacing sets     | Workload and long at 5 cycles per      | LOOP_MAX 2,333 at  |
|      | 2,450.                           |          | OVERRUN. The RTL is unchanged,   | sample with OVERRUN clear.             | 5.                 |
|      |                                  |          | because the wait is the designed |                                        |                    |
|      |                                  |          | hold of E(n) and a text change   |                                        |                    |
|      |                                  |          | is the smaller one.              |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| A-2  | A burst ended in SINGLE with     | major    | None in the RTL, because the     | Top bench single_branch: scenario      | passing. STATE     |
|      | u_eng_xb stopped, and after LOAD |          | fault does not hold. The         | single, then single_load (LOAD after   | goes IDLE, FADE,   |
|      | with CTRL.SINGLE set the next    |          | sequencer enables u_eng_xb       | the SINGLE burst, then a burst with    | SINGLE, IDLE, with |
|      | burst began with fade blocks     |          | whenever the state is DUAL or    | CTRL.SINGLE set that starts with fade  | 3 fade and 4       |
|      | that need branch B. If u_eng_xb  |          | FADE, so the first fade block    | blocks).                               | single output      |
|      | stayed disabled until a dual     |          | enables it. The specification    |                                        | blocks bit-exact   |
|      | block, the sweep would wait      |          | said that it stays disabled      |                                        | and STATUS clear.  |
|      | forever.                         |          | until a dual block starts and    |                                        |                    |
|      |                                  |          | now says dual or fade.           |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| A-3  | The specification released       | major    | None in the RTL, which gives     | Top bench workload and long with ADAPT | passing            |
|      | E(n-3) at the end of every       |          | each error spectrum a running    | set, every symbol and the final        |                    |
|      | sweep. The first block of a      |          | block index and lets the sweep   | weights compared with the bit-exact    |                    |
|      | burst makes no E, so the sweep   |          | of block n take and release only | model.                                 |                    |
|      | of block 4 would release E(2)    |          | the spectrum of block n-3. The   |                                        |                    |
|      | before the sweep of block 5 read |          | specification now states that    |                                        |                    |
|      | it.                              |          | rule.                            |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| A-4  | A fade block's sweep reported    | minor    | The specification and the        | Top bench idle, scenario fade_gap: the | passing. Output    |
|      | W_B zero after its burst had     |          | arithmetic section make the      | next burst starts 100 cycles after a   | block 5 is a fade  |
|      | ended and after the next burst   |          | first block that starts after    | fade's last block, against a model     | block, bit-exact.  |
|      | had started 100 cycles after the |          | the reporting sweep single, in   | that starts single blocks only once    | The model that     |
|      | last sample. The first block of  |          | the same or a later burst, as    | the reporting sweep has ended.         | applies the report |
|      | the new burst was a fade block,  |          | the RTL does. The reference      |                                        | at the burst end   |
|      | against the text that made it    |          | model applies the report at the  |                                        | differs in 92      |
|      | single.                          |          | burst end and matches only when  |                                        | symbols of that    |
|      |                                  |          | the next burst starts after the  |                                        | block.             |
|      |                                  |          | report.                          |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| A-5  | SWEEP_DELAY is 600 while the     | minor    | The constant stays at 600. The   | Every top bench run at 5 cycles per    | passing in every   |
|      | schedule starts the sweep at     |          | start is decided at T+600 and    | sample checks each interval between    | such run (long: 98 |
|      | T+601, and the last block of a   |          | sw_start follows at T+601 for    | output blocks of a burst at exactly    | intervals of 640   |
|      | burst leaves 639 cycles after    |          | every block, the last included.  | 640 and the last at 639.               | and one of 639).   |
|      | the previous one.                |          | The 639 cycles come from the     |                                        |                    |
|      |                                  |          | last inverse transform, which    |                                        |                    |
|      |                                  |          | takes 562 cycles instead of 563  |                                        |                    |
|      |                                  |          | because no Y write of a          |                                        |                    |
|      |                                  |          | following sweep meets its pass   |                                        |                    |
|      |                                  |          | 1. A delay of 601 would shift    |                                        |                    |
|      |                                  |          | every sweep and the loop by one  |                                        |                    |
|      |                                  |          | cycle and keep the 639.          |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| A-6  | The fade table gave 15 blocks    | minor    | The table lists both ends of the | Model unit test of the fade table in   | passing. 14 and 15 |
|      | from 16,383 to zero at           |          | range, 14 and 15 at f = 1, and   | the Datapath arithmetic section, for   | at FADE_SHIFT 1,   |
|      | FADE_SHIFT 1, where 14 is right. |          | every other row is equal for     | FADE_SHIFT 0 to 8.                     | both ends equal in |
|      | 15 is the count from -16,384.    |          | both. Fade complete needs every  |                                        | every other row.   |
|      |                                  |          | component at zero, so the larger |                                        |                    |
|      |                                  |          | count applies.                   |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| A-7  | A burst opened with a short      | minor    | None in the RTL, which opens a   | Top bench framing, first step: a short | passing. 4 output  |
|      | block, which was dropped with    |          | burst only when a complete block | block in IDLE, then five complete      | blocks, sticky     |
|      | FRAME_ERR. If the next complete  |          | is accepted, so the next         | blocks, expecting four output blocks,  | bits 0x1.          |
|      | block were output, its old half  |          | complete block is the            | FRAME_ERR alone and symbols equal to   |                    |
|      | would hold stale window          |          | transformed first block and is   | the workload's.                        |                    |
|      | contents.                        |          | not output. The specification    |                                        |                    |
|      |                                  |          | and the interface define a       |                                        |                    |
|      |                                  |          | burst's first block as its first |                                        |                    |
|      |                                  |          | complete block.                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-1  | In the top's gate-level runs     | major    | The engine's three RTL gates     | Engine bench (8 runs), coverage,       | passing. Engine    |
|      | from a random start (seed3), the |          | stay open while rst_n is low and | crossings and mutants (run             | bench, coverage,   |
|      | engine's rst_n was low from time |          | for the idle cycle after it,     | eng_rtl_sampled). Top gate-level runs  | crossings and      |
|      | zero with no falling edge, and   |          | through a register on the free   | from three random starts and all ones  | mutants            |
|      | the root, datapath and BIST      |          | clock that samples rst_n. A      | on both netlists.                      | (eng_rtl_sampled). |
|      | gates stayed closed, so the      |          | first version took rst_n through |                                        | Sign-off's top     |
|      | registers behind them kept their |          | a reset pin and set a setup arc  |                                        | gate-level runs,   |
|      | start values (bist_en, twiddle   |          | on rst_n 3.1 ns ahead of the     |                                        | which build the    |
|      | counters, BIST state) and 11     |          | engine's registers (-1.87 ns at  |                                        | engine from its    |
|      | runs failed on each netlist.     |          | the top's placement), so the     |                                        | RTL, pass all 24   |
|      |                                  |          | register has no reset.           |                                        | from three random  |
|      |                                  |          |                                  |                                        | starts and all     |
|      |                                  |          |                                  |                                        | ones on the        |
|      |                                  |          |                                  |                                        | synthesized and    |
|      |                                  |          |                                  |                                        | the 6_final        |
|      |                                  |          |                                  |                                        | netlists (top_gate |
|      |                                  |          |                                  |                                        | sim_clk1).         |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-2  | Sign-off's engine bench could    | minor    | A project model of the two-port  | Engine bench bist_faults, four runs    | passing. Mutants   |
|      | not fail a bank, so mutants of   |          | bank SRAM sticks one read bit of | with one stuck bit each on banks 0 to  | 27 of 30 and 17 of |
|      | the port-B BIST check and enable |          | a bank, port and bit chosen by   | 3, each expecting that bank alone to   | 20 (runs h1_model, |
|      | (24, 30) survived, 25 of 30      |          | plusarg, and is named as the     | fail. make bench-engine-model runs     | eng_rtl_sampled).  |
|      | against 26.                      |          | macro's model in the engine's    | every sign-off run on the project's    |                    |
|      |                                  |          | sign-off configuration. The RTL  | model.                                 |                    |
|      |                                  |          | is unchanged.                    |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-3  | Flat timing gave 6.80 ns of      | major    | The specification gives the 5.1  | Each level's part at its clock tree    | open after four    |
|      | insertion at the slow corner     |          | ns a budget (trunk 1.3 ns,       | stage (4_cts logs), and make           | attempts. Attempt  |
|      | against 5.1 ns, 3.25 ns of       |          | engine 3.4 ns, margin 0.4 ns)    | check-flat-timing on both final        | 1                  |
|      | arrival spread and 2.19 ns of    |          | and the 0.7 ns as the spread     | stages.                                | (runs/clock_structure.rst): |
|      | skew on timed pairs against 0.7  |          | over every clk sink of both      |                                        | 7.67 ns insertion  |
|      | ns. The engine's tree started at |          | levels. The engine takes clk at  |                                        | and 2.61 ns spread |
|      | a corner pin 1,480 um from its   |          | the middle of its south edge,    |                                        | (flat_clk_1).      |
|      | far sinks, and neither level's   |          | its three gates stand at fixed   |                                        | Attempt 2          |
|      | tree was built to a latency.     |          | places and its bank clock pins   |                                        | (runs/closure_2.rst, |
|      |                                  |          | stay inside the tree's balance.  |                                        | runs/closure_3.rst): |
|      |                                  |          | The top's trunk runs along the   |                                        | 6.877 ns and 2.203 |
|      |                                  |          | band's north edge and up the     |                                        | ns (flat_clk_3),   |
|      |                                  |          | central channel on wide wires.   |                                        | release 1.0 6.880  |
|      |                                  |          |                                  |                                        | ns and 2.218 ns.   |
|      |                                  |          |                                  |                                        | Attempt 3          |
|      |                                  |          |                                  |                                        | (runs/clock_attempt_3.rst) |
|      |                                  |          |                                  |                                        | stopped at the     |
|      |                                  |          |                                  |                                        | engine's tree      |
|      |                                  |          |                                  |                                        | stage. Attempt 4   |
|      |                                  |          |                                  |                                        | (runs/clock_attempt_4.rst, |
|      |                                  |          |                                  |                                        | trees of both      |
|      |                                  |          |                                  |                                        | levels built by    |
|      |                                  |          |                                  |                                        | the flow with gate |
|      |                                  |          |                                  |                                        | clones, a trunk to |
|      |                                  |          |                                  |                                        | a central hub):    |
|      |                                  |          |                                  |                                        | insertion 4.286 ns |
|      |                                  |          |                                  |                                        | at 7_eco and 4.226 |
|      |                                  |          |                                  |                                        | ns at 8_eco, met;  |
|      |                                  |          |                                  |                                        | spread 1.204 and   |
|      |                                  |          |                                  |                                        | 1.215 ns, open     |
|      |                                  |          |                                  |                                        | (flat_tree_7eco,   |
|      |                                  |          |                                  |                                        | flat_tree_8eco).   |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-4  | The routed top missed setup by   | major    | The delay bank capture registers | Top bench (12 runs, loop 2,333 and     | passing. Top       |
|      | 1.428 ns on 56 endpoints: the    |          | are cleared at each sweep start, | block 640 cycles), coverage, mutants   | bench, coverage,   |
|      | delay bank select drove 266 fF   |          | so the read multiplexer is a     | and crossings (run h3_top), and the    | mutants and        |
|      | across three banks and a buf_1   |          | plain OR without the select, and | top's setup after routing.             | crossings (h3_top, |
|      | drove 316 fF on the way into the |          | the update registers X(n-3)      |                                        | and again in       |
|      | peak registers, and the MBIST    |          | before its magnitudes. The MBIST |                                        | release_1_0).      |
|      | compare took one expected-bit    |          | compares each word with its own  |                                        | Setup and hold met |
|      | register to all four SRAMs.      |          | low bits. The top's route stage  |                                        | in every mode and  |
|      | Placement estimates read nets    |          | repairs setup on global-route    |                                        | corner at 10_eco   |
|      | that detour around the engines   |          | parasitics before detailed       |                                        | of the release     |
|      | 1.3 to 1.4 times short.          |          | routing.                         |                                        | run, SIGNOFF PASS  |
|      |                                  |          |                                  |                                        | (+0.207 ns and     |
|      |                                  |          |                                  |                                        | +0.074 ns); its    |
|      |                                  |          |                                  |                                        | 7_eco read -0.420  |
|      |                                  |          |                                  |                                        | ns and 8_eco       |
|      |                                  |          |                                  |                                        | -0.017 ns in       |
|      |                                  |          |                                  |                                        | top_clk_3 (partial |
|      |                                  |          |                                  |                                        | sign-off).         |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-5  | The top broke slew and load      | minor    | The top's clock stage repairs    | Sign-off's electrical and clocks       | passing. Release   |
|      | limits: the tst_mode net at 3.62 |          | the tst_mode net once with its   | checks on the top's final stage.       | run release_1_0:   |
|      | ns on four multiplexer selects   |          | constant lifted, buffers SRAM    |                                        | sign-off's         |
|      | and five diodes at the engine    |          | outputs whose net reaches past   |                                        | electrical and     |
|      | inputs (every mode holds         |          | 150 um and SRAM inputs above 60% |                                        | clocks checks pass |
|      | tst_mode constant, so no repair  |          | of their slew limit beside the   |                                        | at 10_eco in every |
|      | saw it), weight SRAM pins at     |          | pin, and mends clock sinks over  |                                        | mode and corner    |
|      | 0.967 ns and 139.6 fF, a hold    |          | 0.2 ns at their driver. The ECO  |                                        | (clock pin slew    |
|      | buffer at 311.8 fF and seven     |          | rounds repair loads and slews    |                                        | 114 ps, port skew  |
|      | clock pins at 334 ps against 150 |          | again after hold repair.         |                                        | 0.225 ns on clk,   |
|      | ps.                              |          |                                  |                                        | worst load         |
|      |                                  |          |                                  |                                        | u_sram_weight      |
|      |                                  |          |                                  |                                        | A_DOUT[1] at 54.8  |
|      |                                  |          |                                  |                                        | fF against 64 fF). |
|      |                                  |          |                                  |                                        | The local rounds   |
|      |                                  |          |                                  |                                        | buffer each driver |
|      |                                  |          |                                  |                                        | within a tenth of  |
|      |                                  |          |                                  |                                        | its load limit on  |
|      |                                  |          |                                  |                                        | sign-off's         |
|      |                                  |          |                                  |                                        | extraction (commit |
|      |                                  |          |                                  |                                        | 4e11b5b), which    |
|      |                                  |          |                                  |                                        | took               |
|      |                                  |          |                                  |                                        | dly_mem_addr[6]    |
|      |                                  |          |                                  |                                        | from 305.3 fF      |
|      |                                  |          |                                  |                                        | (top_clk_3) off    |
|      |                                  |          |                                  |                                        | the list.          |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-6  | The engine's abstract carried no | minor    | The engine's view step writes    | check_antennas on the top's final DEF  | passing.           |
|      | antenna figures, so the top's    |          | ANTENNAGATEAREA and              | with the old and the new abstract (85  | Sign-off's antenna |
|      | antenna check could not see the  |          | ANTENNADIFFAREA for every pin    | more engine-pin nets checked, 0        | check passes at    |
|      | gates behind an engine input.    |          | from the engine's own layout     | violations in both), and sign-off's    | both levels in the |
|      |                                  |          | (flow/lib/antenna_lef.tcl).      | antenna check on a top laid out with   | release run        |
|      |                                  |          |                                  | the new abstract.                      | release_1_0, with  |
|      |                                  |          |                                  |                                        | the top laid out   |
|      |                                  |          |                                  |                                        | on the engine      |
|      |                                  |          |                                  |                                        | abstract that      |
|      |                                  |          |                                  |                                        | carries antenna    |
|      |                                  |          |                                  |                                        | areas for its      |
|      |                                  |          |                                  |                                        | pins.              |
|      |                                  |          |                                  |                                        | check_antennas on  |
|      |                                  |          |                                  |                                        | top_p7_eco10's     |
|      |                                  |          |                                  |                                        | final DEF checked  |
|      |                                  |          |                                  |                                        | 85 more engine-pin |
|      |                                  |          |                                  |                                        | nets with the new  |
|      |                                  |          |                                  |                                        | abstract, with 0   |
|      |                                  |          |                                  |                                        | violations.        |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-7  | No script measured the TopMetal2 | minor    | make check-tm2 and make          | Both checks on the 10_eco databases,   | passing. Release   |
|      | spacing of TM2.bR on the final   |          | check-sram-enable, both in make  | and each on a bad input (two wide      | run release_1_0:   |
|      | top, nor SRAM enables in idle    |          | signoff.                         | lines 4 um apart; an SRAM enable       | make check-tm2 on  |
|      | and single-branch on the final   |          |                                  | forced high).                          | the top's GDS, 0   |
|      | netlists for all 20 SRAMs.       |          |                                  |                                        | violations with    |
|      |                                  |          |                                  |                                        | the closest pair   |
|      |                                  |          |                                  |                                        | at 5.3 um, and     |
|      |                                  |          |                                  |                                        | make               |
|      |                                  |          |                                  |                                        | check-sram-enable  |
|      |                                  |          |                                  |                                        | on the 10_eco      |
|      |                                  |          |                                  |                                        | netlists, 0 of 20  |
|      |                                  |          |                                  |                                        | SRAMs enabled in   |
|      |                                  |          |                                  |                                        | the idle window    |
|      |                                  |          |                                  |                                        | and 0 of           |
|      |                                  |          |                                  |                                        | u_eng_xb's four    |
|      |                                  |          |                                  |                                        | banks in the       |
|      |                                  |          |                                  |                                        | single-branch      |
|      |                                  |          |                                  |                                        | window.            |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-8  | Flat timing showed hold -0.025   | minor    | The flat run takes its port      | make check-flat-timing, with a         | passing. Release   |
|      | ns on smp_tag[1] at the fast     |          | reference from the register that | reference that reaches no register of  | run release_1_0:   |
|      | corner, which the top's sign-off |          | sign-off picks for the top, the  | the top as the bad input.              | make               |
|      | run does not show, and setup     |          | mean over the top's own sinks,   |                                        | check-flat-timing  |
|      | -0.126 ns on 3 endpoints across  |          | and falling-edge registers from  |                                        | gives setup +0.335 |
|      | an engine pin.                   |          | their own edge.                  |                                        | ns and hold +0.087 |
|      |                                  |          |                                  |                                        | ns across the      |
|      |                                  |          |                                  |                                        | boundary, with the |
|      |                                  |          |                                  |                                        | port reference     |
|      |                                  |          |                                  |                                        | that sign-off uses |
|      |                                  |          |                                  |                                        | (top_p7_eco10 had  |
|      |                                  |          |                                  |                                        | -0.126 ns setup on |
|      |                                  |          |                                  |                                        | 3 endpoints).      |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-9  | CI ran no coverage although the  | minor    | CI runs coverage at both levels. | CI, and the engine's 9_eco round run   | passing. The fold  |
|      | RTL is frozen, and the           |          | The shared tail of both rounds   | with the scripts before and after the  | gave a             |
|      | route-and-finish code of the two |          | is flow/lib/eco_finish.tcl.      | fold.                                  | byte-identical     |
|      | ECO rounds was duplicated.       |          |                                  |                                        | 9_eco database.    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-10 | The engine read -0.115 ns at its | major    | Estimates scaled by 1.4 on       | rc_corr_1 (the same 6_final timed on   | passing. Release   |
|      | tree stage and -2.278 ns at      |          | placement and 1.2 on global      | estimates at 1.0, 1.3 and 1.6 and on   | run release_1_0:   |
|      | sign-off after routing, and the  |          | routes (flow/lib/common.tcl);    | the extraction); each level laid out   | SIGNOFF PASS at    |
|      | top -1.69 ns at placement and    |          | engine views written from        | again and judged at its tree stage,    | both levels,       |
|      | -5.271 ns after routing: the     |          | sign-off's extraction at each    | global routes and a partial sign-off.  | engine setup       |
|      | flow's estimates, on the         |          | corner; reset trees sized up;    |                                        | +0.082 ns and hold |
|      | platform's layer figures, read   |          | engine gate drivers; top SRAM    |                                        | +0.080 ns, top     |
|      | 1.3 to 1.6 times short of        |          | clock lead and engine pin        |                                        | +0.207 ns and      |
|      | sign-off's extraction            |          | buffers; the flow mode leaves    |                                        | +0.074 ns. The     |
|      | (rc_corr_1), so repair before    |          | the test controls untimed.       |                                        | top's 6_final read |
|      | routing saw almost none of the   |          |                                  |                                        | -1.973 ns before   |
|      | failing paths.                   |          |                                  |                                        | the ECO rounds     |
|      |                                  |          |                                  |                                        | (top_clk_3,        |
|      |                                  |          |                                  |                                        | partial sign-off). |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-11 | The engine's detailed routing    | major    | Global placement caps the        | Placement density by 20 um bins before | passing.           |
|      | did not converge on the closure  |          | density that its routability     | and after, and the engine laid out     | engine_clk_3       |
|      | design (engine_clk_2: 267        |          | mode may raise its target to at  | again and routed (engine_clk_3).       | routed to 0        |
|      | violations after 16 iterations   |          | 0.85, and the engine's tree      |                                        | violations in 54   |
|      | and 3 h 20 min). A DRC report    |          | builds its sinks with buf_8      |                                        | iterations and 28  |
|      | after each iteration put a       |          | instead of buf_16 (707 buf_16    |                                        | minutes (31 after  |
|      | quarter of the second            |          | took 32,070 um2). The route      |                                        | the fifth), tree   |
|      | iteration's violations at the    |          | stage writes a DRC report at     |                                        | stage -0.319 ns    |
|      | pin column's mouth, where        |          | every iteration.                 |                                        | against -0.842 ns, |
|      | controller and BIST logic stood  |          |                                  |                                        | 59 hold buffers    |
|      | at 90 to 96% of the area, 11 to  |          |                                  |                                        | against 392.       |
|      | 12% of it clock buffers.         |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| R3-1 | The plan let a gate clone at Y   | major    | A gate clone at Y takes at most  | The engine's tree stage: slew at every | passing. Engine    |
|      | drive eight registers. At the    |          | four registers within 60 um of   | register clock pin and arrival spread  | tree stage 1.899   |
|      | typical corner sg13g2_slgcp_1    |          | width plus height, a clone at X  | over every engine sink, from the       | to 2.180 ns        |
|      | reaches the sign-off clock-pin   |          | drives only a buf_16 beside it,  | flow's log and a probe of the saved    | (spread 0.280 ns)  |
|      | slew of 150 ps at about 35 fF,   |          | a clone whose pins still see     | stage.                                 | with no clock pin  |
|      | and eight neighbours of a bank's |          | over 0.21 ns of slew at the slow |                                        | over 0.21 ns on    |
|      | capture row (gate _60131_,       |          | corner hands half its registers  |                                        | estimates          |
|      | spread along x 806 to 1,448 um)  |          | to a new clone, and the ECO      |                                        | (engine_tree_t7).  |
|      | came to 32 to 41 fF. A clone at  |          | rounds mend clock pins over 0.2  |                                        | After routing,     |
|      | X into eight Y cells took 0.46   |          | ns on sign-off's extraction.     |                                        | four pin-column    |
|      | to 0.56 ns at the slow corner,   |          |                                  |                                        | registers read     |
|      | so the classes below one tap     |          |                                  |                                        | 165.8 ps at the    |
|      | stood 0.29 to 0.47 ns apart.     |          |                                  |                                        | typical corner     |
|      |                                  |          |                                  |                                        | (engine_tree_1)    |
|      |                                  |          |                                  |                                        | until the ECO      |
|      |                                  |          |                                  |                                        | rounds mended      |
|      |                                  |          |                                  |                                        | their clone;       |
|      |                                  |          |                                  |                                        | engine_tree_2      |
|      |                                  |          |                                  |                                        | gives SIGNOFF PASS |
|      |                                  |          |                                  |                                        | with 123 ps.       |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| R3-2 | The plan changed the top's RTL   | minor    | The RTL stays frozen. The read   | Top layout with the SRAMs clocked with | partly run. With   |
|      | to register each SRAM's read     |          | paths are fixed at their cause   | the registers: setup from each SRAM to | the SRAMs clocked  |
|      | data, while the release layout   |          | in the flow: each SRAM output    | its capture registers at the slow      | with the registers |
|      | met the read paths with the SRAM |          | pin buffer is a buf_16 instead   | corner after sign-off's extraction,    | and buf_16 at      |
|      | clock lead at +0.287 ns or more  |          | of a buf_4, which drove 0.53 pF  | and flat timing.                       | their read data    |
|      | after a 1.0 ns delay of the SRAM |          | in 0.53 ns. The RTL change was   |                                        | pins, flat timing  |
|      | clocks. With the SRAM clocks at  |          | built and tested and is not used |                                        | on top_tree_3's    |
|      | the register mean, only          |          | (see the row on SRAM read data). |                                        | 7_eco reads -0.262 |
|      | weight_word[56, 57, 60, 61] went |          |                                  |                                        | ns on              |
|      | below zero (-0.011 ns), through  |          |                                  |                                        | u_mbist.capture[0][58] |
|      | 1.29 ns of buffered wire round   |          |                                  |                                        | from the weight    |
|      | the weight bank and no logic.    |          |                                  |                                        | bank (not final:   |
|      |                                  |          |                                  |                                        | the top's          |
|      |                                  |          |                                  |                                        | extraction rounds  |
|      |                                  |          |                                  |                                        | were not all run). |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| R3-3 | The plan listed the engine's     | minor    | The script computes every tap    | The tree stage's log, which prints     | passing. The log   |
|      | taps at x = 92 to 1,387 um, 185  |          | from the hub's x (taps at 127.5  | each tap with its sinks.               | of the engine's    |
|      | um apart around x = 740, which   |          | to 1,422.5 um) and gives each    |                                        | tree stage lists   |
|      | does not follow from splitting   |          | the same wire length from the    |                                        | taps at 127.5 to   |
|      | 370, 185 and 92.5 um from the    |          | hub, 797.5 um.                   |                                        | 1,422.5 um.        |
|      | hub at x = 775; with those taps  |          |                                  |                                        |                    |
|      | the level-2 buffer at x = 220    |          |                                  |                                        |                    |
|      | drives 128 and 57 um.            |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-12 | With the SRAM clocks at the      | minor    | Not adopted: the read paths      | Sign-off's bench, coverage and mutants | not used. Recorded |
|      | top's register mean, the read    |          | close in the flow (row R3-2),    | on the changed RTL (run hrtl, not      | for a later change |
|      | data of each top SRAM could be   |          | and the RTL stays as frozen. The | landed).                               | of the RTL.        |
|      | registered beside the macro (RTL |          | change and its results are       |                                        |                    |
|      | change after freeze). That       |          | described in the run record      |                                        |                    |
|      | change kept bench_block_cycles   |          | (runs/clock_attempt_4.rst).      |                                        |                    |
|      | at 640 and bench_loop_cycles at  |          |                                  |                                        |                    |
|      | 2,333 and passed every top run,  |          |                                  |                                        |                    |
|      | but mutant 90 (block_writes      |          |                                  |                                        |                    |
|      | inverted) then survived, since   |          |                                  |                                        |                    |
|      | the write strobe moved to an     |          |                                  |                                        |                    |
|      | even cycle where the toggling    |          |                                  |                                        |                    |
|      | register shows its loaded value, |          |                                  |                                        |                    |
|      | and the control bar fell to 13   |          |                                  |                                        |                    |
|      | of 20.                           |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-13 | Before the tree, the top's flow  | major    | Each engine pin takes the        | The release 10_eco netlist on          | open. Placed worst |
|      | constraints gave the engine      |          | trunk's arrival plus the model's | sign-off's extraction with ideal       | slack -2.543 ns    |
|      | clock pins no latency and the    |          | min_clock_tree_path as early     | clocks (+0.207 ns, as with the         | (TNS -18.879 ns)   |
|      | top's registers the engine       |          | latency and plus its             | propagated clock, against -1.649 ns    | against an aim of  |
|      | model's max_clock_tree_path.     |          | max_clock_tree_path as late      | with the old latencies), and a         | about -0.375 ns,   |
|      | OpenSTA subtracts the model's    |          | latency, and the top's sinks the | placement rerun from the release       | all on the         |
|      | tree path at a macro clock pin,  |          | middle of that window.           | floorplan (run top_place_latency).     | engines' busy and  |
|      | so placement timed paths into    |          |                                  |                                        | done status, which |
|      | the engines about 2.7 ns         |          |                                  |                                        | reaches the        |
|      | pessimistic and paths out of     |          |                                  |                                        | sequencer in one   |
|      | them about 4.4 ns optimistic     |          |                                  |                                        | cycle over about 8 |
|      | (release_1_0: -1.874 ns at       |          |                                  |                                        | mm that the 1.4    |
|      | 3_place on u_eng_err/rst_n, and  |          |                                  |                                        | estimate scale     |
|      | accept_state met at placement    |          |                                  |                                        | reads 1.8 ns slow. |
|      | but -1.460 ns at the tree        |          |                                  |                                        |                    |
|      | stage).                          |          |                                  |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
| C-14 | The top's local ECO rounds on    | major    | A round that global routing      | The top's 9_eco of top_tree_3 from its | passing on the     |
|      | the new tree stopped in global   |          | stops in names the failed net's  | 8_eco, run again after each change     | development run    |
|      | routing (top_tree_3, 9_eco from  |          | driver before the round and runs | (runs top_local_1 to top_local_6),     | top_local_6: no    |
|      | 8_eco: GRT-0183, heap underflow  |          | again with that net treated by   | with sign-off's timing groups on the   | stop, setup +0.090 |
|      | in the router's 3D maze routing, |          | the level's rule (the top puts a | result; then the release run           | ns, hold +0.072    |
|      | a fault known for the installed  |          | buf_8 at the nearest end or gap  | (release_1_1).                         | ns, and sign-off's |
|      | version) on a net that the       |          | of the macro row it crosses) or  |                                        | parasitics,        |
|      | round's load repair had made     |          | kept as it is                    |                                        | electrical, slack, |
|      | from the enable of eight         |          | (flow/lib/eco_local.tcl,         |                                        | clocks, sdc,       |
|      | register-group gate clones in    |          | flow/fdc_top/eco_keep.tcl). Nets |                                        | constrained,       |
|      | the channel between two SRAM     |          | that their diodes alone put over |                                        | exceptions and     |
|      | rows, driven from above          |          | the fanout limit are kept out of |                                        | corners checks     |
|      | u_sram_weight. The repair had    |          | every ECO round's repairs        |                                        | pass. Release run: |
|      | split that net because it counts |          | (flow/lib/diodes.tcl); taking    |                                        | see                |
|      | its 36 antenna diodes as fanout, |          | the diodes off instead crashed   |                                        | runs/release_1_1.rst. |
|      | which sign-off does not, and     |          | the antenna repair (signal 11 in |                                        |                    |
|      | such split nets came out of      |          | RepairAntennas::setDiodeLoc) in  |                                        |                    |
|      | routing with up to 441 fF on     |          | three trials and in the engine's |                                        |                    |
|      | buf_1 drivers (a gate-clone      |          | 8_eco of the release run's first |                                        |                    |
|      | enable at -1.822 ns). Sign-off's |          | attempt. The top's own edits run |                                        |                    |
|      | timing of the round also read    |          | in the flow mode, size the       |                                        |                    |
|      | the scan-enable nets, which      |          | buffer driving each pin over its |                                        |                    |
|      | func.sdc holds constant, at up   |          | slew limit to buf_8, and give an |                                        |                    |
|      | to 3.51 ns of slew against 2.51  |          | SRAM input a buf_8 beside it     |                                        |                    |
|      | ns, and one SRAM input driven    |          | where its driver is new in the   |                                        |                    |
|      | from 1.2 mm at 1.373 ns.         |          | round and over 100 um away       |                                        |                    |
|      |                                  |          | (flow/fdc_top/eco_local.tcl).    |                                        |                    |
+------+----------------------------------+----------+----------------------------------+----------------------------------------+--------------------+
