.. ===========================================================================
.. closure_3.rst    Closure runs, third attempt at both levels
.. ===========================================================================

Closure runs, third attempt at both levels
==========================================

This record covers the runs from commit c79538b on: why the engine's
detailed routing of engine_clk_2 stalled and what let it route, the top's
ECO changes for port skew and clock pin slew, and the layout of both
levels on the closure design. Each run is a row of runs/runs.csv. Figures
are the slow corner's unless a row says otherwise.

1. Where the engine's detailed routing stalled (run engine_route_diag)
----------------------------------------------------------------------

The tree stage of engine_clk_2 was routed again in a scratch folder with a
DRC report after every iteration (the flow writes none before the router
ends), and stopped after its second iteration, which gave the same counts
as the stalled run (22,335 and 13,049). Of the 13,049 violations, 3,170
lay in x < 240 um, y = 180 to 300 um: the mouth of the pin column west of
bank 2, where the port column's nets enter the band. 10,574 were Metal2
shorts and spacing violations. The nets named most there belong to the
controller (read and window counters, exponent, start) and the BIST
logic, packed at the mouth.

Cell area by 20 um bins (cells cut at the bin edges, fill left out) on the
same database:

======================================  ==========  ==========  ===========
Database                                mean        bins > 90%  bins > 85%
======================================  ==========  ==========  ===========
engine_clk_1, 5_route (routed)          65.6%       294         359
engine_clk_2, 3_place                   64.5%       146         232
engine_clk_2, 4_cts (stalled)           70.9%       379         463
======================================  ==========  ==========  ===========

At the mouth, the two hottest regions held cells over 96% and 90% of
their area at the tree stage, 11 to 12% of it clock buffers. Two causes
were read from the logs:

- The tree builder takes the largest buffer of its list for sinks and
  characterization and the root buffer for its delay chains. With buf_16
  in the list, all 707 of the engine's tree buffers were buf_16
  (32,070 um2). Without it the sinks take buf_8 and the mean register
  arrival is the same (4.06 ns, probe engine_tree_buf8).
- Global placement raised its target density above the flow's 0.60:
  routability mode to 0.97 and 1.02 before it reverted, and timing mode
  to 1.07. The placed bins above 90% then filled further when the tree
  and its repairs went in.

Tried and not used:

- Global-route layer adjustments by region over the band
  (set_global_routing_region_adjustment): the router's report then gave
  Metal2 and Metal4 resources of 12 million against 0.14 million, so the
  command was not trusted. The platform's per-layer figures (0.65, 0.50,
  0.15, 0.15) sent the column's nets over bank 2 (2,178 overflows against
  78).
- A soft placement blockage over the mouth: global placement diverged
  (GPL-0305), having counted the blockage as fixed area inside the port
  column's region (utilization -52%).
- Global placement with -routability_use_grt: the placer crashed.

2. Engine placement with a density cap (probe engine_cap_probe)
--------------------------------------------------------------

With -routability_max_density 0.85 on engine_clk_2's floorplan, placed
bins over 90% fell from 146 to 31 (over 85%: 232 to 78), the 99th
percentile from 98.2% to 92.8%, and the placed setup slack went from
-0.004 ns to +0.034 ns (area 791,998 against 797,469 um2). Without
timing-driven placement the bins stayed as full (134 over 90%) and setup
fell to -0.353 ns, so timing mode stays on. Both changes, the density cap
and the tree without buf_16, are in commit 482096c.

3. Engine layout (run engine_clk_3, commit 482096c)
---------------------------------------------------

Floorplan to tree stage took about 3 minutes and reproduced the probe's
placement exactly (area 791,998 um2, +0.034 ns).

- Tree stage: WNS -0.319 ns, TNS -2.10 ns (engine_clk_2: -0.842 and
  -22.5 ns), hold +0.027 ns with 59 hold buffers (392), area 826,659 um2,
  75% (837,843 um2, 76%); mean register arrival 4.18 ns.
- Global routes: 73 overflows, all at the column's mouth as before; WNS
  -0.413 ns and hold -0.457 ns on them (engine_clk_2: -1.374 and
  -0.454 ns), 4 hold buffers.
