Power ratios and clock-gate share
=================================

1. Checks
---------

``make check-power`` runs two checks on the final netlists of both levels
(CHECK_STAGE, 7_eco by default): the share of flip-flops behind a clock
gate, and the standard-cell power of the idle and single-branch runs of the
top testbench against its full-load run. The targets are those of the
requirements: at least 90% of the flip-flops gated, idle at most 15% and
single branch at most 80% of full-load standard-cell power.

1.1 Clock-gate share
~~~~~~~~~~~~~~~~~~~~

clock_gate_share.py reads the typical Liberty for each cell's pins, its
clock pin and its kind, and the two netlists. From the clock pin of every
flip-flop it follows the driving net up through buffers, inverters and
delay cells (every one-input cell whose function is its input or its
inverse) until it meets a clock gate (sg13g2_slgcp_1 or sg13g2_lgcp_1), a
port, a constant or other logic. A flip-flop counts as gated when it meets
a gate. The top's count holds its own flip-flops, and the flat total adds
four times the engine's. The verdict is taken on the flat total. A netlist
that cannot be read, a cell with no Liberty entry, a level with no
flip-flop or a top without four engines fails the check.

1.2 Power ratios
~~~~~~~~~~~~~~~~

Each of the three runs goes through the same steps.

1. The top testbench runs on the flat gate-level netlist in Verilator, with
   the cell models of checks/cells.mk and the kit's SRAM models. A module
   bound into the bench (power_window.sv) logs each smp_start, each
   sym_start, each change of the four engines' cfg_enable and each STATUS
   read on the AHB bus, and records every change of the dut's inputs and
   outputs with its time in ps. The run must end with BENCH PASS.
2. power_window.py chooses the window from that log (table below).
3. A second Verilator build, power_replay.sv, holds only the netlist. It
   plays the recorded inputs back (clocks first, the other inputs after
   them in the same time step), dumps a VCD of the netlist over the window
   and stops at the window's end. Its outputs up to that time must equal
   the bench run's line for line, or the check fails.
4. Real and string value changes are removed from the VCD (section 4).
   OpenSTA (sta) reads the typical Liberty of the cells and SRAMs, links
   the top netlist with the engine netlist for all four engines, reads the
   functional SDC and the VCD, and reports power. Parasitics come from the
   typical SPEF of both levels under build/signoff/LEVEL/parasitics when
   both exist. Otherwise the Liberty wire-load table 200k stands in, and
   the report says so.
5. The standard-cell figure is the design total less the 20 SRAM instances,
   which are reported apart.

The bench is not traced itself, because Verilator 5.046 stops with an
internal error when it is (section 5), hence the record and replay.

The windows are chosen as below. Each window of a running state is a whole
number of 640-cycle block periods, so that it holds every step of the
schedule equally often.

=============  =========================  ============================================
Run            Bench run                  Window
=============  =========================  ============================================
full load      ``+test=workload``         from the sym_start of output block 4, the
                                          first whose sweep adapts, over up to 4 block
                                          periods of 640 cycles each, while samples
                                          still arrive and all four engines are
                                          enabled
single branch  ``+test=single_branch``    the same, from the first output block after
                                          u_eng_xb was disabled, with u_eng_xb
                                          disabled and the others enabled throughout
idle           ``+test=idle``             the longest stretch after a burst in which
                                          every STATUS read gives IDLE (code 2) and
                                          every engine is disabled, from the first clk
                                          edge after the first such read to the last
                                          one, or to the cycle before the next
                                          smp_start
=============  =========================  ============================================

At least 95% of the pins that sta counts in report_activity_annotation must
take their activity from the VCD in every run. A missing netlist, a failed
build, a run without BENCH PASS, a window that cannot be found, a VCD
without the window's end, any warning from read_vcd (a clock whose VCD
period differs from the SDC, a clock without transitions), a negative
figure in report_power, an sta session that does not finish or a report
line that is not understood fails the check.

2. Clock-gate share
-------------------

The check has been run on copies of the placed netlists (3_place, engine
MD5 dbcb6e04, top b5e1d881), on a later pair, the engine after its clock
tree (4_cts, 5569d346) with the top at 3_place (4e3d0e97), written as
"4_cts, 3_place" below, and on the final netlists (7_eco, engine e0f91fd1
from run engine_route_2, top d1eeb059 from run top_route_1) with
``make check-power`` at commit 7b5690d. The counts are listed below.

