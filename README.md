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

The picture shows the routed top level at its final stage (10_eco of run
top_clk_3, commit f53262f, the engines drawn as their abstracts): the four
engines in the north, the band with the top logic and its four SRAMs in
the south, and the side margins that carry the engines' pins and clock
trunks. The engine's final stage is in runs/img/fdc_engine_10_eco.png
(engine_clk_3).

## Status

The design is **not signed off**: the engine is, the top is not.

- **fdc_engine: SIGNOFF PASS** at 10_eco of run engine_clk_3 (layout at
  commit 482096c, ECO rounds to cdecec3, sign-off run at 5c413e4 with its
  figures recorded in runs/signoff.csv): 29 checks pass, setup +0.082 ns
  and hold +0.080 ns over func, shift and mbist at the three corners, DRC
  and LVS clean, port skew 0.487 ns, static IR drop 0.087%.
- **fdc_top: not signed off** at 10_eco of run top_clk_3 (commit
  f53262f). Its whole sign-off run passes setup and hold in every mode
  and corner, clocks (port skew and clock pin slew included), LVS,
  antennas, IR, power, gate-level simulation, crossings, mutants,
  coverage and DRC (862 rules; the engines as black boxes checked in their
  own run, the kit's SRAMs as black boxes). It is open on one load pin:
  dly_mem_addr[6] of the spectrum delay drives 305.3 fF against 300 fF at
  the slow corner (signoff/pending). The whole run (54 minutes of it DRC)
  otherwise ended FAIL on two records of the project: the pending row for
  levels, which had nothing left under it and is removed, and the recorded
  figures, which had moved from those of top_p7_eco10 and were renewed
  by a partial run with --record (placement, slack, exceptions, levels:
  all pass). No whole run was made after that.
- **Flat timing** across both levels (make check-flat-timing): setup and
  hold met within and across the engines' boundary (+0.082 ns and +0.074
  ns; across it +0.336 ns and +0.089 ns), but the clock targets of finding
  3 stay open: insertion 6.877 ns against 5.1 ns and an arrival spread of
  2.203 ns against 0.7 ns at the slow corner. The top's SRAM clocks lead
  its registers by about 1 ns by design (their read paths bind), which
  alone puts the spread above 0.7 ns; the specification's budget and the
  SRAM lead are not yet reconciled.

How the engine came to route and close, and the top's last rounds, are in
runs/closure_3.rst (review row C-11). Earlier attempts are in
runs/closure_2.rst and runs/clock_structure.rst, and the changes after
RTL freeze in rows C-1 to C-10 of doc/design_review.rst.

Open items, each with its cause, are listed in `signoff/pending`.

