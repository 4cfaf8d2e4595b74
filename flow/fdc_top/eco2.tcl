# =============================================================================
# eco2.tcl    Top-level ECO edits
# =============================================================================

# Global routes read about 1.2 times short of the extraction on nets over
# 50 fF, so setup keeps a margin of 0.3 ns.
set eco_setup_margin 0.30
set eco_hold_margin  0.08
set eco_slew_margin  20
set eco_cap_margin   20

# On the extraction of the first round, the tree builder's delay chains
# are shortened first. They held the sequencer, the MBIST controller, the
# registers and the SRAMs up to 1 ns behind the sweep, which cost 0.95 ns
# of hold at the SRAM data inputs (the SRAM's hold time is 0.93 ns at the
# slow corner) and 1.2 ns of setup into the update's peak registers.
#
# The clk port registers are then held to the mean register arrival: on the
# extraction of the first round the sample and symbol port registers stood
# up to 0.65 ns from it against sign-off's 0.5 ns (top_clk_2), though the
# tree stage's estimates had put all but four within 0.15 ns. A buffer
# there adds about 0.12 ns (0.10 to 0.14 ns on the slicer's leaves).
if {$eco_source eq "extraction"} {
    source $flow_lib/clock_pull.tcl
    trim_delay_chains clk 3
    read_eco_parasitics
    hold_port_registers clk [port_register_clock_pins smp_* sym_*] 0.15 sg13g2_buf_2 0.12 read_eco_parasitics
    # Clock pins that the round's extraction reads slow are mended last: the
    # second round of top_clk_2 left 4 at 163 ps against 150 at the typical
    # corner.
    mend_clock_sinks 0.2
    read_eco_parasitics
}

repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
