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
top_p7_eco10, commit e2c27f0): the four engines in the north, the band with
the top logic and its four SRAMs in the south, and the side margins that
carry the engines' pins and clock trunks.

## Status

The design is **not signed off**. Both levels have been taken through clock
tree, routing, ECO rounds and GDS, and the sign-off command has run complete
on both, in func, shift and mbist at the slow, typical and fast corners.

The engine's run on its final stage (engine_eco_10, stage 10_eco, commit
5b09ae8) passes every check but one, including setup, hold, clocks,
electrical, antennas, DRC, LVS, IR and gate-level simulation. The one open
item is the mutant bar (25 of 30 caught, 26 needed), whose two port-B BIST
survivors show only with a faulty SRAM that sign-off's bench may not inject.
Its pending row starts with 'tool:', and `make bench-engine` runs the fault
bench that stands in (runs/check_engine_bist_faults.rst).

The top's run on its final stage (top_p7_eco10, stage 10_eco, commit
e2c27f0) ends OPEN: every check that fails is on the pending list, and DRC
(0 markers, the engines checked in their own run), LVS, antennas, IR drop,
crossings, mutants, coverage and the benches pass. It misses setup by
1.428 ns (56 of 8,060 endpoints, at the slow corner in func and mbist),
the clock pin slew limit on 7 pins (334 ps against 150), and the slew and
load limits on 16 and 4 pins (antenna diodes at the engine pins, the
tst_mode port net, which every mode holds constant so that no repair
buffers it, and pins of the weight SRAM and a hold buffer); hold is met
(+0.050 ns). Gate-level simulation fails 11 runs on each netlist from one
random start, with the signature traced in runs/gatesim_trace.rst: the
engines' registers behind closed clock gates keep their start values when
the reset is low from time zero (a change of
the engine's gate enables is proposed in runs/gatesim_trace.rst, not
applied, since it needs the engine hardened again). The levels check stays
open because the engine's run ends OPEN, not PASS.

Since commit 80b7ebd the top's placement times clk with the insertion that
its tree is built to (specification, Clock distribution), which met the
placed setup target (+0.050 ns, top_place_7, against -0.672 ns before).
The top's later stages were run again from that placement, and its two
local ECO rounds, which keep every wire that they do not touch, are now
its final stages, as they are the engine's (runs/top_eco.rst, section 5).
The remaining setup misses run from the delay bank select and the MBIST
comparator through weak cells on nets that detour around the engines and
SRAM rows. The top's clock tree gives the engines their own trunks from the
corner pin and balances the top's registers against the engines'
registers; flat timing still puts insertion at 6.80 ns and the arrival
spread at 3.25 ns against 5.1 and 0.7 ns.

