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

Release 1.1 is **not signed off**. Its second release run
(runs/release_1_1b.rst, release_1_1b) was `make signoff` on a fresh clone
of 77aca37 beside the locked limits with `build/` empty. The top's ECO
rounds stopped five times, four on nets held dont_touch for their antenna
diodes and once on the router fault RSZ-0074 (review row C-17); each was
fixed in the top's ECO scripts (27c2a30 to 817bb65) and the run continued
in its build folder, the last two times with the top's 7_eco and 9_eco
kept as made (make -o), so it is not a plain run at one commit. The
table below gives its figures, at 817bb65 for the top and 77aca37 for the
engine, whose stages did not change after it.

- **fdc_engine: SIGNOFF PASS** (30 checks, lock included; setup +0.236 ns,
  hold +0.082 ns, clock pin slew 120 ps), the same at every commit of the
  run.
- **fdc_top fails sign-off** on three checks and its record: slack (setup -0.892 ns on 27
  endpoints from u_sram_weight's read data to the MBIST capture registers,
  since the clock sink mend of 8_eco put u_sram_weight's and
  u_sram_delay1's clock pins behind a new buffer, 0.39 ns later, and the
  read data then take 1.43 ns of wire), clocks (u_mbist.bist_fail[0] at
  161.36 ps against 150 ps) and electrical (34 pins at 2.813 ns against
  2.507 ns on a scan-enable net that 8_eco held for its 25 diodes, which
  the local rounds' slew edits then passed by). DRC (clean, 4,107 s), LVS, antenna, IR, gatesim (24 of 24), mutants and the other checks pass; record also fails, since its recorded setup slack and excepted endpoints are an earlier run's. Verdict: SIGNOFF FAIL fdc_top (27 passed; failed: slack, clocks, electrical, record).
- Flat timing: insertion 3.985 ns (met; the latest sink is u_sram_weight's clock pin behind the mend's buffer), arrival spread 1.024 ns and skew on timed pairs 0.802 ns against 0.7 ns (open), across the engines' boundary 0.496 ns; setup -0.892 ns flat (the top's own miss), hold met (+0.082 ns fast), both met across the boundary. Every other own check passes: scan shift, four-state, netlist BIST, power, SRAM enables, the engine model, IR and TopMetal2 spacing.

The first release run of 1.1 (runs/release_1_1.rst, release_1_1, commit
1ecf315) also failed the top's sign-off (slack -0.769 ns, clocks 178.65 ps)
and read a spread of 1.474 ns. Release 1.0 (commit 4e11b5b,
runs/release_1_0.rst) remains the last release that passes sign-off at
both levels, with an insertion of 6.880 ns and a spread of 2.218 ns.

The best clock figures so far come from development runs from copies of
release_1_1's build folder (runs/clock_attempt_5.rst): top_mend_fix read
an arrival spread of 0.986 ns, setup pair skew 0.714 ns and an insertion
of 4.038 ns with the top's slack met but two clock pins at 200.17 ps, and
top_mend_first passed every check of sign-off in three partial runs
(setup +0.003 ns, spread 1.045 ns). `signoff/pending` carries the spread
with release_1_1b's figures and those. What limits it: the latest sinks are top registers
behind two gate clones in series, about 0.39 ns after the engines'
latest sink, the earliest are top registers behind buf_1 X cells, and
each full reroute of the second ECO round moves the spread by about 0.1
ns. The read paths from u_sram_weight to the MBIST capture registers keep
the least setup margin and move with any edit at the SRAMs' clock pins.

