.. ===========================================================================
.. clock_attempt_5.rst    The top's clock sink mend laid out, and a trim tried
.. ===========================================================================

The top's clock sink mend laid out, and a tree trim tried
=========================================================

The release run of 1.1 (runs/release_1_1.rst) failed the top's sign-off
on slack and clock slew, and flat timing read an arrival spread of
1.474 ns, all from the chain of eight buf_16 that the second ECO round's
clock sink mend strung ahead of the SRAMs' clock pins (review row C-15).
This record gives the development runs made after the fix of that mend
(commit 23167e3): the top laid out again from the release run's 7_eco
with the fixed mend, a trim of the top's tree toward the engines' window
that was tried and taken out, and a second fix of the mend for sinks
that lie far apart. Figures are at the slow corner in ns unless a table
says otherwise; flat timing is ``make check-flat-timing`` on sign-off's
netlists and extraction of both levels.

Every top run started from a copy of the release run's build folder
(commit 1ecf315), so that the engine, the top's stages up to 7_eco and
sign-off's extraction of 7_eco are the release run's; top_mend_fix,
top_trim_1 and top_mend_cluster ran the top's 8_eco, 9_eco and 10_eco
again, and top_mend_local, top_mend_first and top_mend_sibling started
from a copy of top_mend_fix's folder and ran 9_eco and 10_eco again. Each
ran by make in a checkout of the commit named, with the flow's thread
counts (4, and 8 for the ECO rounds). The stamps of the stages that were
not to run were rewritten to the checkout's content with their old
dates, so that make took those stages as made. The engine in every top
run is therefore release_1_1's, built with the mend before its fix. For
engine_mend_cluster the engine's ECO stamp was left as it was, and make,
asked for the top's stamps (which take the engine's views as an
order-only prerequisite), ran the engine's 7_eco to 10_eco and views;
its GDS and sign-off were then run by hand. Each top was judged by
sign-off of its 10_eco (``signoff run signoff/fdc_top.toml``, by hand,
since make would have rebuilt the stages whose stamps the later commits
change), whole or with the checks that its section names.

1. Runs
-------

===================  =======  ==================================================
Run                  Commit   What changed against the release run
===================  =======  ==================================================
top_mend_fix         fde6946  the top's 8_eco to 10_eco with the mend grouped by
                              driver (23167e3)
top_trim_1           905b5f8  as top_mend_fix, and in 8_eco, after the mend, the
                              late W nets split and leaves moved toward a window
                              around the engines' middle
top_mend_cluster     fbfc706  as top_mend_fix, with one buffer for each cluster
                              of a driver's slow sinks (d1654ad); no trim
engine_mend_cluster  fbfc706  the engine's 7_eco to 10_eco with that mend, from
                              the release run's 6_final
top_mend_local       5099d73  9_eco and 10_eco from top_mend_fix's 8_eco, both
                              mending clock pins
top_mend_first       3073235  as top_mend_local, mending in 9_eco only
top_mend_sibling     2d2fe90  as top_mend_first, cluster buffers beside the
                              driver
===================  =======  ==================================================

2. The mend grouped by driver (top_mend_fix)
--------------------------------------------

The second ECO round mended 24 slow sinks with 3 drivers (the release
run: 17 drivers, eight buf_16 in series). Its 10_eco was signed off with
these results:

- slack passes in every mode and corner: setup +0.027 ns (func, slow),
  hold +0.081 ns (fast); no path from the SRAMs' read data misses. The
  check fails only on the record: the pending row fdc_top:slack has
  nothing under it.
- clocks stays open: two of 3,611 clock pins over 150 ps at the typical
  corner, the worst u_mbist.read_stage1 at 200.17 ps. The mend had put
  one buf_16 at the centre of the slow sinks of clktop_y414's net: the
  clock pins of two SRAMs (u_sram_weight and u_sram_delay1, placed at
  x = 1,136 um) and two MBIST registers (u_mbist.state[1] and
  read_stage1, x = 1,489 to 1,635 um), about 500 um apart on one net.
- every other check passes, DRC among them (0 violations in 5,003 s), LVS,
  antennas, electrical, IR (0.333%), gatesim 24 of 24 and mutants. Port
  skew 0.429 ns, placed cells 46,761, power 146.08 mW (typical, cells and
  macros).

