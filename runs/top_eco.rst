Top clock tree and ECO rounds after the first full pass
=======================================================

The top's first sign-off run (top_route_1) missed setup by 4.62 ns and hold
by 0.64 ns, and flat timing put its registers at up to 8.83 ns against
engine clock pins at 3.4 to 3.7 ns. This record covers the new clock tree
and the ECO rounds that followed, all on the placement of run top_place_6.

1. Clock tree
-------------

With the engines in, the tree builder put their clock pins on a macro tree
3.4 to 3.7 ns deep and delayed the top's registers to match. The engines
are now taken off the clock before the tree is built (flow/fdc_top/clock.tcl).
Each engine gets a trunk of buf_16 every 400 um from the corner pin, the
three nearer trunks are padded to the farthest (0 to 18 buffers), and the
register tree is delayed at its root until its mean arrival meets the
engine pins plus the engine model's clock tree path (12 buffers with the
engine's 3.32 ns). The tree builder still balanced its own gated branches
with delay chains of up to 30 buffers and overshot: the sequencer, MBIST
controller, registers and SRAMs came out up to 1 ns behind the sweep. The
second ECO round shortens every such chain until its sinks arrive no later
than the mean (21 buffers dropped). Clock arrivals at the slow corner, from
the corner pin, were as follows.

==========================  ==============  ==============
Sinks                       top_route_1     8_eco
==========================  ==============  ==============
Engine clock pins           3.45 to 3.69    2.43 to 2.92
Top registers, mean         not measured    6.26
Top registers, range        up to 8.83      5.48 to 7.38
SRAM clock pins             4.72 (earliest  7.15 to 7.33
                            engine SRAM)
==========================  ==============  ==============

The 8_eco column is read in an OpenSTA session on the stage's database with
sign-off's extraction of stage 7_eco, before the delay chains were trimmed.

2. Detours and the ECO rounds
-----------------------------

At the final stage the worst paths ran through single gates driving nets
of 180 to 400 fF, for example a nor4_1 with one load at 369 fF. Their cells
sit on opposite sides of an engine or of an SRAM row, and the nets detour
around the engines, which block Metal1 to TopMetal1. Placement estimates do
not see that. On 1,622 sampled nets of the routed top, the ratio of
sign-off's wire capacitance to the estimates was:

==========================  ================  =================
Estimate                    all sampled nets  nets over 50 fF
==========================  ================  =================
Placement                   1.29              1.42
Global routes               1.01              1.19
==========================  ================  =================

The route stage repairs hold alone after global routing, so every setup
repair had been made on placement estimates. The top's first ECO round
(7_eco) therefore repairs on global routes straight from the final stage,
with a setup margin of 0.3 ns, and the second (8_eco) on sign-off's
extraction of the first, with the delay chains trimmed first. Each round
routes every net again. Func-mode slack at the slow and fast corners, read
on sign-off's extraction of each stage, is given below; the last column is
the sign-off run.

==================  ============  ============  ============  ============
Figure              top_route_1   6_final       7_eco         8_eco
==================  ============  ============  ============  ============
Setup WNS (ns)      -4.622        -10.04        -4.13         -2.363      
Setup TNS (ns)      -253.3        -444.1        -231.8        -64.6       
Hold WNS (ns)       -0.640        -0.51         -0.93         -0.138      
==================  ============  ============  ============  ============

3. Open
-------

The sign-off run top_eco_8 (commit 5b09ae8, stage 8_eco) still misses
setup by 2.363 ns at the slow corner in func and mbist (108 of 8,060
endpoints), hold by 0.138 ns at the fast corner (14 endpoints at the delay
SRAM data inputs), the clock pin slew limit on 8 pins (234 ps against 150),
and the slew and load limits on 50 and 17 pins (SRAM data inputs up to
2.99 ns, hold buffers driving up to 566 fF). The worst setup paths still
run through weak cells on detoured nets.

The engine's local ECO round, which keeps every wire that it does not
touch, closed the engine where whole reroutes did not (runs/engine_eco.rst).
The same round was run on the top (stages 9_eco and 10_eco) while the
sign-off run of 8_eco was in progress; section 4 gives its figures.

4. Local round on the top
-------------------------

Two local rounds (flow/lib/eco_local.tcl, stages 9_eco and 10_eco) were
run on the top after 8_eco and checked by partial sign-off runs of
parasitics, slack, electrical, clocks and antenna only, each with an output
folder of its own. No DRC, LVS or simulation was run on them, so they are
not the top's final stage.

