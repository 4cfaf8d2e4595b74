# Rionegro-FDC

Rionegro-FDC is the two-branch frequency-domain diversity combiner of a
microwave backhaul modem. It transforms both space-diversity branches of a
26.67 Mbaud single-carrier link in 256-point overlap-save windows, weights
and sums them per bin, adapts the weights by block LMS toward the MMSE
solution, and sends 16-bit soft symbols with their modulation tag (QPSK to
4096-QAM) to the FEC decoder. It is built in IHP SG13G2 at 133.33 MHz on two
levels: the transform engine `fdc_engine`, hardened once and placed four
times, and the top level `fdc_top` with the weight sweep, slicer, sequencer,
AHB-Lite registers, test access port, memory BIST and four single-port SRAMs.

![Routed top level](runs/img/fdc_top_10_eco.png)

The picture shows the routed top level at its final stage (10_eco of the
second release run of 1.1, release_1_1b, commit 817bb65, the engines drawn
as their abstracts): the four engines in the north, the band with the top logic and
its four SRAMs in the south, and the side margins that carry the engines'
pins and clock trunks. runs/img/fdc_engine_10_eco.png shows the engine's
final stage of the same run (commit 77aca37; the engine's stages did not
change after it). The earlier pictures are in the history of those files.

## Status

A second release run of 1.1 (runs/release_1_1b.rst, release_1_1b) was
started on a fresh clone of 77aca37 beside the locked limits with
`build/` empty. It gives **SIGNOFF PASS at fdc_engine** (30 checks; setup
+0.236 ns, hold +0.082 ns, clock pin slew 120 ps). The top's ECO rounds
stopped four times on nets held dont_touch for their antenna diodes
(review row C-17); each fault was fixed (27c2a30 to 2a1a79c) and the run
continued in its build folder, the last time with the top's 7_eco kept as
made. Its first local round read setup -1.138 ns on sign-off's extraction
of 8_eco, from u_sram_weight's read data to u_mbist.capture[0][56]. The
top's local rounds, its sign-off and the own checks had not ended when
this was committed, so the figures below are still those of the first
release run. CI passed on 82ac8c5 (32 passed).

Release 1.1 is commit 1ecf315. Its release run (runs/release_1_1.rst),
`make signoff` on a fresh clone beside the locked limits with `build/`
empty (its `make views` and the top's DRC had not ended when this was
written), gives **SIGNOFF PASS at fdc_engine** (30 checks, lock
included) and **fails sign-off at fdc_top**: the top's slack check fails
with setup -0.769 ns on 117 endpoints from u_sram_weight's read data and
hold -0.051 ns at one MBIST register, and its clocks check with two clock
pins at 178.65 ps against 150 ps, all behind a chain of eight buffers that
the top's second ECO round strung ahead of the SRAMs' clock pins (review
row C-15). Flat timing misses the clock spread: arrival spread 1.474 ns
and skew on timed pairs 1.212 ns against 0.7 ns at the slow corner, while
the insertion, 4.557 ns, meets 5.1 ns. Every other own check passes, the engine
model check among them (every engine pin within 0.017 ns of flat timing).
Release 1.1 is therefore **not signed off**. Release 1.0 (commit 4e11b5b,
runs/release_1_0.rst) remains the last release that passes sign-off at
both levels; its flat timing gave an insertion of 6.880 ns and a spread of
2.218 ns. The table below gives release 1.1's figures, and
runs/release_1_1.rst compares them with release 1.0's and with the
development runs'.

Release 1.1 carries the clock structure built by the flow at both levels
(runs/clock_attempt_4.rst) and the engine's timing model made safe across
its pins (runs/engine_model_fix.rst). Its top failed sign-off because the
second ECO round's clock sink mend strung eight buf_16 in series ahead of
the four SRAMs' clock pins and four MBIST registers (review row C-15).

Since the release, development runs laid the top out again from the
release run's 7_eco, with the release run's engine
(runs/clock_attempt_5.rst):

- With the mend grouped by driver (commit 23167e3, run top_mend_fix),
  the top's slack passes (setup +0.027 ns, hold +0.081 ns) and flat timing
  reads an arrival spread of 0.986 ns, setup pair skew 0.714 ns and an
  insertion of 4.038 ns (release 1.1: 1.474, 1.212 and 4.557 ns). Its
  sign-off passes DRC and every other check but clocks, with two clock
  pins at 200.17 ps behind one buffer for sinks 500 um apart, and fails
  on the record for a pending row with nothing under it.