Flat timing of its 10_eco with the release run's engine:

========================  =====  ========  ========
Item                      Limit  slow      fast
========================  =====  ========  ========
insertion_max_ns          5.1    4.038     1.826
insertion_min_ns          -      3.052     1.284
arrival_spread_ns         0.7    0.986     0.542
setup_pair_skew_ns        0.7    0.714     0.456
hold_pair_skew_ns         0.7    0.669     0.399
setup_cross_pair_skew_ns  0.7    0.580     0.386
setup_wns_ns              0      +0.027    +3.405
hold_wns_ns               0      +0.131    +0.081
setup_cross_wns_ns        0      +0.426    +4.337
hold_cross_wns_ns         0      +0.892    +0.326
========================  =====  ========  ========

The figures are the same in func, shift and mbist but for the setup
figures of shift. The spread fell from 1.474 ns to 0.986 ns and the
insertion from 4.557 ns to 4.038 ns; the spread and the setup pair skew
still miss 0.7 ns. The latest sink is
u_weight_sweep.u_spectrum_delay.captured[0][92], behind a sweep gate
clone at X and a register-group gate clone at Y; the earliest,
u_sequencer.slc_tag[0], behind a buf_1 X cell; the engines' latest sinks
are at 3.643 to 3.652 ns.

3. The trim (top_trim_1), taken out
-----------------------------------

The trim (905b5f8) worked on sign-off's extraction of 7_eco after the
mend, toward a window of 0.25 ns (W split) and 0.30 ns (leaves) either
side of the middle of the engines' window from their model. Four W nets
were split: the X cells whose sinks reached past the window's late edge
went to a new W buffer at their centre, fed from the nearest last-level
tap with room; two early leaves moved to later X nets of their class.
Nets that the trim changed were read with placement estimates. On those
estimates, in scratch sessions on the release run's 7_eco (run
trim_replay, four sessions, the last one with the committed version),
the top's sinks went from 3.088-4.025 ns to 3.015-3.795 ns.

Laid out, the trim made the spread worse:

==========================  =============  ===========
Item (slow, func)           top_mend_fix   top_trim_1
==========================  =============  ===========
insertion_max_ns            4.038          4.401
insertion_min_ns            3.052          3.061
arrival_spread_ns           0.986          1.340
setup_pair_skew_ns          0.714          0.958
hold_pair_skew_ns           0.669          0.896
setup_wns_ns                +0.027         -0.368
==========================  =============  ===========

Sign-off of top_trim_1 failed slack (setup -0.368 ns at
u_weight_sweep.weight_word[63] from u_sram_weight's read data, 4
endpoints) and electrical (u_sram_weight A_DIN[32] at 0.6163 ns against
0.5952 ns); the run was stopped after its gate-level runs, before DRC.
The cause, read on its 10_eco with sign-off's extraction: the new W
buffer clktop_w_split3 came out at 3.41 ns, about 0.35 ns after the W
buffer whose X cells it took (3.05 ns), behind its tap net, which the
trim had made afresh and which was routed again as a new net; and the X
net of clktop_x368 below it spanned 150 um in y, with 0.39 ns of slew at
two gate clones and their registers at 4.62 ns. The estimates had read
both short. The trim was taken out (fbfc706), and eco2.tcl is again as
at fde6946.

4. The mend by cluster (top_mend_cluster, engine_mend_cluster)
--------------------------------------------------------------

The slow sinks of a buf_16 are cut into clusters of at most 150 um of
width plus height, each behind a buf_16 of its own at its centre
(d1654ad). Replayed on the release run's 7_eco with its extraction in a
scratch session (mend_cluster_replay, estimates for the new nets), no
SRAM clock pin stayed over 0.18 ns and no MBIST register over 0.191 ns
(0.353 ns before); eight sequencer pins stay at 0.207-0.208 ns behind a
driver that the mend sized to buf_16.

