.. ===========================================================================
.. integration.rst    Chip integration notes for Rionegro-FDC
.. ===========================================================================

==================================
Rionegro-FDC integration notes
==================================

Rionegro-FDC is delivered as one hard macro, fdc_top, of
3,849.60 x 2,566.62 um in IHP SG13G2 (the outline fixed at RTL freeze). It contains four copies of the hardened
transform engine fdc_engine and four single-port SRAMs of its own. The chip
connects its core clock at the southwest corner, the sample stream on the
west edge, the FEC decoder on the east edge, AHB-Lite and test on the south
edge, and its TopMetal2 supply trunk to ten taps on the north edge. The ports
and registers are specified in the Rionegro-FDC interface document.

1. Clocks
=========

The three clocks are asynchronous to each other. Their sources and rates are
listed below.

+-------+------+------------+------------+-----------------------------------+
| Clock | Pin  | Mission    | Shift mode | Source                            |
+=======+======+============+============+===================================+
| clk   | clk  | 133.33 MHz | 25 MHz     | modem clock generator, beside the |
|       |      |            |            | southwest corner                  |
+-------+------+------------+------------+-----------------------------------+
| hclk  | hclk | 100 MHz    | 25 MHz     | AHB fabric                        |
+-------+------+------------+------------+-----------------------------------+
| tck   | tck  | 25 MHz     | 25 MHz     | tester or board JTAG chain        |
+-------+------+------------+------------+-----------------------------------+

The clk tree inside the macro is specified for an insertion delay of at
most 5.1 ns from the corner pin to every register and SRAM clock pin, with
a skew of at most 0.7 ns. The figures below are those of the layout from
which the hand-off views are written: the engine's 10_eco of the
development run rtl_fix_1 and the top's 14_eco of the development run
fanout_mend (runs/fanout_mend.rst), by flat timing of both levels (make
check-flat-timing) at the slow corner, in ns from the clk pin. The
insertion and the skew on timed pairs are met; the arrival spread is not.

+------------------------------------------+-----------+
| Figure                                   | Slow (ns) |
+==========================================+===========+
| Engine clk pins                          | 1.764 to  |
|                                          | 1.773     |
+------------------------------------------+-----------+
| Latest sink (u_weight_sweep.             | 3.916     |
| u_spectrum_delay.captured[0][132])       |           |
+------------------------------------------+-----------+
| Earliest sink (u_mbist.bist_done[11])    | 3.062     |
+------------------------------------------+-----------+
| Arrival spread over every clk sink       | 0.854     |
+------------------------------------------+-----------+
| Skew on timed pairs                      | 0.574     |
+------------------------------------------+-----------+
| Skew on timed pairs across the engines'  | 0.432     |
| boundary                                 |           |
+------------------------------------------+-----------+

The chip tree should drive the clk pin so that the front end and the
decoder see the same latency as the macro's registers. No clock leaves the
macro.

2. Resets
=========

rst_n, hresetn and tst_trst_n are active low and may be asserted at any time
without a clock. Each is released through a synchronizer in its own domain,
which leaves reset on the second rising edge of its clock after the pin
rises. The sequence at power-up is given below.

1. Hold rst_n, hresetn and tst_trst_n low, with tst_mode and tst_scan_en low.
2. Start clk and hclk, and keep both resets low for at least 40 ns with the
   clocks running. tst_trst_n needs at least 160 ns with tck running.
3. Release rst_n and hresetn in either order.
4. The AHB-Lite slave holds ahb_hreadyout low until it has left reset, two
   hclk cycles after hresetn rises. No transfer may address the slave while
   hresetn is low or in those two cycles, unless the fabric's HREADY follows
   ahb_hreadyout, so that the first transfer waits until then.
5. In mission mode hold tst_trst_n low, or release it with tck running and
   tst_tms high.

A reset of one domain alone is allowed at any time. Its effect on the other
domains is given in the specification (section 6.2). After rst_n alone the
weights are kept, but the state is OFF and STATUS.LOADED is clear, so
software passes through LOAD again before traffic resumes.

3. Pins
=======

