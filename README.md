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

![Routed top level](runs/img/fdc_top_8_eco.png)

The picture shows the routed top level at its latest stage (8_eco of run
top_clk_2, commit 851281a, the engines drawn as their abstracts): the four
engines in the north, the band with the top logic and its four SRAMs in
the south, and the side margins that carry the engines' pins and clock
trunks. The last complete run's final stage is in
runs/img/fdc_top_10_eco.png (top_p7_eco10, commit e2c27f0).

## Status

The design is **not signed off**. Both levels have been taken through clock
tree, routing, ECO rounds and GDS, and the sign-off command has run complete
on both, in func, shift and mbist at the slow, typical and fast corners.
Since then the closure work has changed the RTL of both levels and the flow
and clock structure of both, and neither level has been laid out to its
final stage on the changed design. The figures in the table therefore come
from several sets of runs, and each row names its own.

The last complete runs are engine_eco_10 (engine, stage 10_eco, commit
5b09ae8) and top_p7_eco10 (top, stage 10_eco, commit e2c27f0). The engine
passed every check but its mutant bar, which now passes (27 of 30) with a
project model of the bank SRAM that can stick one read bit (run h1_model).
The top ended OPEN with setup -1.428 ns, slew and load misses, clock pin
slew and gate-level simulation open, and DRC, LVS, antennas, IR and
crossings passing.

The closure changes of the RTL and the first clock attempt are rows C-1 to
C-9 of doc/design_review.rst and runs/clock_structure.rst. The second
closure attempt (runs/closure_2.rst, commits f75d6ac to 851281a) changed
the flow after a comparison showed that placement estimates read 1.4 times
short of sign-off's extraction (row C-10): estimates are scaled to
sign-off's extraction, the engine's three clock gates drive through a
buffer beside them, reset trees are sized up, the top's SRAMs are clocked
1.0 ns ahead of its registers, every far engine pin gets a buffer at the
pin, and the flow mode leaves the test controls untimed as every sign-off
mode does. Where that left the two levels at the landing:

- The engine (engine_clk_2) reached its tree stage at -0.842 ns on the
  scaled estimates (reset recovery now passing), but its detailed routing
  did not converge: 267 violations were left after 16 iterations and
  3 h 20 min, and the run was stopped. Its band between the banks is
  placed at full density, and no routed engine exists on the closure
  design.
- The top (top_clk_2) was laid out on the engine's tree-stage views. After
  its second ECO round (8_eco) it meets setup (+0.226 ns) and hold
  (+0.030 ns) in every mode and corner and passes antennas; 2 SRAM data
  pins break their slew limit by up to 5 ps and 2 outputs their load
  limit (363.3 fF against 300 fF), and the clock check fails on port skew
  (0.551 ns against 0.5 ns) and on 4 clock pins at 163 ps against 150 ps.
  After its first round (7_eco) setup was met and hold missed by 0.167 ns.
  These are partial sign-off runs (parasitics, slack, clocks, electrical,
  antennas); DRC, LVS, IR, power and the function checks were not run on
  them, and every figure rests on views of an unrouted engine. Its first
  local round (9_eco) kept setup and hold (+0.228 and +0.083 ns) and left
  one slew and one load pin, but three of the top's clock trunk nets came
  out of it with no or partial parasitics (a possible open), so 8_eco
  stays the stage of record and 10_eco was not run.

Open items, each with its cause, are listed in `signoff/pending`.