Laid out from the release run's 7_eco (top_mend_cluster), the second
round mended the same 24 slow sinks with 3 drivers, now with a buffer for
each cluster. Its sign-off, stopped after its gate-level runs and its
routing check, before DRC, read five clock pins over 150 ps at the
typical corner (worst 156.54 ps at u_mbist.out_enable, against 200.17 ps
at u_mbist.read_stage1 in top_mend_fix), setup -0.062 ns at one endpoint
(u_weight_sweep.u_products.right_b[0][21], from a spectrum-delay capture
register) and 11 pins over their slew limit in electrical (worst
u_sram_weight A_DIN[32] at 0.640 ns against 0.5952 ns). Its flat timing
reads an arrival spread of 1.074 ns (slow; 0.604 ns fast), setup pair skew
0.799 ns, hold pair skew 0.775 ns, insertion 4.176 ns, across the boundary
0.677 ns. The tree ahead of the late sweep leaves is the same as in
top_mend_fix, so the spread moved by 0.088 ns between two full reroutes of
8_eco that differ only in the mend; the local rounds, which did not mend
clocks, left the new slow pins as they were.

The local rounds of the top now mend slow clock pins on the extraction
of the stage before, as the engine's do (5099d73). Three runs took
top_mend_fix's 8_eco and ran the local rounds again:

- top_mend_local (5099d73): both local rounds mend. 9_eco mended
  u_mbist.read_stage1 (0.247 ns, slow) and one more slow sink on its net
  with a buffer of their own; 10_eco then found six slow sinks, the clock pins of
  u_sram_delay1 and u_sram_weight among them (0.208 ns), and put them
  behind another. Sign-off passes clocks and electrical but misses setup
  by 0.114 ns on five paths from u_sram_weight's read data to
  u_mbist.capture (the clock pins moved in the last round, which no round
  then saw extracted). Flat timing: spread 1.142 ns, setup pair skew
  0.929 ns, latest sink u_mbist.read_stage1 at 4.194 ns. Its whole
  sign-off run passes DRC (0 violations in 3,462 s), LVS and every other
  check but slack, the record of setup slack (-0.114 ns against the
  recorded +0.071 ns) and the pending row fdc_top:clocks with nothing
  under it, so the local rounds' edits route clean.
- top_mend_first (3073235): only 9_eco mends. Its 9_eco is byte-identical
  to top_mend_local's (DEF compared). Sign-off without DRC, gate-level
  runs, mutants and the RTL comparison (``--only``, its own output
  folder): every check run passes (lock, design, size, structure,
  crossings, placement, equiv, bench, antenna, parasitics, electrical,
  slack, corners, coverage, grid, clocks, constrained, exceptions, sdc,
  macros, power, routing, ir, lvs) but for the two pending rows with
  nothing under them; setup +0.003 ns, hold +0.081 ns, clock pin slew
  123.9 ps, port skew 0.429 ns, IR 0.333%. Flat timing: spread 1.045 ns,
  setup pair skew 0.831 ns, hold pair skew 0.818 ns, latest sink
  u_mbist.read_stage1, behind the new buffer, which took its input from
  the driver's output and so added a stage.
- top_mend_sibling (2d2fe90): as top_mend_first, with the cluster buffers
  beside the driver, on the net that feeds it. Its 9_eco put that buffer on
  clktop_y414's net, which also feeds the buffer of u_sram_weight's and
  u_sram_delay1's clock pins. Sign-off without DRC (as for
  top_mend_first) missed setup by 0.282 ns on nine paths from
  u_sram_weight's read data to u_mbist.capture, and electrical on 11 pins
  (worst u_cg_sweep.u_gate_clone16/SCE at 2.518 ns against 2.507 ns); it
  was stopped after those checks, and no flat timing was run. The mend
  went back to buffers behind the driver (c98eda7, the flow as at
  3073235).

The paths from u_sram_weight's read data to the MBIST capture registers
have the least setup margin of the top (+0.003 ns in top_mend_first,
-0.769 ns in the release run with the SRAM clock late, -0.114 and -0.282
ns when a local round moved that clock); every edit near the SRAMs'
clock pins moves them.

=================  =======  ======  ======  =======  =======  ==========================
Run                Setup    Hold    Clock   Spread   Setup    Sign-off
                   (ns)     (ns)    slew    (flat,   pair
                                    (ps)    slow)    skew