- The mend now gives each cluster of slow sinks a buffer of its own
  (d1654ad), and the first local round mends again on the extraction of
  8_eco (5099d73, 3073235). The engine's ECO rounds with this mend, from
  the release run's 6_final (run engine_mend_cluster), give SIGNOFF PASS
  (30 checks; setup +0.172 ns, hold +0.080 ns). In run top_mend_first (from
  top_mend_fix's 8_eco, the first local round mending), every check of
  sign-off passes, in three partial runs rather than one whole run (setup
  +0.003 ns, hold +0.081 ns, clock pin slew 123.9 ps, DRC clean), and
  flat timing reads a spread of 1.045 ns, since the mend's new buffer
  adds a stage ahead of u_mbist.read_stage1, then the latest sink. A
  buffer beside the driver instead (top_mend_sibling) moved the SRAMs'
  clock, missed setup by 0.282 ns and was taken back (c98eda7).
- A trim of the top's tree toward the engines' window, judged on
  estimates, made the spread worse once laid out (run top_trim_1: 1.340
  ns) and was taken out (fbfc706).

What limits the spread: the latest sinks are top registers behind two
gate clones in series (a sweep gate clone at X and a register-group gate
clone at Y), about 0.39 ns after the engines' latest sink, and the earliest
are top registers behind buf_1 X cells; two full reroutes of the second
ECO round that differ only in the mend gave 0.986 and 1.074 ns. The item
stays in `signoff/pending` with the figures of top_mend_fix. The
development runs since release 1.0 are recorded in
runs/clock_attempt_4.rst, runs/clock_attempt_5.rst and runs/runs.csv.

These commits have not been through a release run: `make signoff` from
a clean checkout took about six hours for release 1.1, and the next
release run lays out both levels from their tree stages with them.

The table gives each target against the release run's figure, at commit
1ecf315 unless a row names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one block per branch | 640 cycles | 640 (bench_block_cycles) | release_1_1, sign-off bench at both levels |
| Error spectrum after the last sample | 2,400 cycles | 2,333 (bench_loop_cycles), one sample per 5 cycles | same |
| Bit-exact output against the model | every symbol | every run of both benches; 12,800 symbols in `make bench-long` | CI on 1ecf315 (`make test`, 32 passed); h3_top (18d1ee2) for `make bench-long` |
| Engine placed setup WNS, slow, 5% OCV | -0.375 ns | +0.034 ns on estimates scaled to sign-off's extraction | release_1_1, 3_place |
| Top placed setup WNS, func, slow, 5% OCV | -0.375 ns | -1.518 ns on scaled estimates (flow mode, TNS -13.489 ns), open at placement (review row C-13) | release_1_1, 3_place |
| Engine setup / hold after routing, all modes and corners | 0 ns | +0.173 ns / +0.082 ns | release_1_1, SIGNOFF PASS |
| Top setup / hold after routing, all modes and corners | 0 ns | -0.769 ns (117 endpoints from u_sram_weight's read data) / -0.051 ns (u_mbist.bist_fail[3], fast), open (review row C-15) | release_1_1, top sign-off |
| Clock pin slew, typical corner | 150 ps | engine 124 ps; top 178.65 ps at u_mbist.read_stage1, 2 of 3,611 pins over, open (C-15) | release_1_1 |
| Port skew at the clk port registers | 0.5 ns | engine 0.204 ns; top within the limit (sign-off's clocks check passes its port skew items) | release_1_1 |
| Insertion delay, clk pin to every register and SRAM (flat) | 5.1 ns | 4.557 ns slow, met (latest u_mbist.read_stage1; engine pins at 1.785 to 1.793 ns, engine sinks within 3.683 ns) | release_1_1, `make check-flat-timing` |
| Skew across the hierarchy (flat) | 0.7 ns | 1.474 ns arrival spread and 1.212 ns on timed pairs (slow), open; across the engines' boundary 0.427 ns on timed pairs, setup +0.698 ns and hold +0.329 ns | same |
| Engine timing model against flat timing, every engine pin | 0.05 ns optimistic, 0.15 ns pessimistic | 0.017 ns optimistic (setup out) to 0.017 ns pessimistic (setup in), func, shift and mbist | release_1_1, `make check-engine-model` |
| Static IR drop, engine share at full load | 0.6% | 0.071% (0.855 mV) | release_1_1, engine sign-off; `make check-ir` 0.07% (0.85 mV) |
| Static IR drop, top share at full load | 1.0% | 0.33% VSS (3.99 mV), 0.27% VDD (3.28 mV) | release_1_1, top sign-off's IR check and `make check-ir`, engine pins 2.76 mV |
| Idle and single-branch standard-cell power | 15%, 80% of full load | 6.0% and 76.4% (168.0 mW of standard cells at full load, typical corner) | release_1_1, `make check-power` |
| Flip-flops behind a clock gate | 90% | 95.8% (engine 99.8%, top 87.5%) | same |
| DRC | clean | engine 0; top not finished when this README was committed (the DRC decks ran over 80 minutes; top_local_6's DRC passed in 4,313 s) | release_1_1 |
| LVS | clean | engine pass; top pass | release_1_1 |
| TopMetal2 spacing (TM2.bR) on the top's GDS | 5 um | 0 violations, closest 5.3 um | release_1_1, `make check-tm2` |
| No SRAM enabled in idle, none of u_eng_xb's banks in single-branch | 0 cycles | 0 on all 20 SRAMs in idle, 0 on u_eng_xb's four banks in single-branch | release_1_1, `make check-sram-enable` |
| Die area (outline at RTL freeze) | engine 1,110,418 um2, top 9,880,461 um2 | 1,480.32 x 750.12 um and 3,849.60 x 2,566.62 um, at the goal | release_1_1 |
| Antennas | clean | engine 0 nets; top 0 nets (sign-off's antenna check; the engine abstract carries antenna areas for its pins) | release_1_1 |
| Scan shift through every chain (DR-3) | pass | pass, 2 engine and 12 top chains, 437 reset nets probed at the top | release_1_1, `make check-scan-shift` |
| Four-state, control outputs after reset | no X | no X at either level | release_1_1, `make check-four-state` |
| Memory BIST on all 20 SRAMs, final netlists | pass | pass (flat top with engine netlists, 20 SRAMs) | release_1_1, `make check-netlist-bist` |
| Gate-level simulation of the benches | pass | engine pass (22 of 22 items); top pass (24 of 24 items) | release_1_1 |
| Mutants caught, all modules / control | 85% / 70% | engine 90% / 90%; top passes sign-off's mutants check | release_1_1 |
| Line and branch coverage | 90% | engine 100% / 100%; top passes sign-off's coverage check | release_1_1 |
| Engine size | 17,000 planned | 32,026 cells synthesized (24,516 logic cells and 1,842 registers by sign-off's count), 34,367 placed by sign-off's count, two butterfly units | release_1_1 |
| Top size | 16,000 planned | sign-off's size check passes; the counts are in the run's report, which this README does not quote | release_1_1 |

How the engine came to route and close is in runs/closure_3.rst, the
clock structure in runs/clock_attempt_4.rst, the release runs in
runs/release_1_0.rst and runs/release_1_1.rst, and the changes after RTL
freeze in rows C-1 to C-16 of doc/design_review.rst. Open items, each
with its cause, are listed in `signoff/pending`.

The commits after 1ecf315 follow the release. They fix the clock sink
mend (flow/lib/clock_pull.tcl: 23167e3, d1654ad; 2d2fe90 taken back in
c98eda7), let the top's first local round mend too
(flow/fdc_top/eco_local.tcl: 5099d73, 3073235), share the tree cells of
both levels (flow/lib/clock_cells.tcl, e4b63b7), order the tree stages'
gate groups by name (aa1caa4), and add and take out the trim (905b5f8,
fbfc706), with the records of the release run and of the development
runs. CI passed on 1ecf315 (`.ci/run`, empty HOME, 2,278 s on three
cores) and on 5099d73 (32 passed, about 21 minutes); the later commits
change the top's local rounds, the mend and the records, which CI does
not run.

## RTL freeze

The RTL was frozen at commit d8bc17e. Two changes followed, each for a
failing check: the engine's clock gates stay open while rst_n is low
(commits f10a4db and e826b4d, for the top's gate-level misses) and the top
reads its delay banks without the bank select and compares MBIST words by
their own bits (commit 18d1ee2, for the routed setup misses). Coverage
stands at 97.7% of lines and 97.0% of branches at the top and 100% of both
in the engine, and the mutants pass at both levels. The outline follows
from the synthesized areas (specification, Area and outline): 1,480.32 x
750.12 um for the engine and 3,849.60 x 2,566.62 um for the top, which the
specification's limits hold as goals.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs
and which alone signs a level off.

The test command runs the model checks and every bench run:

    make test

| Command | Result |
|---|---|
| `make test` | model checks and both benches, the engine bench also on the project's bank model, closing with "N passed, N failed" |
| `make vectors` | regenerates the model's vectors in `tests/cases` |
| `make bench-long` | 100 blocks at full load, block interval and loop latency |
| `make function` | `signoff` lock, design and bench checks at both levels |
| `make fdc_engine-gds`, `make fdc_top-gds` | flow through placement, clock tree, routing, ECO and GDS, one database per stage in `build/` |
| `make fdc_engine-views` | the engine's views that the top's flow reads |
| `make views` | both levels' hand-off views in `build/handoff/`, from the final stage that sign-off judged |
| `make pin-tables` | the pin tables of the integration notes (`doc/pin_order.rst`) from the views |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make check-scan-shift`, `check-four-state`, `check-netlist-bist`, `check-power`, `check-sram-enable`, `check-flat-timing`, `check-ir`, `check-tm2` | the project's own checks on the final netlists and sign-off's outputs |
| `make check-engine-model` | the engine's Liberty model against flat timing on every engine pin, for the integration notes |
| `make flow-ci` | engine through global placement, floorplan and scan check, early sign-off of both levels |

`build/` holds every result and is rebuilt from the committed files.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `lib` wrappers, `engine`, `top` |
| `model/` | bit-exact reference model and vector generator |
| `tests/cases/` | generated vectors |
| `tb/` | top and engine testbenches |
| `flow/` | synthesis, floorplan, power grid, scan, placement, clock and ECO scripts, constraints by mode |
| `designs/`, `signoff/` | design descriptions, sign-off configurations, the specification's limits, open items |
| `doc/` | specification, datapath arithmetic, interface, integration notes, design review |
| `checks/` | the project's own checks: scan shift, four-state, netlist BIST, power ratios, SRAM enables, flat timing, IR at the review's places, TopMetal2 spacing |
| `runs/` | table of runs and a record of each run that decided something |