========================  ============  ============  ============
Figure                    8_eco         9_eco         10_eco
========================  ============  ============  ============
Run                       top_eco_8     partial       partial
Cells changed, nets       -             286, 372      42, 82
routed again
Setup WNS (ns)            -2.363        -1.779        -1.663
Failing endpoints         108           81            72
Setup TNS (ns)            -64.6         -47.2         -42.2
Hold                      -0.138 ns     pass          pass
Slew, load pins over      50, 17        45, 8         38, 7
Clock pins over slew      8             not read      7
========================  ============  ============  ============

The rounds converge slowly. The worst path of 10_eco starts at the delay
bank select, whose buffer drives 391 fF with 0.65 ns of wire, and runs
through a nand3_1 into 124 fF (1.56 ns), whose repeater the repair placed
at the far end of the net. The diodes at the engine pins see slews of up to
3.9 ns, which repair_design does not count. These need edits that the
repair commands do not make (a register for the bank select near each of
its loads, a buffer beside the weak driver) or a change in the RTL that
cites this record.

5. Second pass from the placement of top_place_7
------------------------------------------------

Once the top's placement timed clk with the insertion its tree is built to
(runs/top_placement.rst, run 7, commit 80b7ebd), every later stage of the
top was run again from that placement with the committed flow and
unchanged scripts: clock tree, routing, the two ECO rounds and the two
local rounds, which are now the top's final stages (commit e2c27f0, final
stage 10_eco). The tree came out as before (trunks padded to 3.35 to
3.41 ns at the engine pins, 12 delay buffers at the register root), and
the second ECO round trimmed 29 delay buffers from the tree builder's
chains. The table gives sign-off's figures on each stage: partial runs of
slack, clocks and electrical on 8_eco and 9_eco, each with an output
folder of its own, and the complete run on 10_eco.

========================  ==============  ==============  ==============
Figure                    8_eco           9_eco           10_eco
========================  ==============  ==============  ==============
Run                       top_p7_eco8     top_p7_eco9     top_p7_eco10
                          (partial)       (partial)       (complete)
Cells changed, nets       whole reroute   169, 185        28, 53
routed again
Setup WNS (ns)            -2.920          -2.380          -1.428
Failing endpoints         78              73              56
Setup TNS (ns)            -100.3          -65.4           -45.2
Hold WNS (ns)             -0.004          +0.080          met
Slew pins over (slow)     16              29              16
Load pins over (slow)     8               6               4
Clock pins over slew      7 (360 ps)      7 (322 ps)      7 (334 ps)
========================  ==============  ==============  ==============

Against the first pass (top_eco_8 on the placement of run 6: -2.363 ns,
108 endpoints, hold -0.138 ns, 50 slew and 17 load pins), the final stage
misses setup by 0.94 ns less on half as many endpoints, meets hold, and
has a third of the slew misses. The worst paths are the same two kinds:
the delay bank select through the bank read multiplexer into the update's
peak registers, and the MBIST comparator into its fail registers. On
8_eco the first of them ran through the bank select register driving
266 fF, a buf_1 driving 316 fF (1.67 ns) and a buf_4 driving 491 fF::

    u_weight_sweep.u_spectrum_delay.bank_select[1]$_DFFE_PN0P_/Q  266.4 fF  0.918
    rebuffer21815/X (sg13g2_buf_1)                                316.4 fF  1.673
    place15866/X (sg13g2_buf_4)                                   491.5 fF  0.605
    -2.9203   slack (VIOLATED)

On 9_eco the worst path ran through a fanout buffer that the local round
had added (a buf_1 whose net came out at 404 fF once routed) and a hold
delay cell on the same path. The local rounds repair new nets on
placement estimates, so a buffer that they add can land on a long net;
the next round then sizes it. The rounds were stopped at 10_eco, as the
flow defines them, and not run further.

The same run ends OPEN. DRC (0 markers over 862 rules, the engines as
black boxes checked in their own run, density not checked), LVS,
antennas, IR drop (0.38% on VSS, 0.32% on VDD), routing, grid, crossings,
coverage and mutants (26 of 30, 15 of 20 in control) pass. Gate-level
simulation fails 11 runs on each netlist from random start seed3, all with
the signature of runs/gatesim_trace.rst. Of the 16 slew pins, 7 are
antenna diodes, 5 are pins of the weight SRAM, and 4 are the mux selects
on the tst_mode port net (up to 3.62 ns), which every mode holds constant,
so that no repair in the flow buffers it. The levels check stays open
because the engine's run ends OPEN.

The project's own checks on the final netlists (engine 10_eco, top
10_eco, commit e2c27f0, make signoff-checks): scan shift, four-state,
netlist BIST, clock-gate share (95.8%), power ratios (idle 8.4%, single
branch 77.4% of 203.3 mW) and the IR check at the review's places pass;
flat timing fails as listed in signoff/pending (insertion 6.80 ns, spread
3.25 ns, setup -1.428 ns, one hold endpoint at -0.025 ns at the fast
corner that the run with the engine views does not show).
