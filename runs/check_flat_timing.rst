Flat timing across the hierarchy: development runs
==================================================

``make check-flat-timing`` links fdc_top flat with all four engines as the
engine's own netlist and times it in OpenSTA, one session per corner and
mode (slow and fast, func, shift and mbist). Sign-off times the top with the
engine's Liberty model, so its slack leaves out paths inside the engines and
its clock figures count only the top's own registers. This flat view is
therefore the only place where hold and skew across the engine boundary are
seen, and the only measure of the clock targets over both levels.

Each session reads the corner's cell and SRAM Liberty, the engine's netlist
and then the top's, the top's SPEF, and the engine's SPEF once per copy
with ``-path u_eng_xa``, ``u_eng_xb``, ``u_eng_ifft`` and ``u_eng_err``. It
then reads the top's SDC of the mode with the clock tree marked as built,
so every clock is propagated. By default the netlists are sign-off's
``build/signoff/<level>/layout/final.v`` (``FLAT_SOURCE=signoff``), and
``FLAT_SOURCE=flow`` reads ``build/<level>/$(CHECK_STAGE).v`` instead. The
parasitics are always sign-off's ``build/signoff/<level>/parasitics/<corner>.spef``,
where the corner is ``slow_1p08V_125C`` or ``fast_1p32V_m40C``. Those are
the kit corners that signoff names its files after. No sign-off run has
extracted parasitics yet, so the names are not confirmed by a file.

The figures and their limits are listed below. The check fails when any
figure misses its limit, and also on a missing input, a crash, a log line
other than the script's own, or an item absent from a session's summary.

=======================  =============================================  ======
Figure                   Definition                                     Limit
=======================  =============================================  ======
Unlinked instances       leaf instances without a Liberty cell          0
Engines linked           engines linked as netlists, equal cell counts  4
SPEF coverage            annotated drivers per level (top, each copy)   100%
Setup and hold WNS, TNS  one path per endpoint, all path groups         0 ns
Cross WNS, TNS           the same, through any engine pin               0 ns
Insertion delay          latest clk arrival at a sink                   5.1 ns
Arrival spread           latest minus earliest clk sink                 0.7 ns
Launch-to-capture skew   capture minus launch latency, per endpoint     0.7 ns
=======================  =============================================  ======

The sinks are every register and SRAM clock pin clocked by clk in both
levels, SRAM ports A_CLK and B_CLK included (10,639 pins in run 2, of which
1,849 lie in each engine). A sink's latency is taken midway between its early and late
arrival. The 5% derates of the SDC are symmetric, so that is the underated
latency. It includes the SDC's driving cell at the clk port. Tie cells and
inputs without a load are excused from the SPEF coverage and counted
apart. The summary lands in ``build/checks/timing/run/summary.txt`` and the
worst paths, those across an engine boundary apart, in one ``.rpt`` per
session.

Development runs
----------------

Routed data did not exist during this work. The check was developed on
copies of the flow's placed netlists with parasitics that OpenROAD
estimated from placement (``estimate_parasitics -placement -spef_file``),
through ``make check-flat-timing-dev``. That target uses the same sessions,
marks every summary as a development run, and ends with ``NO VERDICT`` and
a non-zero status, so it can never print PASS. ``make
check-flat-timing-dev-copy FLAT_STAGE_TOP=3_place FLAT_STAGE_ENGINE=4_cts``
takes the copies.

The top's clock was not built in either run, so clk reached the top's
3,243 sinks through one unbuffered net and the clock figures are tens of
nanoseconds. They show that the sessions work end to end, and nothing
about the design. The table gives the slow corner in func mode.

==========================  =================  =================
Figure                      Run 1              Run 2
==========================  =================  =================
Top netlist                 3_place (21:49)    3_place (23:01)
Engine netlist              3_place            4_cts
SPEF coverage, every level  100.000%           100.000%
Setup WNS (ns)              -25.866            -18.225
Hold WNS (ns)               -38.615            -24.938
Cross setup WNS (ns)        -19.587            -14.812
Cross hold WNS (ns)         -38.615            -11.726
Insertion max (ns)          52.570             27.353
Arrival spread (ns)         46.553             21.947
Time per session            about 47 s         about 65 s
==========================  =================  =================