3.1 Edges and order
-------------------

The pins are placed on the edges, spans and layers listed below, evenly
spread within each span in the order given. Bus bits run from bit 0 upward
in the direction of the span.

+-------+---------------------+-----------+------------------------------------------------------------+
| Edge  | Span (um)           | Layer     | Order                                                      |
+=======+=====================+===========+============================================================+
| west  | y = 40.32 to 460.32 | Metal3    | smp_a_i, smp_a_q, smp_b_i, smp_b_q, smp_start, smp_tag,    |
|       |                     |           | smp_valid                                                  |
+-------+---------------------+-----------+------------------------------------------------------------+
| east  | y = 40.32 to 460.32 | Metal3    | sym_i, sym_q, sym_start, sym_tag, sym_valid                |
+-------+---------------------+-----------+------------------------------------------------------------+
| south | x = 20.16 to 740.16 | Metal4    | clk, rst_n, ahb_haddr, ahb_hrdata, ahb_hready,             |
|       |                     |           | ahb_hreadyout, ahb_hresp, ahb_hsel, ahb_hsize, ahb_htrans, |
|       |                     |           | ahb_hwdata, ahb_hwrite, hclk, hresetn                      |
+-------+---------------------+-----------+------------------------------------------------------------+
| south | x = 2,760.00 to     | Metal4    | tck, tst_mode, tst_scan_en, tst_tdi, tst_tdo, tst_tms,     |
|       | 3,480.00            |           | tst_trst_n, tst_scan_in, tst_scan_out                      |
+-------+---------------------+-----------+------------------------------------------------------------+
| north | -                   | TopMetal2 | five VDD and five VSS taps                                 |
+-------+---------------------+-----------+------------------------------------------------------------+

clk is the first pin of the south edge, at the southwest corner beside the
modem's clock generator. The west and east pins lie within the south band of
499 um, next to the sample input and the slicer.

3.2 Engine pins
---------------

Inside the macro, every engine data pin lies on Metal3 along the engine's
west edge, beside the column that holds the engine's port registers, in the
order ``in_``, ``cfg_`` and ``ctl_``, ``bist_``, ``out_``, ``scan_``,
test_mode and rst_n from south to north in orientation R0. The east column
of engines is placed in MY, so the data pins of every engine face the
nearer side margin. The engine's clk pin lies on Metal4 at the middle of
its south edge, which faces the band for the south engines and the channel
between the engine rows for the north ones.

3.3 Pin order
-------------

The tables below give every pin of both levels in data-flow order. They
are written by flow/lib/pin_table.py from the pin order files of the
hand-off views (flow/lib/pin_order.tcl, make pin-tables) and read the
final layout and the func constraints. A port budget is the input or
output delay of the func constraints, and an asynchronous pin carries its
maximum delay instead. Supply pins are given as one row per side and layer.

.. include:: pin_order.rst

4. Power
========

The macro has one supply pair, VDD and VSS at 1.2 V. The chip's TopMetal2
trunk connects to five VDD and five VSS taps on TopMetal2 along the north
edge, on the northmost TopMetal2 strap of each net over the north engines
(y = 2,512.5 um for VDD and 2,474.7 um for VSS). They are the macro's only
supply connections. Inside, TopMetal2 straps 10 um wide run east to west
every 75.6 um and feed TopMetal1 straps 7.1 um wide every 76.44 um that run
north to south, continuous from the band through the engines to the north
edge.

The static drop inside the macro is specified at no more than 2% per rail at
1.25 times full-load power, measured from these taps and shared between the
levels as below, because their drops add. The drop at full-load power from
the workload simulation is given beside each share.

+------------+-----------------------+-------------------------------+
| Level      | Share at full load    | Release run                   |
+============+=======================+===============================+
| fdc_top    | 1.0% (12 mV)          | 0.39% VSS, 0.32% VDD          |
+------------+-----------------------+-------------------------------+
| fdc_engine | 0.6% (7.2 mV)         | 0.087% (1.04 mV)              |
+------------+-----------------------+-------------------------------+

