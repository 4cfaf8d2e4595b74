Top placement: first two runs
=============================

The top was placed at full size with the four engines from the engine's
abstract and timing models (one corner per session, written from the placed
engine, so its internal delays rest on placement parasitics and are
estimates) and the four single-port SRAMs in the band. Synthesis gave 36,517
cells (475,773 um2) with 3,263 flip-flops and 90 clock gates. That is more
than twice the planned 16,000 instances, though within the 1.5 x 32,000
logic cells that the limits allow.

The first run timed test mode as free in the flow's own mode. It then timed
the reset pins through the test-mode reset bypass into every register, and
repair spent its effort there::

    u_registers.u_frame_err_sync.u_request_sync.meta$_DFF_PN0_/RESET_B    7.16    8.25   -1.09 (VIOLATED)

Test mode is constant in every sign-off mode (0 in func and mbist, 1 in
shift, where the reset pins are held too), so the flow's mode now holds it
at 0 at both levels. The scan enable stays free.

The table compares the two runs. Slack is in the flow's mode at the slow
corner (hold at the fast corner), with ideal clocks.

===========================  ===========  ===========
Figure                       Run 1        Run 2
===========================  ===========  ===========
Engine gap and data pins     middle       west end
Test mode in the flow        free         held at 0
WNS (ns)                     -2.653       -2.171
TNS (ns)                     -143.37      -54.78
Hold (ns)                    -0.425       -0.528
Trial route overflow         14,827       15,975
Placed cell area (um2)       n/a          548,439
===========================  ===========  ===========

Every path that still fails ends in the sweep's shared multipliers, in one
stage from the operand registers to the product registers::

    Startpoint: u_weight_sweep.u_products.right_b[0][40]$_DFFE_PP_
    Endpoint: u_weight_sweep.u_products.product_b[0][95]$_DFFE_PP_
    -2.171   slack (VIOLATED)

The engine's butterfly multipliers met timing only after their products
were split in two stages, and these need the same before the top can close.
That is an RTL change.

The trial global route overflows over the south-row engines in both runs,
mostly on the engines' BIST status nets, the delay banks' write data and
capture registers and the sequencer's counters. The engines block Metal1 to
Metal5 over their whole area, so those wires are not routable where the
global router put them. Moving the engines' data pins from the middle to
the west end (the side margins) did not change the total. The router takes
a long detour around an engine as rarely as it does around a bank inside
the engine, and this stays open for the routing stage.

The floorplan and scan check passed on the placed top: macros on their
planned sites and orientations, channels of 49.92 um, no cell within 6 um
of a macro, pins on their edges, every supply pin connected, TopMetal2 with
no pair of lines under 5 um apart (57 lines), 3,263 scan flip-flops in four
chains (1,478 and 1,477 on clk, 165 on hclk, 143 on tck, the falling-edge
TDO register last on its chain). The early sign-off run on the synthesized
netlist passed lock, sdc, constrained and exceptions. Clock tree, routing,
IR drop and sign-off timing were not run.

Top placement: runs 3 and 4
===========================

Run 3 placed the top after the RTL changes that moved each shared sweep
multiplier to a carry-save Booth tree and registered the slicer's gains
(commits 372353e to d8bc17e). The flow's own mode still timed the scan
enable at the 7.5 ns period, and its worst endpoints were the engines'
scan_en pins (-1.663 ns). Placed timing was then read again in each sign-off
mode, one session a mode (flow/lib/mode_timing.tcl, make fdc_top-modes)::

    == fdc_top 3_place func
    worst slack max -0.917
    tns max -17.107
    u_sequencer.eng_enable[1]$_DFF_PN0_/D          6.85    7.77   -0.92 (VIOLATED)
    u_weight_sweep.u_products.sum_b_q[4]$_DFFE_PP_/D   6.79    7.66   -0.86 (VIOLATED)
    u_weight_sweep.u_update.step_a_i[12]$_SDFFCE_PN1P_/D   6.90    7.74   -0.84 (VIOLATED)