- Detailed routing at eight threads: 16,235, 8,642, 8,467, 417 and 31
  violations after the first five iterations (474, 6 and 0 of them at the
  mouth after the second, fourth and fifth), then 12 to 29 on nets that
  the global router had taken over bank 2's north edge, and 0 after the
  54th. The stage took 28 minutes. 33 nets broke the antenna rules after
  it (the repair before detailed routing stopped in incremental global
  routing, GRT-0232); the ECO rounds repair antennas after routing.

4. Top: port registers and clock pins on the second round's extraction
-----------------------------------------------------------------------

Sign-off holds the registers on clk's port paths within 0.5 ns of the
mean register arrival. On top_clk_2 the tree
stage's estimates put all but four of the 90 sample and symbol port
registers within 0.15 ns of the mean, but on the extraction of the first
ECO round 37 stood 0.5 to 0.65 ns early: the routed tree reads otherwise
than the estimates did. The flow now holds them on the second round's
extraction (commit c79538b): the registers on the paths from smp_* and
to sym_* (found through the netlist, clock gates left out; 90, as
sign-off counts them) that stand more than 0.15 ns early go behind
buf_2 buffers of their own on their leaf net, as many as bring the
earliest to the mean at about 0.12 ns each. The flow's arrivals on
sign-off's extraction read 5% above sign-off's (the SDC's late derate;
sign-off's mean 6.351 ns, the flow's 6.668 ns on 7_eco), which the
window allows for. Clock sinks that the same extraction reads over
0.2 ns at the slow corner are then mended as at the tree stage (commit
143c571).

A trial of the second round with these changes (top_eco8_trial: 7_eco
of top_clk_2 and its extraction, in a scratch folder, 40 minutes at five
threads) put 35 buffers on 9 leaf nets, left the port registers within
0.121 ns of the mean in the flow's reading, found no clock sink over
0.2 ns, and routed to 0 violations. Partial sign-off of the result
(parasitics, slack, clocks, electrical, antenna; run top_eco8_trial):
setup +0.245 ns and hold +0.031 ns in every mode and corner, antennas
pass, port skew and clock pin slew pass in every mode and corner (the
pending rows for them fail as having nothing under them), and two
register outputs of the spectrum delay drive 355.6 and 371.3 fF against
300 fF. On the round's own extraction their nets were 269 and 91 fF
before it; one more than tripled when the round routed every net again
and put in four antenna diodes. The local rounds that follow repair
loads on their own extraction.

5. Engine ECO rounds and views (run engine_clk_3)
-------------------------------------------------

The engine takes four local rounds, each on sign-off's extraction of the
stage before it (flow/lib/eco_local.tcl, eight threads, 4 to 10 minutes
each). Slack is the flow's reading of that extraction in func at the
start of the round, and after the round's repairs:

========  =====================  ======================  ==============
Stage     start, setup / hold    after repair            cells changed
========  =====================  ======================  ==============
7_eco     -0.713 / -0.236 ns     +0.184 / +0.081 ns      262
8_eco     -0.254 / +0.073 ns     +0.190 / +0.080 ns      20
9_eco     -0.147 / +0.080 ns     +0.221 / +0.080 ns      11
10_eco    -0.038 / +0.080 ns     +0.148 / +0.080 ns      3
========  =====================  ======================  ==============

Every round routed to 0 violations and left no antenna violation. The
first 9_eco stopped in the round's second load and slew repair
(RSZ-0074: a net whose global route reached one of its two pins); routing
the changed nets globally again before it did not help (commit 146f3cc,
tried on the same input), so that repair is now left out with a line in
the log where it stops (commit cdecec3), and it stopped so in 9_eco and
10_eco. 7_eco and 8_eco had run with the script before these two
commits; the only line changed is that repair, which completed in both,
so they were kept and not run again. The log of 7_eco was overwritten by
a stopped run of the intermediate script; its figures above come from
its stage report and from the log as read before.

Views from 10_eco, one session a corner on sign-off's extraction at that
corner: the clock tree path to the latest register is 4.018 ns slow,
2.551 ns typical and 1.768 ns fast (4.137 ns in the tree-stage views of
engine_clk_2 that top_clk_2 used); the abstract carries antenna areas
for 147 pins.

6. Engine sign-off (engine_clk_3 at 10_eco; sign-off at commit 5c413e4)
-----------------------------------------------------------------------