The chip trunk must add no drop beyond its own budget up to the taps.
TopMetal2 lines wider than 5 um that run side by side for more than 50 um
keep 5 um apart, which the chip's trunk must respect where it meets the
taps.

5. Hand-off views
=================

make views writes the views of both levels into build/handoff/fdc_engine/
and build/handoff/fdc_top/ from each level's final stage (the engine's
10_eco, the top's 14_eco), once sign-off has run on that stage. It builds
no stage. It stops if a final
database, its stream or sign-off's run is missing, or if sign-off judged
another database or stream, and a failed run leaves no level folder. Each
timing model is written in an OpenROAD session of its own for one corner,
without input driving cells, so that no corner carries another's
clock-to-output. Each mode's SDC is written by OpenSTA from the final
database, so it needs no helper script of the sign-off tool. The top's
views read the engine through its hand-off views. The engine views that
the top's own flow reads (make fdc_engine-views) are written the same way,
from sign-off's extraction of each corner; with ENGINE_VIEW_STAGE=4_cts
they come from the engine's tree stage, with its propagated clock on
placement estimates and no antenna areas, so that the top can start before
the engine is routed (run top_clk_2). The files are listed below (NAME is
fdc_engine or fdc_top).

+-----------+----------------------------------+-------------------------------------------+
| View      | File                             | Content                                   |
+===========+==================================+===========================================+
| GDS       | NAME.gds                         | final stream, the top's with the four     |
|           |                                  | engines and all 20 SRAMs merged           |
+-----------+----------------------------------+-------------------------------------------+
| LEF       | NAME.lef                         | abstract with antenna gate and diffusion  |
|           |                                  | areas for every pin                       |
+-----------+----------------------------------+-------------------------------------------+
| Liberty   | NAME_slow.lib, NAME_typ.lib,     | timing model with the clock tree path,    |
|           | NAME_fast.lib                    | one corner per file                       |
+-----------+----------------------------------+-------------------------------------------+
| netlist   | NAME.v, NAME_pg.v                | final netlist, without and with supply    |
|           |                                  | pins                                      |
+-----------+----------------------------------+-------------------------------------------+
| SPEF      | NAME_slow.spef, NAME_typ.spef,   | sign-off's extraction per corner, the     |
|           | NAME_fast.spef                   | typical one unscaled                      |
+-----------+----------------------------------+-------------------------------------------+
| SDC       | NAME_func.sdc, NAME_shift.sdc,   | constraints per mode, as resolved         |
|           | NAME_mbist.sdc                   |                                           |
+-----------+----------------------------------+-------------------------------------------+
| pin order | NAME_pins.csv                    | side, layer, centre, clock and func       |
|           |                                  | budget in data-flow order                 |
|           |                                  | (flow/lib/pin_order.tcl)                  |
+-----------+----------------------------------+-------------------------------------------+

Each timing model keeps the delay arcs, pin capacitances and clock tree
path that write_timing_model gives, and takes its setup and hold values
from delays derated through SDF by the constraints' 5% OCV derates, as
tables over the data pin's slew from 0 to 1.0 ns (flow/lib/timing_model.tcl).
Each data input carries 1.0 ns as its max_transition. write_timing_model
sets the derates aside, and a top derates a model's delay arcs but not its
setup and hold values, which are timing checks. Release 1.0's engine model
was therefore 0.25 to 0.47 ns optimistic on setup and 0.05 to 0.12 ns on
hold into the engine, up to 0.29 ns of it from the missing derate and up
to 0.23 ns from the slew of the top's nets at the address pins, where hold
buffers follow a slew of up to 0.54 ns. No pessimism is added on purpose.