=================  =======  ======  ======  =======  =======  ==========================
top_mend_fix       +0.027   +0.081  200.17  0.986    0.714    fails clocks (2 pins)
top_mend_cluster   -0.062   -       156.54  1.074    0.799    fails electrical, slack,
                                                              clocks; no DRC
top_mend_local     -0.114   -       pass    1.142    0.929    fails slack; DRC passes
top_mend_first     +0.003   +0.081  123.9   1.045    0.831    every check passes, in
                                                              three partial runs
top_mend_sibling   -0.282   -       pass    -        -        fails slack, electrical;
                                                              no DRC
=================  =======  ======  ======  =======  =======  ==========================

Every run's sign-off also fails the pending rows fdc_top:slack and
fdc_top:clocks where nothing was under them; the rows have been removed.
runs/img/fdc_top_10_eco_top_mend_first.png is top_mend_first's 10_eco,
drawn by flow/lib/image.py (the command of make fdc_top-image, run by hand
on that run's DEF and LEFs).

For top_mend_first, the gate-level runs (24 of 24), mutants and the RTL
comparison were then run with ``--only`` in a folder of their own and
pass too; DRC, run last with ``--only drc`` in a third folder, passes
(3 of 3 items). Every check of sign-off has thus passed on its 10_eco,
in three partial runs rather than one whole run.

The engine's ECO rounds call the same mend. From the release run's
6_final, the engine's 7_eco mended 18 slow sinks with 5 drivers (10 in
the release run, whose mend re-read drivers after its own edits), and
8_eco to 10_eco found none; 10_eco reads setup +0.213 ns and hold
+0.080 ns in the flow. Its views and GDS were made again, and its whole sign-off run gives
SIGNOFF PASS (30 checks, lock included): setup +0.172 ns, hold +0.080 ns,
port skew 0.217 ns, clock skew 0.411 ns, clock pin slew 124 ps, clock
latency 1.782 ns, IR 0.070%, 30.82 mW, 34,358 placed cells, DRC 0
(release_1_1: +0.173, +0.082, 0.204, 0.399 ns, 124 ps, 1.785 ns, 0.071%,
30.83 mW, 34,367). The top was not laid out on these views.

5. Tree stage order (engine_tree_order)
---------------------------------------

The engine's tree stage, rerun from the release run's 3_place in a
scratch folder with the code of 1ecf315, of fde6946 and of the fold of
the tree cells (e4b63b7), gave one netlist three times, but not the
release run's own (legalised HPWL 1,310,397 against 1,310,434 um). Both
levels' tree builders sorted their gate groups by keys that hold database
handles, whose strings follow memory addresses. With the groups ordered
by class and gate name (aa1caa4), the stage gives a byte-identical DEF
and netlist from two folders whose paths differ in length, with the same
cell placements as the release run's tree stage (24,997 cells; only the
clones' names differ). The fold itself (e4b63b7) gives the same engine
tree stage as its parent, byte for byte. The top's tree stage with these
commits has not been run; the next release run runs both levels' tree
stages again. Review row C-16.

6. Not run, and what stays open
-------------------------------

- No release run was made: ``make signoff`` from a clean checkout took
  about six hours for release_1_1, more than was left of the session
  after these runs.
- The flow as it now stands (c98eda7: the cluster mend in 8_eco and in
  9_eco) has not been run in one piece. top_mend_first, the run that
  passed every check it ran, took its 8_eco from top_mend_fix, whose mend
  grouped by driver without clusters; top_mend_cluster ran the cluster
  mend in 8_eco with local rounds that did not mend. Neither level was
  laid out from its tree stage with commits e4b63b7 to c98eda7; the next
  release run does both.
- top_mend_first's sign-off was made of three partial runs (``--only``),
  not one whole run, so it has no verdict line of its own.
- The arrival spread and the setup pair skew stay open in
  signoff/pending with the figures of top_mend_fix (0.986 ns and 0.714
  ns), the lowest of these runs.
- The limits that section 2 names stand: the late sweep leaves (two
  gate clones in series), the early buf_1 X cells, and the read paths
  from u_sram_weight to the MBIST capture registers, whose margin ties
  the SRAMs' clock pins to their place in the tree. The trim of section
  3 did not get past the first two on estimates. A trim judged on an
  extraction, in a round whose changed nets are extracted before they are
  judged, was not tried.
