.. ===========================================================================
.. clock_attempt_3.rst    Engine clock tree, third attempt at the targets
.. ===========================================================================

Engine clock tree, third attempt at the clock targets
=====================================================

Flat timing of engine_clk_3 and top_clk_3 at 10_eco gives 6.877 ns of
insertion and 2.203 ns of arrival spread at the slow corner, against
5.1 ns and 0.7 ns (runs/closure_3.rst). The engine pins see clk 1.94 to
2.18 ns after the corner pin, so the engine's own part would have to stay
near 3.0 ns. The specification's clock section gives it 3.4 ns. This
attempt looked for that time in the engine's tree and was judged at the
tree stage, before routing, as the clock section asks. It did not reach
the budget, so nothing of it went into the flow.

1. Where the engine's latency goes
----------------------------------

The clock paths below were read on engine_clk_3's 10_eco with sign-off's
slow extraction. Register and bank clock pins arrive at 3.96 ns on average
(1,850 pins, 3.70 to 4.47 ns). The tree builder pads every branch to its
deepest one with runs of delay buffers. The datapath branch carries nine of
them (0.92 ns) ahead of its register tree, and the ungated root branch 26
(2.35 ns).

.. code-block:: text

   0.661 ^ u_gate_root.u_gate/GCLK (sg13g2_slgcp_1)
   1.442 ^ u_gate_datapath.u_gate/GCLK (sg13g2_slgcp_1)
   1.610 ^ clkdrv_datapath/X (sg13g2_buf_16)
   2.534 ^ clkbuf_regs_3_clk/X  (after delaybuf_37_clk ... delaybuf_45_clk)
   3.495 ^ u_datapath.select_b[17]$_DFF_P_/CLK (six tree levels)

The deepest branch is the register groups that Yosys gates behind the
datapath gate. Their 32 leaf gates are sinks at the leaves of the gated
trees, with their clock pins at 3.13 to 3.97 ns at the tree stage, and
their registers come after the leaf gate and a small tree of their own.

2. Probes at the tree stage
---------------------------

Each probe ran the engine's tree stage from engine_clk_3's 3_place
database (commit 4e11b5b) in a scratch folder, with the flow's clock script
or one change to it, and read the arrivals at every register and bank
clock pin of clk on placement estimates, before any repair. Four threads,
slow corner, in ns from the engine's clk pin.

==========================================  =======  =======  =======  =====
Probe                                       Min      Mean     Max      Delay
                                                                       bufs
==========================================  =======  =======  =======  =====
engine_clk3_p0, the flow as it is           4.00     4.23     4.66     217
engine_clk3_p1, leaf gates on a driver      4.33     4.55     4.96     174
of their own beside each RTL gate
engine_clk3_p2, -no_insertion_delay         0.85     3.81     5.80     0
engine_clk3_p3, -balance_levels             4.00     4.23     4.66     217
engine_clk3_p4, -delay_buffer_derate 0.0    4.00     4.23     4.66     217
engine_clk3_p5, p0 with every delay buffer  1.23     3.67     4.88     0
bypassed after the build
engine_clk3_p6, p1 with every delay buffer  1.23     3.72     5.03     0
bypassed after the build
==========================================  =======  =======  =======  =====

- p1 took the leaf gates off the large gated trees, so that their clock
  would arrive early and their registers with the others. The builder's
  balance padded the new branches as well, and every register arrived
  0.3 ns later than before.
- p2 shows the arrivals without the builder's balance. The bulk of the
  registers arrive at 4.0 to 4.25 ns, and the 128 registers behind the two
  64-register leaf gates of the datapath at 5.25 to 5.80 ns. The datapath
  gate itself is no longer led, so its clock pin arrives at 2.31 ns
  against 1.57 ns in p0.
- p3 and p4 gave the same tree as p0, to the buffer.
- p5 and p6 keep the trees of p0 and p1 but bypass the builder's delay
  buffers, to show the depth of the trees themselves. Most of the 1,111
  datapath registers still arrive at 3.75 to 4.25 ns, about 2 ns after the
  datapath gate's driver, and the registers behind the large leaf gates
  later still. The datapath's own tree, not the padding, sets the engine's
  latency.

3. Result
---------

No probe brought the engine's part within its 3.4 ns budget, and none
came near the 3.0 ns that the measured trunk leaves. The stock tree
builder, with three levels of clock gate from the engine's clk pin to a
leaf register and the Liberty fanout limit of 8 on every level, brings
most registers to 4.0 ns at the tree stage without its balance (p2, p5,
p6) and all of them to 4.0 ns or later with it. Tree-stage estimates read
about 0.3 ns above sign-off's extraction here (4.23 ns against 3.96 ns
mean for the flow's tree). Meeting the clock targets needs a tree built by
the flow itself, level by level, with the leaf gates cloned beside their
registers and the branches balanced by hand. That was not attempted, and
neither level was run again for this attempt.

This is the third attempt at the clock targets, after the first redesign
(runs/clock_structure.rst, flat_clk_1: 7.67 ns and 2.61 ns) and the gate
drivers, SRAM clock lead and port registers of the second
(runs/closure_3.rst, flat_clk_3: 6.877 ns and 2.203 ns). The flat_timing
row of signoff/pending keeps the second attempt's figures, which are the
best.

Not checked: the typical and fast corners of the probes, any probe past
the tree stage, and the top's side of the budget.