Three faults of the script were found and fixed on the way. The first full
session crashed with a segmentation fault after the slack step. OpenSTA
frees the paths of one ``find_timing_paths`` when the next one runs, and
the script had kept four sets before reading them. Each set is now reduced
to its figures before the next is asked for. The second was a negative
coverage (-89.6%) on a wrong SPEF. ``report_parasitic_annotation`` lists
the missing loads of a partly annotated driver under it, indented by two
spaces, and those had been counted as drivers. The third was in the make
target, whose SPEF names had expanded to an empty corner.

The top's and the engine's parasitics join at the engine pins as they
should. The net from ``u_sample_in.xb_in_valid`` into ``u_eng_xb/in_valid``
carries 0.0950 pF of wire in the flat session, the sum of the top's
0.0940 pF and the engine's 0.0010 pF::

    Net u_sample_in.xb_in_valid
     Wire capacitance: 0.0950-0.0950
     Hierarchical pins
      u_eng_xb/in_valid input

The midpoint latency agrees with OpenSTA's own derated figures. In run 2
``report_clock_latency`` gave 28.721 ns late and 5.135 ns early at the
latest and earliest sinks, which are 1.05 and 0.95 times the 27.353 ns and
5.406 ns in the summary.

Seen to fail
------------

Each bad input below was given to one slow func session, or to the make
target itself, and the summary failed with a non-zero status.

=====================================  ===============================================
Bad input                              Result
=====================================  ===============================================
Make target before sign-off extracts   every session stops on ``missing input`` for
                                       both SPEFs, FAIL (30 items)
Top SPEF given as the engine's         711,084 ``not found`` warnings, engine
                                       coverage 7.705%, top 99.522%
Stale engine SPEF (3_place on 4_cts)   315,752 ``not found`` warnings, engine
                                       coverage 7.866%
Top netlist given as the engine's      ``module fdc_engine not found``, 4 unlinked
                                       instances, 0 of 4 engines linked
=====================================  ===============================================

Runs on routed data
-------------------

The check has run on three pairs of sign-off runs, each ending in FAIL.
The slow corner in func mode is given below (the fast corner in brackets
where it decides).

==============================  ===============  ===============  ===============
Figure                          top_route_1 and  top_eco_8 and    top_p7_eco10 and
                                engine_route_2   engine_eco_10    engine_eco_10
==============================  ===============  ===============  ===============
Setup WNS (ns)                  -4.622           -2.363           -1.428
Hold WNS (ns)                   -0.640           -0.018 (-0.138)  +0.050 (-0.025)
Across the boundary, setup      -0.512           -0.813           -0.126
Across the boundary, hold       -0.032 (fast)    +0.501 (+0.103)  +1.074 (+0.170)
Insertion max (ns)              8.83             6.48             6.80
Engine clock entry (ns)         3.45 to 3.69     2.33 to 2.79     2.36 to 2.79
Arrival spread (ns)             4.11             2.96             3.25
Skew on timed pairs (ns)        2.20             2.19             2.19
Skew across the boundary (ns)   1.94             0.93             1.04
==============================  ===============  ===============  ===============

The third pair is the top laid again from the placement of top_place_7
(runs/top_eco.rst, section 5), checked at commit e2c27f0. Its one hold
miss (-0.025 ns at the fast corner, u_sample_in.port_tag[1]) does not
show in the top's sign-off run, which times the engines by their views.
It starts at the input port smp_tag[1], whose budget counts from the
register nearest the mean clock arrival; in the flat run that mean also
covers the engines' registers, and the reference clock path runs down the
trunk of u_eng_xa, so the input budget moves against the top's own run.

The second pair follows the top's new clock tree (runs/top_eco.rst). The
earliest sink is an engine SRAM clock pin, which the engine clocks ahead of
its registers on purpose, and the latest a register of the weight sweep.

Any tool warning fails the check, which is strict on purpose. A routed
netlist may bring cells without a Liberty view (filler or decap kept in
the netlist), which would show as unlinked instances. The skew figure
follows the worst path to each endpoint, so a pair with larger skew but
more slack to the same endpoint is not seen there. The arrival spread
covers every sink regardless.