=====================  ==========  =======  =========  ======  =====================
Netlists               Level       Flops    Ungated    Share   Ungated by clock
=====================  ==========  =======  =========  ======  =====================
3_place                fdc_engine  1,831    2          99.9%   clk port 2
3_place                fdc_top     3,532    452        87.2%   clk 267, tck 135,
                                                               hclk 50
3_place                flat        10,856   460        95.8%
4_cts, 3_place         fdc_engine  1,841    2          99.9%   clk port 2
4_cts, 3_place         fdc_top     3,547    452        87.3%   clk 267, tck 135,
                                                               hclk 50
4_cts, 3_place         flat        10,911   460        95.8%
7_eco                  fdc_engine  1,841    2          99.9%   clk port 2
7_eco                  fdc_top     3,547    452        87.3%   clk 267, tck 135,
                                                               hclk 50
7_eco                  flat        10,911   460        95.8%
=====================  ==========  =======  =========  ======  =====================

The flat share passes the 90% target with about 5 points to spare. The top
alone is under 90%, because the TAP (tck) and the AHB side (hclk) have no
gates and 267 clk flip-flops sit on the ungated root, so the margin rests
on the engines. On the 4_cts engine the trace runs through the clock-tree
buffers to the root and unit gates, and gives the same ungated count as
before the tree.

3. Power ratios
---------------

``make check-power`` was run at commit 7b5690d on the final netlists
(7_eco, engine MD5 e0f91fd1 from run engine_route_2, top d1eeb059 from run
top_route_1) with the typical SPEF that sign-off extracted from the same
databases (engine 89479b80, top 8ebf247c). The bench is that of the same
commit. The report reads as below (windows in ns, power at the typical
corner, 1.20 V and 25 C).

=============  =====================  =======  ==========  ==========  =========  =========
Run            Window (ns)            Cycles   Cells (mW)  Clock (mW)  SRAM (mW)  Annotated
=============  =====================  =======  ==========  ==========  =========  =========
full load      104,298.8-123,498.8    2,560    203.46      74.89       65.21      100.00%
single branch  99,498.8-118,698.8     2,560    157.73      62.43       51.01      100.00%
idle           118,736.2-123,446.2    628      17.96       15.96       0.33       100.00%
=============  =====================  =======  ==========  ==========  =========  =========

The ratios against the targets are given below.

=========================  ========  ===========  =======
Ratio                      Measured  Target       Verdict
=========================  ========  ===========  =======
idle / full load           8.8%      at most 15%  PASS
single branch / full load  77.5%     at most 80%  PASS
=========================  ========  ===========  =======

The check ended with ``POWER PASS`` and ``pass  check-power-ratios 7_eco``
in 7 min 49 s with both Verilator builds cached. The windows are the same
as on the placed netlists (below). In idle, 15.96 of the 17.96 mW are the
clock tree between the clk port and the first gates, which has no gate of
its own. The single-branch ratio is 2.5 points under its target.

The placed netlists (3_place, engine MD5 dbcb6e04, top b5e1d881) had been
run before with ``make check-power-ratios CHECK_STAGE=3_place``. No SPEF
existed for them, so the wire load was estimated with the Liberty table
200k. They gave the figures below.

=============  =====================  =======  ==========  ==========  =========  =========
Run            Window (ns)            Cycles   Cells (mW)  Clock (mW)  SRAM (mW)  Annotated
=============  =====================  =======  ==========  ==========  =========  =========
full load      104,298.8-123,498.8    2,560    1,319.18    34.60       18.19      100.00%
single branch  99,498.8-118,698.8     2,560    961.70      28.16       15.90      100.00%
idle           118,736.2-123,446.2    628      37.06       2.90        0.33       100.00%
=============  =====================  =======  ==========  ==========  =========  =========

That gave idle 2.8% and single branch 72.9% of full load. In every run the
replayed outputs equalled the bench run's up to the window's end (6,673,
6,021 and 5,681 output changes). The full-load window covers output blocks
4 to 8 of the workload's burst, the single-branch window output blocks 3 to
7 after u_eng_xb stopped in cycle 12,693, and the idle window the 628
cycles between the two bursts of the idle scenario, in which the bench
polls STATUS and is refused two weight-bank accesses.

The 200k table gives a net of fanout one 85 um of wire (0.14 pF) and one
of fanout five 508 um (0.81 pF), several times what a placed net carries,
so its absolute figures are far too high. On the 7_eco netlists it gives
1,531.66 mW at full load against 203.46 mW with the SPEF. It is kept as
the fallback because it errs high. The same placed windows with the
Liberty table Zero (pin capacitance alone) gave 122.41 mW at full load,
92.64 mW in single branch (75.7%) and 3.12 mW in idle (2.6%).