The engine's model is compared with flat timing by make
check-engine-model, one of make signoff's own checks. It times every
signal pin of the four engines in func, shift and mbist modes, once with
the engine netlists and sign-off's extraction of both levels and once with
the engine's Liberty model, setup at the slow corner and hold at the fast
one. It fails where the model is more than 0.05 ns optimistic or more than
0.15 ns pessimistic on a pin, or has no path where flat timing has one.
The differences below are model slack minus flat slack, so a positive
value is optimistic, on the stages from which the hand-off views are
written (the engine's 10_eco of the run rtl_fix_1, the top's 14_eco of
the run fanout_mend), with the engine views that the top's flow reads, as
make signoff runs the check (make check-engine-model at 8e3847a). Pins
with no path in either view (24 to 32 inputs and up to 8 outputs per mode,
such as test controls held constant) are counted apart; no pin has a path
in the model only.

+--------------+-------+---------+-------+----------+----------+----------+
| Modes        | Check | Pins    | Timed | Min (ns) | Median   | Max (ns) |
|              |       |         |       |          | (ns)     |          |
+==============+=======+=========+=======+==========+==========+==========+
| func, mbist  | setup | inputs  | 216   | -0.017   | -0.014   | -0.012   |
+--------------+-------+---------+-------+----------+----------+----------+
| func, mbist  | setup | outputs | 196   | -0.002   | 0.013    | 0.018    |
+--------------+-------+---------+-------+----------+----------+----------+
| func, mbist  | hold  | inputs  | 224   | 0.004    | 0.004    | 0.007    |
+--------------+-------+---------+-------+----------+----------+----------+
| func, mbist  | hold  | outputs | 204   | -0.005   | -0.004   | 0.001    |
+--------------+-------+---------+-------+----------+----------+----------+
| shift        | setup | inputs  | 220   | -0.017   | -0.014   | -0.012   |
+--------------+-------+---------+-------+----------+----------+----------+
| shift        | setup | outputs | 204   | -0.002   | 0.013    | 0.018    |
+--------------+-------+---------+-------+----------+----------+----------+
| shift        | hold  | inputs  | 220   | 0.004    | 0.004    | 0.007    |
+--------------+-------+---------+-------+----------+----------+----------+
| shift        | hold  | outputs | 204   | -0.005   | -0.004   | 0.001    |
+--------------+-------+---------+-------+----------+----------+----------+

The most optimistic pins are u_eng_xa/ctl_busy on setup out of the
engine (0.018 ns) and u_eng_xb/out_en on hold into it (0.007 ns); the most
pessimistic is u_eng_xb/bist_start on setup into it (0.017 ns). On
release 1.0's final stages with the views written again by the same flow
(run engine_model_fix) the bounds were -0.028 to +0.027 ns.

The top's sign-off reads this model and passes on the top's 14_eco
(run fanout_mend: setup +0.145 ns, hold +0.082 ns). Flat timing of the
same stages (make check-flat-timing) reads setup +0.143 ns and hold
+0.081 ns, and the check above reads across the engine pins setup
+0.322 ns at u_eng_xa/out_data[22] and hold +0.340 ns at
u_eng_ifft/ctl_done.

The remaining 0.01 to 0.02 ns comes from the ideal clock edge that the model
assumes at its clk pin, where the top's tree delivers about 0.045 ns of
slew at the slow corner. The check keeps the worst path per pin and check,
not every path, and the clock pin's slew is no axis of the model's tables.

The top's own hand-off model has the same construction. Timed against the
flat top with a buf_2 on every data input and 25 fF on every output, it is
within 0.05 ns on setup and hold into the top, but three gaps remain: the
models assume an ideal clock port, so a buf_2 on clk, hclk or tck leaves
setup out of the top 0.08 to 0.12 ns optimistic; hold out of the top on
ahb_hrdata and ahb_hreadyout is up to 0.364 ns optimistic at the fast
corner, through the clock gate of the register file, for a cause not yet
found; and the model, written from the flow's constraints, has no setup
arcs on tst_scan_in, no arcs on tst_scan_en or tst_mode and no hold arcs on
rst_n, hresetn and tst_trst_n. The release 1.0 model has the same gaps.

6. Bring-up
===========

The weights must be loaded before traffic. The sequence below brings the
block from reset to traffic.

1. Read ID and expect 0x4644_4301.
2. If wanted, run memory BIST through the test access port (section 7). BIST
   overwrites the weights and clears STATUS.LOADED.