The table gives each target against the latest measured figure, with the
run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, one block per branch | 640 cycles | 640 (bench_block_cycles) | sign-off bench in engine_eco_10 and top_p7_eco10 |
| Error spectrum after the last sample | 2,400 cycles | 2,333 (bench_loop_cycles), one sample per 5 cycles | same |
| Bit-exact output against the model | every symbol | every run of both benches; 12,800 symbols in `make bench-long` | `make test` |
| Engine placed setup WNS, slow, 5% OCV | -0.375 ns | -0.014 ns (flow mode) | engine_route_2 placement, 2b344d6 |
| Top placed setup WNS, func, slow, 5% OCV | -0.375 ns | +0.050 ns | top_place_7, 80b7ebd |
| Engine setup / hold after routing, all modes and corners | 0 ns | +0.044 ns / +0.081 ns | engine_eco_10, 5b09ae8 |
| Top setup / hold after routing, all modes and corners | 0 ns | -1.428 ns / +0.050 ns, setup open | top_p7_eco10, e2c27f0 |
| Insertion delay, clk pin to every register and SRAM (flat) | 5.1 ns | 6.80 ns slow, 3.27 ns fast, open | `make check-flat-timing` on top_p7_eco10 and engine_eco_10 |
| Skew across the hierarchy (flat) | 0.7 ns | 3.25 ns arrival spread, 2.19 ns on timed pairs, 1.04 ns across the boundary (slow); flat hold -0.025 ns on one top endpoint at the fast corner, open | same |
| Static IR drop, engine share at full load | 0.6% | 0.08% | engine_eco_10 |
| Static IR drop, top share at full load | 1.0% | 0.38% VSS, 0.32% VDD | top_p7_eco10 |
| Idle and single-branch standard-cell power | 15%, 80% of full load | 8.4% and 77.4% | `make check-power` on engine 10_eco and top 10_eco |
| Flip-flops behind a clock gate | 90% | 95.8% (engine 99.9%, top 87.3%) | `make check-power` on engine 10_eco and top 10_eco |
| DRC | clean | engine 0; top 0 (862 rules, the engines as black boxes checked in their own run; density not checked) | engine_eco_10, top_p7_eco10 |
| LVS | clean | engine pass; top pass | engine_eco_10, top_p7_eco10 |
| Antennas | clean | engine 0 nets; top 0 nets (the engine inputs are not checked, since the engine abstract carries no antenna values) | engine_eco_10, top_p7_eco10 |
| Scan shift through every chain (DR-3) | pass | pass, 2 engine and 12 top chains | `make check-scan-shift` on engine 10_eco and top 10_eco |
| Four-state, control outputs after reset | no X | none at either level | `make check-four-state` on engine 10_eco and top 10_eco |
| Memory BIST on all 20 SRAMs, final netlists | pass | pass (flat top with engine netlists) | `make check-netlist-bist` on engine 10_eco and top 10_eco |
| Gate-level simulation of the benches | pass | engine pass; top 11 runs on the synthesized netlist and the same 11 on the final netlist fail from one random start, open (cause traced, fix proposed) | engine_eco_10, top_p7_eco10 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | top pass (26 of 30, 15 of 20); engine 25 of 30, open (tool row, run again with signoff 1.6d) | engine_eco_10, top_p7_eco10 |
| Line and branch coverage | 90% | top 97.7% / 96.9%, engine 99.7% / 99.2% | same |
| Engine size | 17,000 planned | 34,104 cells synthesized (27,958 after synthesis buffers are removed), two butterfly units | engine_eco_10 |
| Top size | 16,000 planned | 40,649 cells synthesized | top_p7_eco10 |

The project's own checks ran on the final netlists (engine 10_eco, top
10_eco) at commit e2c27f0; all pass but flat timing. Open items, each
with its cause, are listed in `signoff/pending`, `doc/design_review.rst`
and the run records in `runs/` (engine_eco.rst, top_eco.rst,
gatesim_trace.rst).

## RTL freeze

The RTL is frozen at commit d8bc17e, the last commit that changed `rtl/`.
Coverage stands at 97.7% of lines and 96.9% of branches at the top and
99.7% and 99.2% in the engine. The top's mutants pass (26 of 30, 15 of 20
in control logic); the engine's stay at 25 of 30 (26 needed), listed with
each survivor's reason after three test attempts. The outline follows from
the synthesized areas (specification, Area and outline): the engine has
424,266 um2 of synthesized cells and 385,067 um2 of banks in 1,480.32 x
750.12 um, and the top 520,450 um2 of synthesized cells and 372,725 um2 of
SRAMs, which with the four engines at 54% and 1.5:1 give a die of
3,849.60 x 2,566.62 um. Later RTL changes cite a report, a review finding or
a failing test.

## Use

The tools are those installed on the machine: Yosys with read_slang,
OpenROAD, Verilator, KLayout, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the sign-off command `signoff`, which the project needs
and which alone signs a level off.

The test command runs the model checks and every bench run:

    make test

| Command | Result |
|---|---|
| `make test` | model checks and both benches, closing with "N passed, N failed" |
| `make vectors` | regenerates the model's vectors in `tests/cases` |
| `make bench-long` | 100 blocks at full load, block interval and loop latency |
| `make function` | `signoff` lock, design and bench checks at both levels |
| `make fdc_engine-gds`, `make fdc_top-gds` | flow through placement, clock tree, routing, ECO and GDS, one database per stage in `build/` |
| `make fdc_engine-views` | the engine's hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC, GDS, pin order |
| `make signoff` | both levels to GDS, `signoff run` on each, then the project's own checks |
| `make check-scan-shift`, `check-four-state`, `check-netlist-bist`, `check-power`, `check-flat-timing`, `check-ir` | the project's own checks on the final netlists and sign-off's outputs |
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
| `checks/` | the project's own checks: scan shift, four-state, netlist BIST, power ratios, flat timing, IR at the review's places |
| `runs/` | table of runs and a record of each run that decided something |