4. Negative power on the final netlists
---------------------------------------

The first run on the 7_eco netlists gave negative power in the full-load
and single-branch windows and 4,642.95 mW in idle, so no ratio was formed.
sta warned for every clock::

    Warning 1452: clock clk vcd period -40.750 differs from SDC clock period 7.500
    Warning 1452: clock tck vcd period -217.289 differs from SDC clock period 40.000
    Warning 1452: clock hclk vcd period -54.322 differs from SDC clock period 10.000

Each period equals (6 - 104,298,750) ps divided by half the clock's
transition count (5,119 for clk), so sta read the VCD as ending at 6 ps
and starting at the window's opening. The kit's two-port SRAM model
(RM_IHPSG13_2P_core_behavioral_bm_bist_ideal) holds two real variables,
time_a and time_b, set to the simulation time at every clock of their
port, and Verilator dumps them as real value changes. OpenSTA's VCD reader
has no case for a real value. It skips the value and reads the identifier
after it as a token of its own. In the 7_eco replay, time_b of
u_eng_xa/u_bank1 has the identifier ``#6"``, so each of its 2,561 changes
reads as a time step to 6 ps. The last one falls in the window's final
step::

    181505685:r123498.75 #6"

Every change after it, and the end of the file, then stands at 6 ps, the
window length becomes -104,298,744 ps, and every transition density turns
negative. In the idle window the SRAM clocks stand still, and the 32 real
changes are the values dumped at the window's opening, so the length stays
right. Every initial value dumped after ``#6"`` then counts from 6 ps, and
duty cycles far above one drove sequential internal power to 4.39 W. The
fault was reproduced with the same replay build on copies of the 7_eco
netlists (full load -283.21 mW without SPEF, -61.29 mW with it).

The identifiers follow the number of signals, which is why the placed
netlists showed no warning. Of the 32 real identifiers in the 7_eco VCD,
``u5"`` and ``16"`` also start with a value character, so those changes
were read as transitions of ``5"`` and ``6"``, two other signals.

The replay's VCD now loses every real and string value change before sta
reads it (81,952 in the full-load window, 61,472 in single branch and 32 in
idle). OpenSTA has no use for them, and nothing else in the file changes.
Because the warnings were printed and then ignored, power.tcl now fails on
any line from read_vcd other than its pin count, and on any negative figure
in report_power. The table below compares the full-load runs before and
after the fix.

==========================  ============  ===========  ===========
Full load, 7_eco            Parasitics    Before (mW)  After (mW)
==========================  ============  ===========  ===========
standard cells              200k table    -283.21      1,531.66
SRAMs                       200k table    -0.89        65.21
standard cells              typical SPEF  -61.29       203.46
SRAMs                       typical SPEF  -0.89        65.21
==========================  ============  ===========  ===========

Sign-off's own power check reports 176.9 mW for the top's workload, of
which 152.3 mW are macros, the four engines among them as their Liberty
model. It is therefore not comparable with the flat figures here.

5. Getting the activity out of Verilator
----------------------------------------

The first builds traced the bench and the netlist together. Verilator
5.046 stopped in the bench, on a forked task call::

    %Error: Internal Error: tb/fdc_top_tb.sv:1420:13: ../V3Localize.cpp:210: AstVarRef not under function

With ``-fno-localize`` it crashed instead (``Verilator internal fault``).
A configuration file with ``tracing_off`` for the bench files let one
build through, but two faults then showed in the annotation. Verilator
leaves out every name that starts with an underscore, and most of the
synthesized cells and nets are called ``_12345_``, so ``--trace-underscore``
is needed. The cells of the top itself, which Verilator inlines into the
untraced bench instance, were not traced at all, while the engines, kept as
modules of their own, were. After the next change of the bench the same
internal error came back with ``tracing_off`` in place, also with the top
netlist in a wrapper of its own, without ``--trace-underscore`` and with a
plain ``$dumpvars``.

The bench is therefore no longer traced. It records the dut's ports, and a
separate build of the netlist alone replays them with tracing on. The
replay's outputs are compared with the bench run's over the whole run up
to the window's end. The annotation in the full-load run went as below.

========================================================  ===============
Build                                                      Pins from VCD
========================================================  ===============
bench and netlist traced, tracing_off for the bench        22.66%
same, with ``--trace-underscore``                          73.83%
replay of the recorded ports, netlist alone                100.00%
========================================================  ===============

6. Seen to fail
---------------

