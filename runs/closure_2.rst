.. ===========================================================================
.. closure_2.rst    Closure runs, second attempt at both levels
.. ===========================================================================

Closure runs, second attempt at both levels
===========================================

This record covers the runs of commits f75d6ac and 7cdd98d: why the flow
was changed before both levels were laid out again, what each change gave
at the stage where it was judged, and the state in which the runs stood at
the landing. Each run is a row of runs/runs.csv. Figures are the slow
corner's unless a row says otherwise.

1. Estimates against sign-off's extraction (run rc_corr_1)
----------------------------------------------------------

The engine of engine_clk_1 read -0.115 ns at its tree stage and +0.958 ns
in the flow's own report of 6_final, while a partial sign-off of 6_final
gave -2.278 ns. One session on that 6_final database (design of commit
e826b4d, func constraints) timed it on placement estimates with the
platform's layer figures scaled by K, and on sign-off's extraction:

=================================  ==========  ==========  ===================================
Parasitics                         WNS (ns)    TNS (ns)    bist_start_q to the gate _60137_
=================================  ==========  ==========  ===================================
placement estimates, K = 1.0       -0.488      -4.150      0.000
placement estimates, K = 1.3       -1.567      -103.917    -1.211
placement estimates, K = 1.6       -2.659      -370.330    -2.383
sign-off's slow extraction         -2.278      -124.770    -2.278
=================================  ==========  ==========  ===================================

The flow's own extraction, read from its SPEF file with the same
constraints, gave -1.619 ns; the +0.958 ns of the 6_final report came from
the extraction applied inside that session and is not a figure to judge
by. With the platform's figures, repair before routing therefore saw
almost none of the paths that failed after it. The flow now scales the
platform's layer and wire figures by 1.4 for placement estimates and by
1.2 for estimates on global routes (flow/lib/common.tcl); on the top,
global routes had come within 1.2 times of the extraction on nets over
50 fF (runs/top_eco.rst). The views of a routed engine stage are now
written from sign-off's extraction at each corner, not from the flow's
single one.

2. Engine tree stage (run engine_clk_2)
---------------------------------------

Three tree stages were built on one placement, each judged on the scaled
placement estimates at the end of flow/lib/cts.tcl:

a. Scaled estimates, buffers every 200 um in place of 100, and the free
   branch of the ungated port registers pulled to the mean register
   arrival (it stood at 4.35 ns against a mean of 4.06 ns; 2 of 40 delay
   buffers dropped): WNS -1.248 ns, TNS -37.8 ns; -0.696 ns after the first
   setup repair, which the removal of its 160 chained buffers then gave
   back.
b. As a, with a sg13g2_buf_16 after each of the three gates of the RTL put
   in after the tree, reset trees sized up, and a second setup repair:
   WNS -1.714 ns. The drivers moved the gated registers 0.4 ns ahead of
   the others (mean 3.44 ns), and the second repair strung 37 buffers in
   series on one path.
c. The drivers put in ahead of the tree, and chains removed after the
   second repair too (commit f75d6ac): WNS -0.842 ns, TNS -22.5 ns, hold
   +0.030 ns, rst_n recovery +0.32 ns (was -0.20 ns), mean clock arrival
   4.05 ns. The gates now drive 19 to 22 fF (0.22 to 0.29 ns) where they
   drove 112 and 192 fF (0.61 and 0.89 ns), but the tree's balance spends
   the gain on delay buffers, so the mean arrival did not fall.

The route stage of version c with setup repair on global routes stopped
in the repair's incremental global routing (GRT-0232): the engine's global
routes keep about 75 overflows in gcells without capacity at the mouth of
the pin column west of bank 2. The engine therefore routes without that
repair (commit 7cdd98d), as it did in engine_clk_1.

3. Top trial on the old engine views (run top_trial_2)
-------------------------------------------------------

The top was taken from its floorplan through detailed routing in a
scratch folder on the engine views of engine_clk_1, only to judge the
flow changes; no database of it is kept for the design.

- Placement: WNS -6.263 ns, every worst path from tst_scan_en, which the
  flow mode timed against the engines' scan_en pins and, across the
  crossing's max_delay, against hclk and tck registers. No sign-off mode
  times tst_scan_en or tst_mode, which every mode holds constant, so the
  flow mode now leaves both untimed (flow/fdc_top/constraints.sdc).
- Tree stage, read again with that change: WNS -2.426 ns, TNS -90.1 ns,
  the worst from u_eng_xb/ctl_busy, which drove 262 fF with 1.3 ns of slew.
  With a buffer at every engine pin whose net reaches over 150 um
  (413 pins) and at far SRAM pins (344): WNS -1.573 ns, TNS -19.9 ns;
  229 of 237 reset tree buffers sized up.
- Global routes: -2.479 ns before and -1.232 ns after the setup repair on
  them, no overflow; detailed routing ended with 0 violations, and the
  flow's extraction of it read -1.099 ns. The worst path then ran from the
  weight SRAM, clocked at 7.27 ns, to weight_word registers clocked at
  5.54 ns: the balance had put all four SRAMs 1.7 ns after the registers
  that capture their read data. The tree stage now brings the SRAMs'
  clock pins 1.0 ns ahead of the mean register arrival (delay buffers
  bypassed, then a tap of their own; 5.45 to 5.66 ns against a mean of
  6.80 ns on the trial's tree, flow/lib/clock_pull.tcl).