Run 4 held the scan enable at 0 in the flow's mode before the clock tree,
so that placement repair would work only on the paths that func times. It
came out worse, at -1.879 ns in func. Its worst paths are the sum stage of
the sweep multipliers, where the final adder is a ripple chain of about 30
nand2 stages::

    Startpoint: u_weight_sweep.u_products.partial_sum_b[3]$_DFFE_PP_
    Endpoint:   u_weight_sweep.u_products.sum_b_i[32]$_DFFE_PP_
       0.753    3.563 ^ _34987_/Y (sg13g2_o21ai_1)
       ... nand2_2, nand2_1 pairs to 8.828 ...
      -1.88 (VIOLATED)

The synthesis script maps adders to a Kogge-Stone tree, but the general ABC
pass of the fine step maps them again into ripple chains. A scratch
synthesis of the sweep with that pass turned off gave a 25-bit add of
1.49 ns against 2.91 ns. That change to flow/lib/synth.tcl is the next run;
it was not made in this one. Run 4's constraint change was taken back, so
the committed flow repeats run 3.

The table gives both runs. Slack is in func at the slow corner with ideal
clocks and placement parasitics; hold is at the fast corner.

===========================  ===========  ===========
Figure                       Run 3        Run 4
===========================  ===========  ===========
Scan enable in flow mode     free         held at 0
WNS, flow mode (ns)          -1.663       -1.879
WNS, func (ns)               -0.917       -1.879
TNS, func (ns)               -17.11       -47.63
Hold, fast (ns)              -0.403       -0.407
Trial route overflow         26,429       not run
===========================  ===========  ===========

Run 4's trial route was stopped after the placed database had been saved.
Neither run meets the -0.375 ns placement target. The trial route overflow
rose from 15,975 to 26,429 with the new RTL, over the south-row engines as
before.

Top placement: run 7
====================

Runs 5 and 6 (runs/top_route.rst) placed the top in the derived outline
and reached -0.672 ns in func, on paths from u_eng_err's out_data across
the die into the sweep's operand registers. The engine's timing model puts
the engine's own clock tree path (max_clock_tree_path, 3.327 ns in the
slow model of engine_eco_10) inside each arc from clk, and the placement
timed the top's clock as ideal with no latency. Paths out of the engines
then carried that tree on the launch side only, while the top's tree is
built to delay its registers by the same amount (flow/fdc_top/clock.tcl).

Run 7 gives clk that insertion before the tree (flow/fdc_top/flow.sdc and
constraints.sdc, from the engine model's figure): the top's registers and
SRAMs at 3.327 ns and the engine pins at none. Sign-off and every stage
after the tree time the propagated clock and do not read it. The same
placement database of run 6, read again with the engine views of
engine_eco_10, gave -0.663 ns without the latency and -0.446 ns with it;
the one path left then ran from the clk reset synchronizer through buf_1
repeaters into the engines' rst_n, which the placement had not repaired
because it saw it with 3.3 ns to spare. Run 7 places again with the
latency in, so that repair sees the same paths::

    == fdc_top 3_place func
    worst slack max 0.050
    tns max 0.000
    worst slack min -2.775

    Startpoint: u_weight_sweep.u_spectrum_delay.bank_select[0]$_DFFE_PN0P_
    Endpoint: u_weight_sweep.u_update.peak_b[0]$_DFFE_PP_
       3.327    3.327   clock network delay (ideal)
      ...
       0.050   slack (MET)

The table gives both runs, in func at the slow corner with placement
parasitics, scan flip-flops, clock gates, 5% OCV and the 225 ps
uncertainty; hold is at the fast corner.

===========================  ===========  ===========
Figure                       Run 6        Run 7
===========================  ===========  ===========
Latency of clk before tree   none         3.327 ns
WNS, func (ns)               -0.672       +0.050
TNS, func (ns)               -7.947       0.000
WNS, mbist (ns)              n/a          +0.050
WNS, shift (ns)              n/a          +5.924
Hold, fast (ns)              -0.370       -2.775
Trial route overflow         0            0
===========================  ===========  ===========

The hold figure at placement is not a target: the latency is the slow
model's, so at the fast corner it holds the top's registers 3.3 ns after
the engine pins where the tree gives them less, and hold is repaired after
the tree with the propagated clock. The worst setup path is now inside the
top, from the delay bank select through 22 cells into the update's peak
registers, with 50 ps to spare at placement; the same path bound the top
after routing in top_eco_8, where its nets detour around the SRAM rows.