3. Write CTRL with LOAD set, and poll STATUS.STATE until it reads 1 (LOAD).
4. Write WEIGHT_LO[k] and WEIGHT_HI[k] for every bin k. A branch with a flat
   unit channel takes a weight of 4096 (gain 1.0) and a step exponent of 7 at
   the nominal input level, as given in the Datapath arithmetic section. The
   loaded weights must give mostly correct decisions at the modulation in
   use, because the update is driven by the decisions.
5. Write CTRL with LOAD clear, ENABLE and ADAPT set, and MU, FADE_SHIFT and
   SINGLE as wanted. STATUS.LOADED reads 1 and STATE reads 2 (IDLE).
6. Start the sample stream. The first block of each burst fills the windows,
   and output starts with the second block.
7. After the first block of the first burst following power-up or BIST,
   write STATUS with bit 10 set. That block's transform reads an
   unwritten window half and can set OVERFLOW. Its spectra are discarded,
   but no later saturation in any engine sets OVERFLOW again until rst_n.
8. Watch FRAME_ERR, OVERRUN, OVERFLOW and UNDERRUN in STATUS, and LOOP_MAX
   and BLOCK_MAX against 2,400 and 640 cycles.

A change between dual and single-branch operation is a write of CTRL.SINGLE
during traffic. It needs no stop, because the block mode is sampled at each
block start and the transition fades branch B out or restarts it from zero.

7. Test modes
=============

The three modes and their pin settings are listed below.

+---------+-------------+----------------+------------------------------------------------------------+
| Mode    | tst_mode,   | Clocks         | Use                                                        |
|         | tst_scan_en |                |                                                            |
+=========+=============+================+============================================================+
| func    | 0, 0        | mission rates  | normal operation                                           |
+---------+-------------+----------------+------------------------------------------------------------+
| shift   | 1, 1        | 40 ns on every | scan shift through the twelve chains, reset pins held high |
|         |             | clock pin      |                                                            |
+---------+-------------+----------------+------------------------------------------------------------+
| capture | 1, 0        | 40 ns          | scan capture pulses                                        |
+---------+-------------+----------------+------------------------------------------------------------+
| mbist   | 0, 0        | mission rates  | memory BIST on all 20 SRAMs at speed                       |
+---------+-------------+----------------+------------------------------------------------------------+

Memory BIST is run through the JTAG port as follows, from OFF or IDLE.

1. Load the instruction BIST_START (0100) and enter Run-Test/Idle. The start
   is taken once on entry, and staying there sends no further start.
2. Wait at least 5,131 clk cycles (38.5 us), then load BIST_STATUS
   (0101).
3. Capture and shift the 40-bit status until the 20 done bits ([19:0]) are
   set. Every fail bit ([39:20]) must be 0.
4. Load the weights again (section 6, steps 3 to 5). BIST has overwritten
   every SRAM, the engine banks included.

The scan chains each stay within one clock domain, so every chain is shifted
by its own clock pin and no clock multiplexer is used. Their lengths, as
make check-scan-shift traces them on the final netlists, are listed below.

+-----------+---------------------+-------+--------------------------------+
| Chains    | Pins                | Clock | Flip-flops                     |
+===========+=====================+=======+================================+
| 0 to 7    | tst_scan_in[7:0],   | clk   | 923 on even and 919 on odd     |
|           | tst_scan_out[7:0]   |       | chains, two in each engine     |
+-----------+---------------------+-------+--------------------------------+
| 8 and 9   | tst_scan_in[9:8],   | clk   | 1,661 and 1,660                |
|           | tst_scan_out[9:8]   |       |                                |
+-----------+---------------------+-------+--------------------------------+
| 10        | tst_scan_in[10],    | hclk  | 167                            |
|           | tst_scan_out[10]    |       |                                |
+-----------+---------------------+-------+--------------------------------+
| 11        | tst_scan_in[11],    | tck   | 143, the last one on the       |
|           | tst_scan_out[11]    |       | falling edge (shift latency    |
|           |                     |       | 142 cycles)                    |
+-----------+---------------------+-------+--------------------------------+
