.. ===========================================================================
.. fanout_mend.rst    The top's clock balance within the fanout limit
.. ===========================================================================

The top's clock balance within the fanout limit (fanout_mend)
=============================================================

The top's 14_eco of the development run skew_mend (runs/skew_mend.rst)
failed sign-off on one check, electrical: the clock balance of its third
local round had moved far clk loads onto clock buffer nets that already
had eight loads (clktop_x414/X 12, clktop_x468/X 10, clktop_x486/X 9,
against the library's limit of 8). This run redoes the top's local rounds
11_eco to 14_eco from rtl_fix_2's 10_eco with the balance bounded, and
signs both levels off on the result.

It is a development run in the working build folder, not a release run
from a fresh clone. The engine's stages and views are rtl_fix_1's (made at
b147ec0). The top's stages up to 10_eco are rtl_fix_2's (9_eco and 10_eco
made at b026603); the edits of this run are gated to 11_eco and later, so
those rounds are what the run's commits make from the same 8_eco. 11_eco
to 14_eco ran with the code of 8e3847a (threads 4, and 8 for the rounds),
after a first pass at ff228b6 that was not kept (section 2).

1. Changes
----------

- Fanout bound (ff228b6): a clock buffer net takes a moved load only while
  it has fewer than eight loads, antenna diodes not counted; the capture
  clock move of 14_eco keeps the same bound. With the bound alone, a dry
  run of the balance on rtl_fix_2's 10_eco fed one far load of nine, since
  every buffer of the right gating within 150 um already had eight.
- Siblings (ff228b6): a full source serves through a new buffer of its own
  kind beside it, on its input net where that net has room, and later
  loads may share it. The dry run then made the same eight moves as
  skew_mend: _74745__clone2 and clone4 through a buf_8 beside clktop_x468
  (on u_cg_sweep.u_gate_clone18_net, which had one load), _74745__clone3
  through a buf_8 beside clktop_x486, and the four SRAM clock feeds
  through a buf_16 beside clktop_x414 (on clktop_w386_net, which had
  seven).
- No register sized (8e3847a): from 11_eco on, the flip-flop and latch
  cells are dont_use for the rounds' repairs (section 2).

2. First pass, not kept
-----------------------

11_eco to 14_eco at ff228b6 met the fanout limit, but 14_eco's setup
repair (margin 0.2 ns) sized u_weight_sweep.u_spectrum_delay.captured[0][145]
up to sdfrbpq_2, and the detailed placement moved it 90 um, from
(1843, 179) to (1903, 149), away from its clock gate _74747__clone7. The
gate's net then carried 0.040 pF of wire instead of 0.005, its edge slowed
to 0.316 ns, and the register launched 0.17 ns later. No round reads the
last round's extraction, and sign-off's extraction of that 14_eco read
setup -0.107 ns at u_weight_sweep.u_products.right_b[0][50] (flat timing
the same, spread 0.882 ns). Its sign-off was stopped. Holding the
registers dont_touch for the repairs stopped 11_eco's setup repair with
RSZ-3009 (it buffers register outputs); making the register cells
dont_use for the repairs leaves the registers where they stand.

3. Rounds
---------

Worst setup and hold slack (ns) on sign-off's extraction of each stage
(func, slow and fast, the top with the engine models):

========  =================  ==============================================
Stage     Setup / hold       Edits
========  =================  ==============================================
10_eco    -0.259 / +0.074    (rtl_fix_2)
11_eco    -0.156 / +0.077    clock balance: 8 far loads on nets of their
                             own, through three siblings (section 1) and
                             clk_sink_buf_1 through 2 buf_16 from
                             clktop_x432_net; 2 MBIST registers behind a
                             buf_2; 3 weak drivers, 1 load buffer
12_eco    -0.035 / +0.077    3 weak drivers
13_eco    -0.110 / +0.077    1 weak driver (place24783 sized to buf_16)
14_eco    +0.145 / +0.077    u_weight_sweep.u_products.right_b[0][50]'s
                             clock pin moved from _74743__clone29_net to
                             _74743__clone6_net (19 um), as in skew_mend;
                             1 weak driver (captured[0][83]/Q)
========  =================  ==============================================

No clk net of 14_eco has more than eight loads (a database walk over
every net whose name holds clk). The final stage holds 46,203 cells,
fillers, taps and antenna diodes aside.

4. Sign-off
-----------

fdc_engine: signoff run --record at ff228b6 on rtl_fix_1's 10_eco,
unchanged: SIGNOFF PASS, 29 checks, setup +0.143 ns, hold +0.081 ns; its
figures in runs/signoff.csv did not change.

fdc_top: signoff run --record on 14_eco, from 16:41 to 17:30 UTC, in the
working tree of 8e3847a with signoff/pending's electrical row taken out
(sign-off's electrical check had asked for that in a stopped run, since
nothing fails under it; the edit is committed with this record). The
verdict line:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 76 s
   PASS  lvs          11 of 11 items passed, 684 s
   SIGNOFF PASS fdc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

=====================================  ===============  ===============
Figure                                 skew_mend        fanout_mend
=====================================  ===============  ===============
Fanout over 8 (electrical)             3 clock pins     none
Setup slack, every mode and corner     +0.155 ns        +0.145 ns
Hold slack, every mode and corner      +0.081 ns        +0.082 ns
Worst clock pin slew, typical          119.93 ps        119.93 ps
Port skew at the clk port registers    0.115 ns         0.113 ns
Placed cells (sign-off's count)        47,347           47,355
Cell area                              679,607 um2      679,743 um2
Power, workload, typical               146.01 mW        146.04 mW
IR drop                                0.34% (4.05 mV)  0.34% (4.05 mV)
DRC                                    clean, 4,087 s   clean, 2,978 s
LVS                                    pass             pass
=====================================  ===============  ===============

An earlier sign-off of this 14_eco was stopped: make had kept skew_mend's
GDS, since the stage's database was named with make -o, and LVS found
the GDS and the database apart (1,949 shapes, 154 cells). The GDS was
streamed again from 14_eco before the run above.

5. Flat timing
--------------

make check-flat-timing at 8e3847a on the engine's 10_eco and the top's
14_eco with sign-off's extraction (every mode; the modes read the same
clock figures). It fails on the arrival spread alone:

==========================  ========  ===========  ============
Figure                      Limit     skew_mend    fanout_mend
==========================  ========  ===========  ============
Insertion, latest sink      5.1 ns    3.927 ns     3.916 ns
Arrival spread              0.7 ns    0.863 ns     0.854 ns
Skew on timed pairs, setup  0.7 ns    0.574 ns     0.564 ns
Skew on timed pairs, hold   0.7 ns    0.584 ns     0.574 ns
Pairs across the boundary   0.7 ns    0.430 ns     0.432 ns
Arrival spread, fast        0.7 ns    0.450 ns     0.439 ns
Setup / hold, flat          0 ns      +0.143 /     +0.143 /
                                      +0.081 ns    +0.081 ns
==========================  ========  ===========  ============

The earliest sinks are u_mbist.bist_done[11] and engine_results (3.062
ns, behind their buf_2); the latest are
u_weight_sweep.u_spectrum_delay.captured[0][128] to [139] (3.916 ns)
under _74747__clone2, whose net had no clock buffer of its gating within
150 um. The engine alone spans 0.713 ns, so the spread stays over 0.7 ns
without a change inside the engine (signoff/pending, flat_timing).

6. Own checks
-------------

Each target of make signoff-checks was run alone, one after another, at
8e3847a on the engine's 10_eco and the top's 14_eco; the first four
during the top's sign-off, the others after its extraction and IR steps
had written their files:

======================  =======  ==============================================
Check                   Result   Figures
======================  =======  ==============================================
check-scan-shift        pass     2 engine and 12 top chains, 403 reset nets
check-four-state        pass     no X on the control outputs at either level
check-netlist-bist      pass     20 of 20 SRAMs, 6,024 clk cycles
check-sram-enable       pass     none in idle, none of u_eng_xb's banks in
                                 single branch
check-flat-timing       fail     arrival spread 0.854 ns (section 5)
check-engine-model      pass     0.017 ns pessimistic to 0.018 ns optimistic
check-ir                pass     top 0.34% VSS, 0.29% VDD; engine 0.05%
check-tm2               pass     0 violations, closest 5.3 um
check-power             pass     idle 6.0%, single branch 76.5%, 165.6 mW of
                                 standard cells at full load; 95.6% gated
======================  =======  ==============================================

Excerpt of check-engine-model's summary (differences are model slack
minus flat slack in ns; shift and mbist give the same bounds, shift with
220 timed inputs and 204 outputs on setup, 220 inputs on hold):

::

    mode   check  direction  pins  timed      min   median      max  most optimistic pin (flat, model)
    func   setup  input       248    216   -0.017   -0.014   -0.012  u_eng_ifft/in_addr[5] (5.513, 5.501)
    func   setup  output      204    196   -0.002    0.013    0.018  u_eng_xa/ctl_busy (1.761, 1.779)
    func   hold   input       248    224    0.004    0.004    0.007  u_eng_xb/out_en (0.810, 0.818)
    func   hold   output      204    204   -0.005   -0.004    0.001  u_eng_err/ctl_overrun (1.116, 1.117)
    engine model: PASS

The check's per-pin table gives the smallest flat slack across the engine
pins: setup +0.322 ns at u_eng_xa/out_data[22] (func and mbist, slow) and
hold +0.340 ns at u_eng_ifft/ctl_done (fast, every mode). The most
pessimistic pin is u_eng_xb/bist_start (setup into the engine, -0.017 ns).

make views wrote the hand-off views of both levels from the engine's
10_eco and the top's 14_eco at 8e3847a. The layout picture is
runs/img/fdc_top_14_eco.png.