The whole sign-off run on 10_eco (six jobs, 12 minutes) failed only its
record check: the synthesized cell count, cell area and wire length had
moved from the recorded figures of engine_eco_10 (32,026 against 34,104
cells, 448,580 against 429,601 um2, 1.489 against 1.531 m). It was run
again with --record, which wrote the new figures to runs/signoff.csv:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       15 of 15 items passed
   PASS  electrical   28 of 28 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
         note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
         note: density was not checked
   PASS  mutants      2 of 2 items passed
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fdc_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run: setup +0.082 ns and hold +0.080 ns (worst over
func, shift and mbist at the three corners; hold +0.232 ns at the slow
corner), mean clock arrival 3.768 ns slow, port skew 0.487 ns (limit
0.5 ns), clock pin slew 106 ps, static IR drop 0.087% (1.04 mV),
power 37.6 mW of which 11.3 mW in the clock network. The synthesized
cell count of this run, 32,026, is the engine's size as built (the
specification's size section gives 34,104 from an earlier netlist).
The picture of 10_eco is runs/img/fdc_engine_10_eco.png.

The project's own engine checks on the 10_eco netlist: make
check-scan-shift-engine passed (two chains of 921 flip-flops, 0
mismatches) and make check-four-state-engine passed (0 unknown control
samples). The checks that need the top wait for its final stage.

7. Top layout on the routed engine's views (run top_clk_3)
----------------------------------------------------------

The top was laid out from its floorplan on the engine's 10_eco views
(make build/fdc_top/10_eco.odb at commit 5c413e4; the engine's clock tree
path 4.018 ns against 4.137 ns in top_clk_2's views).

- Tree stage: WNS -1.460 ns, TNS -13.7 ns, hold +0.030 ns; engine pins
  padded to 3.55 to 3.57 ns, the top's registers brought from 5.60 to
  7.13 ns (target 7.58 ns, 20 delay buffers at the root), 20 delay
  buffers bypassed for the SRAM clocks, 19 clock sinks mended.
- Global routes: no overflow; -1.931 ns before the setup repair on them
  and -0.258 ns after it.
- Detailed routing: 0 violations; floorplan to 6_final took 33 minutes.
- Partial sign-off of 6_final, before any ECO round (run top_clk_3_p6):
  setup -1.973 ns (18 of 8,190 endpoints, captured[0][91] of the
  spectrum delay to right_b[0][49]), hold -0.282 ns at the fast corner
  (186 endpoints, worst from u_eng_xb/out_data[16] into the spectrum
  delay), output hold -0.115 ns on sym_q[15], 72 slew and 16 load pins
  over at the slow corner, 41 nets over the antenna ratio (up to 271
  against 200; the ECO rounds repair antennas after routing), port skew
  0.711 ns (37 of 90 port registers early, as foreseen in section 4).

8. Top local rounds and the clock trunk nets (run top_eco9_trial)
-----------------------------------------------------------------

In top_clk_2's 9_eco, sign-off's parasitics check had found three clock
trunk nets with no or partial parasitics. Their wiring in that database
shows the cause: on clk_trunk_band_4_net the Metal3 run reaches its via
at (830.40, 957.18) um, but the Metal2 wire up to the pin starts at
960.54 um, so the net is open. The local round had routed again only the
nets on changed cells, and the detailed router reworked the trunk wires
next to them without guides of their own (its log warns 13 times of
empty guides). The local round now routes every net with a non-default
rule again, with guides from its incremental global routing (commit
7599725; the engine's databases have no such net, so its rounds are
unchanged by it, and their stamps were renewed without a rerun).

A trial of that round on the database of top_eco8_trial and its
extraction (scratch folder, six threads, 14 minutes): 75 cells changed,
the wires of 118 nets taken up (36 of them trunk nets), 0 violations
after routing and antenna repair. Sign-off's parasitics check passes on
it (every loaded net annotated) and its electrical check passes in every
mode and corner, so the two load pins that the second round had left
were repaired (run top_eco9_trial, --only parasitics,electrical).

9. Top ECO rounds (run top_clk_3)
---------------------------------

- 7_eco (flow/lib/eco2.tcl on global routes and 6_final's extraction,
  eight threads): 213 hold buffers; the flow read -0.250 ns setup after
  its repairs. Partial sign-off (run top_clk_3_p7): setup -0.420 ns on
  7 endpoints, hold -0.123 ns at the typical corner, 13 slew and 5 load
  pins over, antennas pass.
- 8_eco (eco2 on 7_eco's extraction): delay chains trimmed (29 buffers
  dropped), 34 port-register buffers in 9 runs (port registers within
  0.159 ns of the mean in the flow's reading), 1 clock sink mended.
  Partial sign-off (run top_clk_3_p8): setup -0.017 ns (1 endpoint),
  hold -0.037 ns at the fast corner (6 endpoints, engine out_data into
  the spectrum delay), 5 slew and 3 load pins over; port skew and clock
  pin slew pass in every mode and corner. The flow's own reading of the
  same extraction at the start of 9_eco gave the same two slacks
  (-0.017 and -0.037 ns).
- 9_eco and 10_eco (flow/lib/eco_local.tcl): 61 cells changed and 117
  nets rerouted, then none and the 36 trunk nets. A whole sign-off run
  of that 10_eco passed every check that it finished (slack 57 of 57,
  lvs, gatesim 24 of 24, mutants, crossings, ir, power, antenna,
  parasitics) except one slew pin, u_sram_weight A_DIN[62] at 0.6044 ns
  against 0.5952 ns, driven by a buf_8 about 400 um away, which the
  rounds' rule for SRAM inputs left since it stops at buf_8; its clocks
  check failed only on the two pending rows, which had nothing left under
  them. It was stopped during DRC.
- The top's rounds now size such a buf_8 to buf_16 (commit 2877241,
  flow/fdc_top/eco_local.tcl). 9_eco and 10_eco were run again with it
  from 8_eco in scratch folders, eight threads each, with the committed
  scripts and the extraction of the new 9_eco from sign-off's parasitics
  run, and put in the build folder with the top's renewed stamp: the
  pin was read at 0.595 ns and its driver sized up, 62 cells changed and
  119 nets rerouted in 9_eco; 10_eco changed no cell and rerouted the 36
  trunk nets.

The buf_16 rule was then found to make the pin worse (see section 10) and
was replaced by a buffer beside the pin (commit f53262f); 9_eco and
10_eco were run once more the same way, from 8_eco in scratch folders
with the committed scripts, and put in the build folder with the top's
renewed stamp. In that 9_eco the rule put a buf_8 beside three weight
SRAM data pins (A_DIN[62] read at 0.595 ns); 62 cells changed and 120
nets were rerouted. Sign-off's partial run on it (parasitics,
electrical) found every slew pin within its limit and one load pin over,
dly_mem_addr[6] of the spectrum delay at 305.3 fF. 10_eco, on that
stage's extraction, changed no cell: its first load repair reported 11
nets repaired with no cell resized and no buffer added, and its second
stopped (RSZ-0074); why the first repaired nothing was not found.