Each part of the check was run once on a bad input and failed. The first
trace of the placed netlists (section 5) annotated too few pins::

    FAIL  full load: activity on 22.66% of the pins, under 95%
    POWER FAIL

A copy of the engine netlist with the 1,115 clock pins on clk_datapath moved
to the clk port failed the clock-gate share::

    fdc_engine                     1831      718     1113    39.2%     32        0
    CLOCK_GATES FAIL flat share 54.8% against at least 90%

The ratio step was given the three summaries with the full-load result
standing in for idle, and then with the single-branch summary removed::

    FAIL  idle / full load 100.0% over 15%
    FAIL  single: result incomplete (cannot read .../single.summary: ...)

A netlist copy with the enable of every clock gate of both levels tied high
(123 gates) failed every bench run, because synthesis moves the enables of
register groups into their clock gates, so the check took no activity from
it::

    FAIL  power window: build/checks/power_gates_open/full.log has no BENCH PASS line, so its activity is not used

One bad input did not fail the check. A copy of the engine netlist with the
root and datapath clock gates tied open still passes every bench run, and
raised idle power from 37.06 to 79.13 mW, or 6.0% of full load, which is
inside the target. The engines' own gates thus account for about half of
the idle figure's margin, and a fault in them alone would not show here.

A copy of the top netlist with the cfg_enable pin of all four engines tied
high passes every bench run, but leaves no window for the single-branch and
idle runs::

    FAIL  power window: u_eng_xb is never disabled while the other engines run
    FAIL  power window: no stretch of STATUS reads of IDLE after a burst lasts 128 cycles with every engine disabled

With the default stage of that time, before the flow had written
6_final.v, both checks failed on the missing file::

    FAIL  clock-gate share: cannot read netlist build/fdc_engine/6_final.v: [Errno 2] No such file or directory: 'build/fdc_engine/6_final.v'
    FAIL  power: netlist build/fdc_engine/6_final.v missing

The corrected power.tcl was given the full-load VCD of the 7_eco replay
with its real value changes left in, and stopped at read_vcd::

    Error: power.tcl, 102 read_vcd: Warning 1452: clock clk vcd period -40.750 differs from SDC clock period 7.500

A scratch copy of power.tcl that prints the read_vcd warnings instead of
failing on them was given the same VCD, and stopped at report_power::

    Error: power_nowarn.tcl, 151 report_power: Sequential reads -9.350137e-03

7. Not checked
--------------

Only the typical corner is analysed. The SRAM figures come from the kit's
typical Liberty and are left out of the ratios. Glitches are not counted,
since the simulation has no delays. The idle figure covers 628 cycles
between two bursts of one scenario, with the bench's register traffic in
them. The single-branch window lies in the first burst of its run, and the
run's second burst is not measured.

The placed-netlist figures of section 3 were taken before the VCD filter.
Their runs gave no read_vcd warning, so no real identifier started with
``#`` there, but whether one started with a value character and moved a
few transitions is not known, since those VCDs are gone. They have not been
run again.

The check needs from the flow build/fdc_engine/7_eco.v and
build/fdc_top/7_eco.v, with the engine's ports unchanged and the engine
instances named u_eng_xa, u_eng_xb, u_eng_ifft and u_eng_err, and, for
extracted parasitics, the typical SPEF of both levels as
build/signoff/fdc_engine/parasitics/typ_1p20V_25C.spef and
build/signoff/fdc_top/parasitics/typ_1p20V_25C.spef, the engine's written
for the engine alone so that it can be read under each instance path.

Final stages of the second pass
-------------------------------

``make check-power`` was run again at commit 5b09ae8 on the final
netlists of the second pass, engine 10_eco (run engine_eco_10) and top
8_eco (run top_eco_8), with the typical SPEFs of those sign-off runs. Every
run annotated all pins and read_vcd gave no warning. Full load came out at
203.5 mW of standard-cell power, idle at 8.5% of it and single branch at
77.4%, against at most 15% and 80%, so the check passes. The clock-gate
share is unchanged at 95.8% (engine 99.9%, top 87.3%).

Final stages of the third pass
------------------------------

``make check-power`` ran again at commit e2c27f0 on engine 10_eco (run
engine_eco_10) and top 10_eco (run top_p7_eco10), with the typical SPEFs
of those sign-off runs. Every run annotated all pins. Full load came out
at 203.3 mW of standard-cell power, idle at 8.4% of it and single branch
at 77.4%, so the check passes. The clock-gate share is unchanged at 95.8%
(engine 99.9%, top 87.3%).