The table gives each target against the figure of the release run
release_1_1b (top at 817bb65, engine at 77aca37) unless a row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, one block per branch | 640 cycles | 640 (bench_block_cycles) | release_1_1b, sign-off bench at both levels |
| Error spectrum after the last sample | 2,400 cycles | 2,333 (bench_loop_cycles), one sample per 5 cycles | same |
| Bit-exact output against the model | every symbol | every run of both benches; 12,800 symbols in `make bench-long` | CI on 82ac8c5 (`make test`, 32 passed); h3_top (18d1ee2) for `make bench-long` |
| Engine placed setup WNS, slow, 5% OCV | -0.375 ns | +0.034 ns on estimates scaled to sign-off's extraction | release_1_1b, 3_place |
| Top placed setup WNS, func, slow, 5% OCV | -0.375 ns | -2.215 ns on scaled estimates (flow mode, TNS -19.191 ns), open at placement (review row C-13) | release_1_1b, 3_place |
| Engine setup / hold after routing, all modes and corners | 0 ns | +0.236 ns / +0.082 ns | release_1_1b, SIGNOFF PASS |
| Top setup / hold after routing, all modes and corners | 0 ns | -0.892 ns (27 endpoints from u_sram_weight's read data, func and mbist) / +0.083 ns, setup open (review rows C-15, C-17) | release_1_1b, top sign-off |
| Clock pin slew, typical corner | 150 ps | engine 120 ps; top 161.36 ps at u_mbist.bist_fail[0], 1 of 3,611 pins over, open | release_1_1b |
| Signal slew and load, every mode and corner | the cells' limits | engine within them; top 34 pins at 2.813 ns against 2.507 ns on one scan-enable net held for its diodes, open (C-17) | release_1_1b, sign-off's electrical check |
| Port skew at the clk port registers | 0.5 ns | engine 0.189 ns; top 0.496 ns | release_1_1b |
| Insertion delay, clk pin to every register and SRAM (flat) | 5.1 ns | 3.985 ns slow, met (latest u_sram_weight's A_CLK, behind the mend's buffer; engine pins at 1.724 to 1.731 ns, engine sinks within 3.602 ns) | release_1_1b, `make check-flat-timing` |
| Skew across the hierarchy (flat) | 0.7 ns | 1.024 ns arrival spread and 0.802 ns on timed pairs (slow; fast 0.606 ns), open; across the engines' boundary 0.496 ns on timed pairs, setup +0.510 ns and hold +0.328 ns | same |
| Engine timing model against flat timing, every engine pin | 0.05 ns optimistic, 0.15 ns pessimistic | 0.017 ns pessimistic (setup in) to 0.018 ns optimistic (setup out), func, shift and mbist | release_1_1b, `make check-engine-model` |
| Static IR drop, engine share at full load | 0.6% | 0.071% (0.846 mV) | release_1_1b, engine sign-off |
| Static IR drop, top share at full load | 1.0% | 0.33% VSS (3.90 mV), 0.26% VDD (3.17 mV) | release_1_1b, top sign-off's IR check and `make check-ir` |
| Idle and single-branch standard-cell power | 15%, 80% of full load | 6.0% and 76.4% (168.1 mW of standard cells at full load, typical corner) | release_1_1b, `make check-power` |
| Flip-flops behind a clock gate | 90% | 95.8% (flat share, `make check-clock-gates` within check-power) | same |
| DRC | clean | engine 0 (612 s); top 0 (4,107 s) | release_1_1b |
| LVS | clean | engine pass; top pass | release_1_1b |
| TopMetal2 spacing (TM2.bR) on the top's GDS | 5 um | 0 violations, closest 5.3 um | release_1_1b, `make check-tm2` |
| No SRAM enabled in idle, none of u_eng_xb's banks in single-branch | 0 cycles | 0 on all 20 SRAMs in idle, 0 on u_eng_xb's four banks in single-branch | release_1_1b, `make check-sram-enable` |
| Die area (outline at RTL freeze) | engine 1,110,418 um2, top 9,880,461 um2 | 1,480.32 x 750.12 um and 3,849.60 x 2,566.62 um, at the goal | release_1_1b |
| Antennas | clean | engine 0 nets; top 0 nets (sign-off's antenna check; the engine abstract carries antenna areas for its pins) | release_1_1b |
| Scan shift through every chain (DR-3) | pass | pass, 2 engine and 12 top chains, 428 reset nets probed at the top | release_1_1b, `make check-scan-shift` |
| Four-state, control outputs after reset | no X | no X at either level | release_1_1b, `make check-four-state` |
| Memory BIST on all 20 SRAMs, final netlists | pass | pass (flat top with engine netlists, 20 SRAMs) | release_1_1b, `make check-netlist-bist` |
| Gate-level simulation of the benches | pass | engine pass (22 of 22 items); top pass (24 of 24 items) | release_1_1b |
| Mutants caught, all modules / control | 85% / 70% | engine 90% / 90%; top passes sign-off's mutants check | release_1_1b |
| Line and branch coverage | 90% | engine 100% / 100%; top passes sign-off's coverage check | release_1_1b |
| Engine size | 17,000 planned | 32,026 cells synthesized (24,516 logic cells and 1,842 registers by sign-off's count), 34,362 placed by sign-off's count, two butterfly units | release_1_1b |
| Top size | 16,000 planned | sign-off's size check passes; the counts are in the run's report, which this README does not quote | release_1_1b |

How the engine came to route and close is in runs/closure_3.rst, the
clock structure in runs/clock_attempt_4.rst and runs/clock_attempt_5.rst,
the release runs in runs/release_1_0.rst, runs/release_1_1.rst and
runs/release_1_1b.rst, and the changes after RTL freeze in rows C-1 to
C-17 of doc/design_review.rst. Open items, each with its cause, are
listed in `signoff/pending`; release_1_1's figures are in its record.

CI (`.ci/run`, empty HOME, fresh clone) passed on 77aca37 (32 passed, 962
s), on 82ac8c5 (32 passed, 1,449 s) and on cc98034, after every fix of the
run (32 passed, 1,196 s); the later commits change records only.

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