10. Top sign-off (run top_clk_3, stage 10_eco, commit f53262f)
--------------------------------------------------------------

A whole sign-off run on the 10_eco of the buf_16 rule was stopped during
DRC once its electrical check showed A_DIN[62] at 0.8364 ns (the buf_16
legalised 37 um further from the pin than the buf_8 had stood). The
whole run on the final 10_eco (ten jobs, 58 minutes, 54 of them DRC):

.. code-block:: text

   PASS  slack        57 of 57 items passed
   PASS  clocks       33 of 33 items passed
   OPEN  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         u_weight_sweep.u_spectrum_delay.dly_mem_addr[6]$_DFFE_PN0P_/Q 305.3 fF (at most 300)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 3250 s
   FAIL  levels       1 of 2 items passed
         fail pending/*: nothing fails under the pending row fdc_top:levels:*: remove the row
   FAIL  record       15 of 18 items passed
         fail cell_area_um2: 6.9303e+05, recorded as 6.6726e+05 (within 1.33e+04)
         fail excepted_endpoints: 962, recorded as 958 (within 0.02)
         fail setup_slack_ns: 0.20447, recorded as -1.4281 (within 0.15)
   SIGNOFF FAIL fdc_top (not signed off): 28 passed; failed: levels, record; open: electrical

Every other check passed (design, size, structure, equiv, placement,
bench, antenna, crossings, coverage, parasitics, corners, grid, macros,
constrained, exceptions, sdc, gatesim, power, routing, ir, mutants, rtl,
goals). Figures: setup +0.204 ns and hold +0.074 ns, the clk port
registers within 0.231 ns of their mean (0 of 90 over), clock pin slew
114 ps, static IR drop 0.39%, power 177.4 mW on the workload (153.8 mW
of it in the macros). The pending row for levels was removed, and the
moved figures were renewed by a partial run with --record (placement,
slack, exceptions and levels, all passing; run top_clk_3_record). No
whole run was made after those two changes, so the top's last whole
verdict is the FAIL above, and with them it would stand OPEN on the one
load pin.

11. Own checks on both final stages (make signoff-checks, commit f53262f)
-------------------------------------------------------------------------

.. code-block:: text

   PASS  check-scan-shift 10_eco/10_eco     (2 engine and 12 top chains, 0 mismatches)
   pass  four-state fdc_engine, fdc_top
   PASS  check-netlist-bist 10_eco/10_eco   (20 of 20 SRAMs pass)
   pass  check-clock-gates                  (flat share 95.8% against at least 90%)
   POWER PASS  idle / full load 8.2% (at most 15%), single branch / full load 77.5% (at most 80%)
   SRAM_ENABLE idle PASS 0 of 20 SRAMs enabled; single branch PASS on u_eng_xb's banks
   check-ir   fdc_engine PASS (1.04 mV, 0.09%); fdc_top PASS (4.71 mV VSS, 3.88 mV VDD)
   TM2_SPACING PASS 0 violations, worst spacing 5.300 um
   check-flat-timing: FAIL (33 items)

Flat timing (both netlists with sign-off's extraction, slow corner):
setup +0.082 ns and hold +0.121 ns (+0.074 ns at the fast corner), across
the engines' boundary +0.336 ns and +0.682 ns (+0.089 ns fast). The clock
targets fail: insertion 6.877 ns against 5.1 ns (latest sink
dly_mem_wdata[24] of the spectrum delay), arrival spread 2.203 ns and
skew on timed pairs 2.204 ns against 0.7 ns (earliest sink
u_sram_delay0 A_CLK at 4.674 ns), 1.389 ns on pairs across the boundary.
The engines' pins take clk at 1.94 to 2.18 ns and their latest sinks at
5.97 to 6.21 ns. The earliest sinks are the top's SRAM clock pins, which
its tree leads 1.0 ns ahead of the register mean since the SRAM read
paths bind; that lead alone exceeds the 0.7 ns spread, and the
specification's budget does not yet provide for it.

12. Weaknesses and what was not done
------------------------------------

- The top is not signed off: one load pin at 305.3 fF, for which the
  local round's load repair did nothing on sign-off's extraction, cause
  not found.
- The engine's 7_eco and 8_eco ran with eco_local.tcl before commits
  146f3cc, cdecec3, 7599725 and 2877241, and its 9_eco and 10_eco before
  7599725 and 2877241; each change adds or catches lines that those
  rounds do not reach (the second load repair completed where it was
  run; the engine has no net with a non-default rule and no level edit
  file), so the stages were kept and their stamps renewed. The top's
  final 9_eco and 10_eco were made in scratch folders with the
  committed scripts and put in the build folder the same way. A clean
  checkout rebuilds all of them from the scripts as committed.
- duplicates --change since 4b2ffc0 reports the two worklist walks of
  port_register_clock_pins in flow/lib/clock_pull.tcl and their shape in
  flow/lib/rebuffer.tcl. They are not folded: clock_pull.tcl is an input
  of both levels' tree and ECO stages, and rebuffer.tcl of placement, so
  a fold reruns both levels from those stages.
- Not run: a whole sign-off run of the top after the two record fixes,
  make signoff from a clean checkout, make views and the release run
  (all three made later in release_1_0, runs/release_1_0.rst).

13. Runs that failed or were stopped
------------------------------------

Each has a row in runs/runs.csv and is described above:
engine_gr_adjust_probe (global-route layer adjustments, section 1: the
platform's figures gave 2,178 overflows, region adjustments were not
trusted), engine_blockage_probe (soft blockage, placement diverged),
engine_grt_place_probe (placement with -routability_use_grt, crashed),
the first 9_eco of engine_clk_3 (stopped on RSZ-0074, section 5),
top_clk_3_first10 (whole sign-off run of the first 10_eco, one slew pin
at 0.6044 ns, stopped during DRC, section 9) and top_clk_3_buf16 (whole
sign-off run of the buf_16 rule's 10_eco, A_DIN[62] at 0.8364 ns,
stopped during DRC, section 10). Both passed their slack check (57 of 57
items); their slack figures were not read before they were stopped.