The table gives each target against the latest measured figure, with the
run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, one block per branch | 640 cycles | 640 (bench_block_cycles) | sign-off bench in engine_clk_3 (5c413e4) and top_clk_3 (f53262f) |
| Error spectrum after the last sample | 2,400 cycles | 2,333 (bench_loop_cycles), one sample per 5 cycles | same |
| Bit-exact output against the model | every symbol | every run of both benches; 12,800 symbols in `make bench-long` | `make test` at 50a8c7e (32 passed); h3_top (18d1ee2) |
| Engine placed setup WNS, slow, 5% OCV | -0.375 ns | +0.034 ns on estimates scaled to sign-off's extraction | engine_clk_3 placement (482096c); earlier engine_route_2 -0.014 ns (2b344d6), engine_clk_2 -0.004 ns (f75d6ac) |
| Top placed setup WNS, func, slow, 5% OCV | -0.375 ns | -1.874 ns on scaled estimates (flow mode), open at placement; met after routing and ECO | top_clk_3 placement (5c413e4); top_place_7 +0.050 ns on the platform's figures (80b7ebd) |
| Engine setup / hold after routing, all modes and corners | 0 ns | +0.082 ns / +0.080 ns | engine_clk_3 10_eco, SIGNOFF PASS (sign-off run at 5c413e4) |
| Top setup / hold after routing, all modes and corners | 0 ns | +0.204 ns / +0.074 ns, met in every mode and corner; 6_final -1.973 / -0.282 ns before the ECO rounds | top_clk_3 10_eco, whole sign-off run (f53262f); 6_final partial (5c413e4) |
| Clock pin slew, typical corner | 150 ps | passing at both levels (engine 106 ps); top passing in every mode and corner | engine_clk_3 (5c413e4), top_clk_3 10_eco (f53262f) |
| Insertion delay, clk pin to every register and SRAM (flat) | 5.1 ns | 6.877 ns slow, open (latest: a spectrum delay register; engine sinks within 6.21 ns, engine pins at 1.94 to 2.18 ns) | `make check-flat-timing` on engine_clk_3 and top_clk_3 10_eco (f53262f) |
| Skew across the hierarchy (flat) | 0.7 ns | 2.203 ns arrival spread and 2.204 ns on timed pairs (slow), open, from the SRAM clocks led 1 ns ahead of the registers (earliest sink u_sram_delay0 A_CLK at 4.674 ns); 1.389 ns on pairs across the boundary; flat setup +0.082 ns and hold +0.074 ns met, across the boundary +0.336 ns and +0.089 ns | same |
| Static IR drop, engine share at full load | 0.6% | 0.087% (1.04 mV) | engine_clk_3 sign-off (5c413e4); `make check-ir` 0.09% |
| Static IR drop, top share at full load | 1.0% | 0.39% VSS, 0.32% VDD | `make check-ir` on top_clk_3 10_eco (f53262f) |
| Idle and single-branch standard-cell power | 15%, 80% of full load | 8.2% and 77.5% | `make check-power` on the 10_eco netlists of engine_clk_3 and top_clk_3 (f53262f) |
| Flip-flops behind a clock gate | 90% | 95.8% | same |
| DRC | clean | engine 0; top 0 (862 rules, the engines as black boxes checked in their own run, the kit's SRAMs as black boxes; density not checked) | engine_clk_3 (5c413e4), top_clk_3 10_eco (f53262f) |
| LVS | clean | engine pass; top pass | engine_clk_3 (5c413e4), top_clk_3 (f53262f) |
| TopMetal2 spacing (TM2.bR) on the top's GDS | 5 um | 0 violations, closest 5.3 um | `make check-tm2` on top_clk_3 10_eco (f53262f) |
| No SRAM enabled in idle, none of u_eng_xb's banks in single-branch | 0 cycles | 0 on all 20 SRAMs in idle, 0 on u_eng_xb's four banks | `make check-sram-enable` on the 10_eco netlists of engine_clk_3 and top_clk_3 (f53262f) |
| Die area (outline at RTL freeze) | engine 1,110,418 um2, top 9,880,461 um2 | 1,480.32 x 750.12 um and 3,849.60 x 2,566.62 um, at the goal | engine_clk_3 (5c413e4), top_clk_3 (f53262f) |
| Antennas | clean | engine 0 nets; top 0 nets (the engine abstract carries antenna areas for 147 pins) | engine_clk_3 (5c413e4), top_clk_3 (f53262f) |
| Scan shift through every chain (DR-3) | pass | pass, 2 engine and 12 top chains | `make check-scan-shift` on the 10_eco netlists of engine_clk_3 and top_clk_3 (f53262f) |
| Four-state, control outputs after reset | no X | no X at either level | `make check-four-state`, same netlists |
| Memory BIST on all 20 SRAMs, final netlists | pass | pass (flat top with engine netlists) | `make check-netlist-bist`, same netlists |
| Gate-level simulation of the benches | pass | engine pass (22 of 22 items); top pass (24 of 24 items) | engine_clk_3 (5c413e4), top_clk_3 (f53262f) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top pass (26 of 30, 14 of 20); engine pass (27 of 30, 18 of 20) | top_clk_3 sign-off (f53262f), engine_clk_3 sign-off (5c413e4) |
| Line and branch coverage | 90% | top 97.7% / 97.0%, engine 100% / 100% | same |
| Engine size | 17,000 planned | 32,026 cells synthesized (24,516 logic cells and 1,842 registers by sign-off's count), two butterfly units | engine_clk_3 sign-off (5c413e4) |
| Top size | 16,000 planned | 41,322 cells synthesized (32,902 logic cells and 3,611 registers by sign-off's count) | top_clk_3 sign-off (f53262f) |

The project's own checks (make signoff-checks) ran on the final stages of
engine_clk_3 and top_clk_3 (commit f53262f): scan shift, four-state,
netlist BIST, power ratios and gated flip-flops, SRAM enables, IR and
TopMetal2 spacing pass; flat timing meets setup and hold within and across
the boundary but fails the clock targets (insertion 6.877 ns against
5.1 ns, spread 2.203 ns against 0.7 ns). Open items, each with its cause,
are listed in `signoff/pending`, `doc/design_review.rst` and the run
records in `runs/` (closure_3.rst for these runs).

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
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make check-scan-shift`, `check-four-state`, `check-netlist-bist`, `check-power`, `check-sram-enable`, `check-flat-timing`, `check-ir`, `check-tm2` | the project's own checks on the final netlists and sign-off's outputs |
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