The table gives each target against the latest measured figure, with the
run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, one block per branch | 640 cycles | 640 (bench_block_cycles) | sign-off bench in engine_eco_10 (5b09ae8) and top_p7_eco10 (e2c27f0); h3_top (18d1ee2) |
| Error spectrum after the last sample | 2,400 cycles | 2,333 (bench_loop_cycles), one sample per 5 cycles | same |
| Bit-exact output against the model | every symbol | every run of both benches; 12,800 symbols in `make bench-long` | `make test` at 50a8c7e (32 passed); h3_top (18d1ee2) |
| Engine placed setup WNS, slow, 5% OCV | -0.375 ns | -0.014 ns (flow mode) | engine_route_2 placement (2b344d6); engine_clk_1 placement +0.079 ns (e826b4d); engine_clk_2 placement -0.004 ns on estimates scaled to sign-off's extraction (f75d6ac) |
| Top placed setup WNS, func, slow, 5% OCV | -0.375 ns | +0.050 ns | top_place_7 (80b7ebd); top_clk_1 placement -1.690 ns on the engines' rst_n pins (4d22849); top_clk_2 placement -1.961 ns on scaled estimates and the engine's tree-stage views (851281a) |
| Engine setup / hold after routing, all modes and corners | 0 ns | +0.044 ns / +0.081 ns | engine_eco_10 (5b09ae8); engine_clk_1 partial sign-off of 6_final, -2.278 / -0.034 ns (e826b4d); engine_clk_2 (7cdd98d): detailed routing stopped unfinished, no routed engine on the closure design |
| Top setup / hold after routing, all modes and corners | 0 ns | -1.428 ns / +0.050 ns, setup open; on the closure RTL -5.271 / -0.742 ns at 6_final of top_clk_1; +0.245 / -0.167 ns after the first ECO round of top_clk_2 and +0.226 / +0.030 ns after its second (partial sign-off, engine views of the unrouted engine) | top_p7_eco10 (e2c27f0); top_clk_1 (4d22849); top_clk_2 7_eco and 8_eco (851281a) |
| Clock pin slew, typical corner | 150 ps | 334 ps on 7 pins, open; 117 ps at 6_final on the closure flow; 147 ps after the first ECO round of top_clk_2, 163 ps on 4 pins after its second, open | top_p7_eco10 (e2c27f0); top_clk_1 (4d22849); top_clk_2 7_eco and 8_eco (851281a) |
| Insertion delay, clk pin to every register and SRAM (flat) | 5.1 ns | 6.80 ns slow, open; 7.67 ns with the clock redesign (engine sinks within 5.71 ns), open | `make check-flat-timing` on top_p7_eco10 (e2c27f0) and engine_eco_10 (5b09ae8); flat_clk_1 on both 6_final stages (4d22849) |
| Skew across the hierarchy (flat) | 0.7 ns | 3.25 ns arrival spread, 2.19 ns on timed pairs (slow), open; 2.61 ns and 1.96 ns with the clock redesign, open; flat hold met with sign-off's port reference (+0.071 ns) | same; hold with sign-off's reference: check on top_p7_eco10 and engine_eco_10 (50a8c7e) |
| Static IR drop, engine share at full load | 0.6% | 0.08% | engine_eco_10 (5b09ae8) |
| Static IR drop, top share at full load | 1.0% | 0.38% VSS, 0.32% VDD | top_p7_eco10 (e2c27f0) |
| Idle and single-branch standard-cell power | 15%, 80% of full load | 8.4% and 77.4% | `make check-power` on the 10_eco netlists of engine_eco_10 and top_p7_eco10 (e2c27f0) |
| Flip-flops behind a clock gate | 90% | 95.8% (engine 99.9%, top 87.3%) | same |
| DRC | clean | engine 0; top 0 (862 rules, the engines as black boxes checked in their own run; density not checked) | engine_eco_10 (5b09ae8), top_p7_eco10 (e2c27f0) |
| LVS | clean | engine pass; top pass | engine_eco_10 (5b09ae8), top_p7_eco10 (e2c27f0) |
| TopMetal2 spacing (TM2.bR) on the top's GDS | 5 um | 0 violations, closest 5.3 um | `make check-tm2` on the 10_eco GDS of top_p7_eco10 (efa9c56) |
| No SRAM enabled in idle, none of u_eng_xb's banks in single-branch | 0 cycles | 0 on all 20 SRAMs in idle, 0 on u_eng_xb's four banks | `make check-sram-enable` on the 10_eco netlists of engine_eco_10 and top_p7_eco10 (efa9c56) |
| Die area (outline at RTL freeze) | engine 1,110,418 um2, top 9,880,461 um2 | 1,480.32 x 750.12 um and 3,849.60 x 2,566.62 um, at the goal | engine_eco_10 (5b09ae8), top_p7_eco10 (e2c27f0) |
| Antennas | clean | engine 0 nets; top 0 nets; the engine abstract now carries antenna areas (0 violations on the top's final DEF with it) | engine_eco_10 (5b09ae8), top_p7_eco10 (e2c27f0); abstract check at 6d536c1 |
| Scan shift through every chain (DR-3) | pass | pass, 2 engine and 12 top chains | `make check-scan-shift` on the 10_eco netlists of engine_eco_10 and top_p7_eco10 (e2c27f0) |
| Four-state, control outputs after reset | no X | none at either level | `make check-four-state`, same netlists (e2c27f0) |
| Memory BIST on all 20 SRAMs, final netlists | pass | pass (flat top with engine netlists) | `make check-netlist-bist`, same netlists (e2c27f0) |
| Gate-level simulation of the benches | pass | engine pass; top pass, all 24 runs from three random starts and all ones on the synthesized and 6_final netlists with the engine fix (11 runs on each netlist failed before it) | engine_eco_10 (5b09ae8); top_gatesim_clk1 on top_clk_1 (e826b4d) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top pass (26 of 30, 14 of 20); engine pass (27 of 30, 18 of 20) | h3_top (18d1ee2), eng_rtl_sampled (e826b4d) |
| Line and branch coverage | 90% | top 97.7% / 97.0%, engine 100% / 100% | same |
| Engine size | 17,000 planned | 34,688 cells synthesized, 22,658 logic cells, two butterfly units (specification, Size) | flow synthesis at 50a8c7e |
| Top size | 16,000 planned | 41,322 cells synthesized, 28,267 logic cells | flow synthesis at 50a8c7e |

The project's own checks ran on the final netlists of the last complete
runs (engine 10_eco, top 10_eco, commit e2c27f0, and the two new checks at
commit efa9c56); all pass but flat timing. None has run yet on the
databases of the closure runs. Open items, each with its cause, are listed
in `signoff/pending`, `doc/design_review.rst` and the run records in
`runs/` (clock_structure.rst, top_closure_1.rst, top_eco.rst,
gatesim_trace.rst).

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
