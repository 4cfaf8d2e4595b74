.. ===========================================================================
.. interface.rst    Ports, protocols and registers of Rionegro-FDC
.. ===========================================================================

=======================
Rionegro-FDC interface
=======================

Rionegro-FDC takes two branches of 12-bit I/Q samples on its west edge,
delivers 16-bit soft symbols to the FEC decoder on its east edge, and is
controlled through a 32-bit AHB-Lite slave and a JTAG test access port on its
south edge. This document gives every port of fdc_top and fdc_engine, the
timing of each interface, the register map, and the outcome wherever two
requests meet on one address or resource. The function behind the ports is
given in the Rionegro-FDC specification.

1. fdc_top ports
================

1.1 Port list
-------------

The top-level ports are listed below. Every port is synchronous to the clock
named in its row.

+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| Port          | Dir | Width  | Edge   | Clock  | Description                                                    |
+===============+=====+========+========+========+================================================================+
| clk           | in  | 1      | SW     | -      | core clock, 133.33 MHz                                         |
|               |     |        | corner |        |                                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| rst_n         | in  | 1      | south  | async  | core reset, active low                                         |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| hclk          | in  | 1      | south  | -      | AHB-Lite clock, 100 MHz                                        |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| hresetn       | in  | 1      | south  | async  | AHB-Lite reset, active low                                     |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tck           | in  | 1      | south  | -      | JTAG clock, 25 MHz                                             |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_trst_n    | in  | 1      | south  | async  | JTAG reset, active low                                         |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| smp_a_i,      | in  | 12     | west   | clk    | branch A sample, two's complement                              |
| smp_a_q       |     | each   |        |        |                                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| smp_b_i,      | in  | 12     | west   | clk    | branch B sample, two's complement                              |
| smp_b_q       |     | each   |        |        |                                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| smp_valid     | in  | 1      | west   | clk    | one sample of both branches in this cycle                      |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| smp_start     | in  | 1      | west   | clk    | with smp_valid, first sample of a block                        |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| smp_tag       | in  | 3      | west   | clk    | with smp_start, modulation of the block (table in section 2.1) |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| sym_i, sym_q  | out | 16     | east   | clk    | soft symbol, level units with 8 fraction bits (odd level L is  |
|               |     | each   |        |        | L x 256)                                                       |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| sym_valid     | out | 1      | east   | clk    | one soft symbol in this cycle                                  |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| sym_start     | out | 1      | east   | clk    | with sym_valid, first symbol of a block                        |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| sym_tag       | out | 3      | east   | clk    | tag of the block, valid with every sym_valid                   |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hsel      | in  | 1      | south  | hclk   | slave select                                                   |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_haddr     | in  | 12     | south  | hclk   | byte address                                                   |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_htrans    | in  | 2      | south  | hclk   | transfer type                                                  |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hwrite    | in  | 1      | south  | hclk   | write when high                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hsize     | in  | 3      | south  | hclk   | transfer size, only 3'b010 (word) is legal                     |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hwdata    | in  | 32     | south  | hclk   | write data                                                     |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hready    | in  | 1      | south  | hclk   | bus ready                                                      |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hreadyout | out | 1      | south  | hclk   | slave ready                                                    |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hresp     | out | 1      | south  | hclk   | 0 OKAY, 1 ERROR                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| ahb_hrdata    | out | 32     | south  | hclk   | read data                                                      |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_tms,      | in  | 1 each | south  | tck    | JTAG mode select and data in                                   |
| tst_tdi       |     |        |        |        |                                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_tdo       | out | 1      | south  | tck    | JTAG data out, changes on the falling edge of tck              |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_mode      | in  | 1      | south  | static | test mode for scan and BIST testers                            |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_scan_en   | in  | 1      | south  | static | scan shift enable                                              |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_scan_in   | in  | 12     | south  | per    | scan chain inputs (section 6.1)                                |
|               |     |        |        | chain  |                                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+
| tst_scan_out  | out | 12     | south  | per    | scan chain outputs                                             |
|               |     |        |        | chain  |                                                                |
+---------------+-----+--------+--------+--------+----------------------------------------------------------------+

1.2 Port timing
---------------

The port budgets are taken against the mean clock arrival at the port
registers, at the slow corner with OCV. They are listed below. Every input is
driven by an sg13g2_buf_2 and every output drives 25 fF.

+------------------------+-------+-------------+--------------+
| Ports                  | Clock | Input delay | Output delay |
+========================+=======+=============+==============+
| ``smp_*``              | clk   | 3.0 ns      | -            |
+------------------------+-------+-------------+--------------+
| ``sym_*``              | clk   | -           | 3.4 ns       |
+------------------------+-------+-------------+--------------+
| ``ahb_*``              | hclk  | 5.0 ns      | 5.0 ns       |
+------------------------+-------+-------------+--------------+
| ``tst_*``              | tck   | 10.0 ns     | 10.0 ns      |
+------------------------+-------+-------------+--------------+
| every port, shift mode | 40 ns | 10.0 ns     | 10.0 ns      |
+------------------------+-------+-------------+--------------+

Every input port is registered before any logic, and every output port comes
straight from a register, so no path runs from an input port to an output
port.

2. Sample stream
================

2.1 Protocol
------------

A sample of both branches is taken at a rising clk edge where smp_valid is
high. Within a block smp_valid is high at most once every 5 cycles, and in
the system exactly once every 5 cycles. The loop limit and a clear OVERRUN
are guaranteed only at that rate (specification, section 4.3). A block
holds 128 samples, and smp_start marks the first of them together with its
tag. The tag codes are listed below.

+---------+------------+---------------------------------------+
| smp_tag | Modulation | Note                                  |
+=========+============+=======================================+
| 0       | QPSK       | -                                     |
+---------+------------+---------------------------------------+
| 1       | 16-QAM     | -                                     |
+---------+------------+---------------------------------------+
| 2       | 64-QAM     | -                                     |
+---------+------------+---------------------------------------+
| 3       | 256-QAM    | -                                     |
+---------+------------+---------------------------------------+
| 4       | 1024-QAM   | -                                     |
+---------+------------+---------------------------------------+
| 5       | 4096-QAM   | -                                     |
+---------+------------+---------------------------------------+
| 6, 7    | reserved   | sliced as 4096-QAM, passed to sym_tag |
|         |            | unchanged                             |
+---------+------------+---------------------------------------+

Samples are taken only in IDLE and in the running states DUAL, FADE and
SINGLE, while CTRL.ENABLE and STATUS.LOADED are set and CTRL.LOAD is clear.
They are ignored in OFF, LOAD and MBIST, while rst_n is asserted and in the
two cycles of its release. The cycle in which the 128th sample of a block is
taken is called T. The framing rules are given below.

+-------------------------------------+--------------------------------------------------------------+
| Case                                | Outcome                                                      |
+=====================================+==============================================================+
| smp_start in IDLE, or after a burst | the first complete block is the first block of a burst,      |
| end                                 | transformed to fill the windows, no output                   |
+-------------------------------------+--------------------------------------------------------------+
| smp_start after the 128th sample of | next block of the burst                                      |
| the previous block                  |                                                              |
+-------------------------------------+--------------------------------------------------------------+
| smp_start before the 128th sample   | the short block is dropped and FRAME_ERR is set, a new block |
|                                     | starts with this sample                                      |
+-------------------------------------+--------------------------------------------------------------+
| smp_valid without smp_start outside | the sample is dropped and FRAME_ERR is set                   |
| a block (after the 128th sample, or |                                                              |
| in IDLE)                            |                                                              |
+-------------------------------------+--------------------------------------------------------------+
| 64 cycles without a sample written  | the burst ends, an unfinished block is dropped and sets      |
| into a window                       | FRAME_ERR                                                    |
+-------------------------------------+--------------------------------------------------------------+
| a sample fewer than 5 cycles after  | the sample is written, so the block stays aligned, and       |
| the previous one                    | OVERRUN is set. Blocks shorter than about 590 cycles give    |
|                                     | undefined soft symbols                                       |
+-------------------------------------+--------------------------------------------------------------+
| a block that ends while the engines | the block is dropped and OVERRUN is set                      |
| or the sweep queue cannot take it   |                                                              |
+-------------------------------------+--------------------------------------------------------------+

2.2 Sample format
-----------------

Each 12-bit component is sign-extended into the 16-bit component of the
engine word, with I in bits 31:16 and Q in bits 15:0. The nominal input level
is given in the Datapath arithmetic section.

3. Soft-symbol stream
=====================

Each output block carries 128 soft symbols, y[128] to y[255] of the inverse
transform, sliced with the block's tag. They leave on 128 consecutive clk
cycles with sym_valid high, sym_start high with the first, and sym_tag equal
to the block's tag throughout. The first symbol of block n leaves 1,704
cycles after T of that block in steady state. At every other legal rate it
leaves 1,703 or 1,704 cycles after T, 1,703 when no sweep of a following
block writes Y during the inverse transform's pass 1, as for the last block
of a burst. The decoder cannot stall the stream.

The soft symbol is the equalized sample in level units with 8 fraction bits,
saturated to 16 bits. An odd constellation level L is L x 256, so the
4096-QAM levels span -16,128 to 16,128.

4. AHB-Lite slave
=================

4.1 Transfers
-------------

The slave takes an address phase at a rising hclk edge where ahb_hsel,
ahb_hready and ahb_htrans[1] are high. IDLE and BUSY transfers get a
zero-wait OKAY response. Bursts are served as single transfers, one beat at a
time. The response of each access is given below.

+----------------------------------------------+----------------------------------------------------------+
| Access                                       | Response                                                 |
+==============================================+==========================================================+
| ID, CTRL, STATUS, unmapped offset            | zero wait states, OKAY                                   |
+----------------------------------------------+----------------------------------------------------------+
| LOOP_MAX, BLOCK_COUNT, BLOCK_MAX, read or    | 6 to 8 wait states while the access crosses to the clk   |
| clear                                        | domain and back (hclk 100 MHz, clk 133.33 MHz), OKAY     |
+----------------------------------------------+----------------------------------------------------------+
| WEIGHT_LO[k] or WEIGHT_HI[k] in LOAD         | 9 to 12 wait states while the access crosses and the     |
|                                              | SRAM is accessed, OKAY                                   |
+----------------------------------------------+----------------------------------------------------------+
| WEIGHT_LO[k] or WEIGHT_HI[k] in DUAL, FADE   | wait states until the running sweep has ended, then as   |
| or SINGLE                                    | in LOAD, so at most one sweep longer, OKAY               |
+----------------------------------------------+----------------------------------------------------------+
| WEIGHT_LO[k] or WEIGHT_HI[k] in OFF, IDLE or | two-cycle ERROR, the SRAM stays disabled. The refusal is |
| MBIST                                        | decided at the address phase from the state as seen in   |
|                                              | hclk, so the ERROR takes the first two cycles of the     |
|                                              | data phase. An access that crosses to the clk domain as  |
|                                              | the state changes is answered as for a weight access     |
|                                              | when the state leaves LOAD (section 8).                  |
+----------------------------------------------+----------------------------------------------------------+
| weight or counter access while the clk       | two-cycle ERROR                                          |
| domain is in reset                           |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| weight or counter access in flight when      | ERROR once the hclk domain has seen the reset (section   |
| rst_n is asserted                            | 8)                                                       |
+----------------------------------------------+----------------------------------------------------------+
| ahb_hsize other than word, or ahb_haddr[1:0] | two-cycle ERROR, no effect                               |
| not zero                                     |                                                          |
+----------------------------------------------+----------------------------------------------------------+

A two-cycle ERROR response drives ahb_hresp high for two cycles, with
ahb_hreadyout low in the first and high in the second. For a refusal known
at the address phase, the two cycles are the first two of the data phase.
Writes are not posted: a write's data phase ends only once the write has been
done in the clk domain, so a following access always sees it. ahb_hrdata is
valid in the last cycle of a read's data phase. One crossing channel serves
weight and counter accesses. It is a four-phase request whose acknowledge
crosses back, with the access's OKAY or ERROR, as a three-bit Gray code, so
a reset of either domain never turns one result into the other. A crossing
access that follows another at once waits longer, 9 to 13 wait states for a
counter and 12 to 16 for a weight access in LOAD. While hresetn is asserted and in the two
hclk cycles of its release, ahb_hreadyout is low. No transfer may address
the slave while hresetn is low or in the two hclk cycles after it rises,
unless the fabric's HREADY follows ahb_hreadyout in those cycles, so that
the transfer waits and is served afterwards. Otherwise the slave, still in
reset, takes no address phase, and the data phase ends OKAY with nothing
done. When the clk domain sees hresetn while a weight request is still held
off by a sweep, it withdraws the request, and no access is made.

The sticky events of STATUS cross from clk to hclk through a four-phase
handshake of their own. Events of one kind that meet within one handshake
set the bit once. An event reaches STATUS within 4 hclk cycles of the clk
cycle in which it occurred, or within 16 when it meets a handshake of its
kind still in progress.

4.2 Register map
----------------

The registers are 32-bit words at the byte offsets below. Unmapped offsets
read 0 and ignore writes with an OKAY response. Reserved bits read 0 and
ignore writes.

+------------+--------------+---------+-------------+-------------------------------------------------------+
| Offset     | Name         | Access  | Reset       | Content                                               |
+============+==============+=========+=============+=======================================================+
| 0x000      | ID           | RO      | 0x4644_4301 | identification                                        |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x004      | CTRL         | RW      | 0x0000_0000 | control fields (table below)                          |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x008      | STATUS       | RO, W1C | 0x0000_0000 | state and sticky events (table below)                 |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x00C      | LOOP_MAX     | RO, WC  | 0x0000_0000 | [15:0] largest loop latency in clk cycles since clear |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x010      | BLOCK_COUNT  | RO, WC  | 0x0000_0000 | [31:0] output blocks since clear, wraps               |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x014      | BLOCK_MAX    | RO, WC  | 0x0000_0000 | [15:0] largest interval between successive sym_start  |
|            |              |         |             | of one burst since clear                              |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x800 + 8k | WEIGHT_LO[k] | RW      | SRAM        | bits 31:0 of the weight word of bin k (k = 0 to 255)  |
+------------+--------------+---------+-------------+-------------------------------------------------------+
| 0x804 + 8k | WEIGHT_HI[k] | RW      | SRAM        | bits 63:32 of the weight word of bin k                |
+------------+--------------+---------+-------------+-------------------------------------------------------+

RO registers ignore writes. WC registers are cleared by a write of any value.
W1C bits are cleared by a write with a 1 in their position. LOOP_MAX and
BLOCK_MAX saturate at 65,535. Their measurement is defined in the
specification (section 4.3). The counters live in the clk domain and are
cleared by rst_n, not by hresetn. The weight bank is not cleared by any
reset.

The fields of CTRL are listed below. CTRL lives in the hclk domain and is
cleared by hresetn.

+-------+------------+--------------------------------------------------------------------+
| Bits  | Field      | Function                                                           |
+=======+============+====================================================================+
| 0     | ENABLE     | 1: process traffic, effective only once STATUS.LOADED is set       |
+-------+------------+--------------------------------------------------------------------+
| 1     | LOAD       | 1: enter LOAD, the host loads the weight bank, samples are ignored |
+-------+------------+--------------------------------------------------------------------+
| 2     | SINGLE     | 1: single-branch operation from branch A, entered through a fade   |
+-------+------------+--------------------------------------------------------------------+
| 3     | ADAPT      | 1: apply the weight update in every block that has an error        |
|       |            | spectrum three blocks back                                         |
+-------+------------+--------------------------------------------------------------------+
| 7:4   | FADE_SHIFT | W_B shrinks by its value shifted right by FADE_SHIFT in each fade  |
|       |            | block                                                              |
+-------+------------+--------------------------------------------------------------------+
| 11:8  | MU         | step size 2^-MU of the normalized update                           |
+-------+------------+--------------------------------------------------------------------+
| 31:12 | -          | reserved                                                           |
+-------+------------+--------------------------------------------------------------------+

The fields of STATUS are listed below. STATE and LOADED come from the clk
domain through synchronizers. STATE is shown once two successive samples
agree, so it follows the state within 5 hclk cycles and never shows a code
that was not held.

+-------+-----------+--------+------------------------------------------------------------------+
| Bits  | Field     | Access | Function                                                         |
+=======+===========+========+==================================================================+
| 2:0   | STATE     | RO     | 0 OFF, 1 LOAD, 2 IDLE, 3 DUAL, 4 FADE, 5 SINGLE, 6 MBIST         |
+-------+-----------+--------+------------------------------------------------------------------+
| 3     | LOADED    | RO     | the weights have been loaded since the last rst_n or BIST        |
+-------+-----------+--------+------------------------------------------------------------------+
| 7:4   | -         | -      | reserved                                                         |
+-------+-----------+--------+------------------------------------------------------------------+
| 8     | FRAME_ERR | W1C    | a block was dropped by the framing rules of section 2.1 (a short |
|       |           |        | block, or one unfinished at the end gap), or a sample fell       |
|       |           |        | outside a block. A block dropped for lack of room sets OVERRUN   |
|       |           |        | only, and one dropped because ENABLE is cleared or LOAD set sets |
|       |           |        | no flag.                                                         |
+-------+-----------+--------+------------------------------------------------------------------+
| 9     | OVERRUN   | W1C    | an engine pulsed ctl_overrun, a sample came fewer than 5 cycles  |
|       |           |        | after the previous one, or a complete block was dropped for lack |
|       |           |        | of room                                                          |
+-------+-----------+--------+------------------------------------------------------------------+
| 10    | OVERFLOW  | W1C    | the first butterfly saturation since rst_n in any engine         |
|       |           |        | (out_overflow rose), see the note below this table               |
+-------+-----------+--------+------------------------------------------------------------------+
| 11    | UNDERRUN  | W1C    | the sweep waited for E(n-3), the inverse transform for its       |
|       |           |        | engine, or the slicer for the error engine                       |
+-------+-----------+--------+------------------------------------------------------------------+
| 31:12 | -         | -      | reserved                                                         |
+-------+-----------+--------+------------------------------------------------------------------+

No legal input sets OVERFLOW, with one exception. The first transform of
u_eng_xa and u_eng_xb after power-up, or after memory BIST, reads an old
window half that was never written by samples and can saturate. Software
clears OVERFLOW after the first block of the first burst. The engine's
out_overflow stays set until rst_n, so no later saturation sets OVERFLOW
again before the next rst_n.

The weight word of each bin is laid out as below. The formats are defined in
the Datapath arithmetic section.

+-------+-------+-------------------------------------------+
| Bits  | Field | Format                                    |
+=======+=======+===========================================+
| 63:60 | s     | step exponent, unsigned                   |
+-------+-------+-------------------------------------------+
| 59:45 | WA_I  | 15-bit two's complement, 12 fraction bits |
+-------+-------+-------------------------------------------+
| 44:30 | WA_Q  | 15-bit two's complement, 12 fraction bits |
+-------+-------+-------------------------------------------+
| 29:15 | WB_I  | 15-bit two's complement, 12 fraction bits |
+-------+-------+-------------------------------------------+
| 14:0  | WB_Q  | 15-bit two's complement, 12 fraction bits |
+-------+-------+-------------------------------------------+

A WEIGHT_LO or WEIGHT_HI write changes only its 32 bits, through the SRAM
write mask. The bank is enabled only in the cycle of a host access.

5. JTAG test access port
========================

The test access port follows IEEE 1149.1 with a 4-bit instruction register.
The TAP state machine changes on the rising edge of tck, tst_tms and tst_tdi
are sampled on the rising edge, and tst_tdo changes on the falling edge. The
instruction register captures 4'b0001. The instructions are listed below.
Every other code selects BYPASS.

+-------------+------+--------+----------------------------------------------------------------+
| Instruction | Code | Length | Function                                                       |
+=============+======+========+================================================================+
| IDCODE      | 0001 | 32     | 32'h1FDC_0001 (version 1, part 0xFDC0, bit 0 set), selected    |
|             |      |        | after reset                                                    |
+-------------+------+--------+----------------------------------------------------------------+
| BYPASS      | 1111 | 1      | one-bit bypass                                                 |
+-------------+------+--------+----------------------------------------------------------------+
| BIST_START  | 0100 | 1      | a start request is raised at the tck edge that enters          |
|             |      |        | Run-Test/Idle with this instruction and stays raised while the |
|             |      |        | TAP stays there. A BIST start is taken on its rising edge, and |
|             |      |        | tck may stop at 0 after the entry edge                         |
+-------------+------+--------+----------------------------------------------------------------+
| BIST_STATUS | 0101 | 40     | captured in Capture-DR, [19:0] done, [39:20] fail, shifted out |
|             |      |        | from bit 0                                                     |
+-------------+------+--------+----------------------------------------------------------------+

A start request that rises while rst_n is low is dropped, and one that rises
in the first four clk cycles after rst_n rises may be dropped or taken.
Leaving and entering Run-Test/Idle again raises a new one.

The done and fail bits of BIST_STATUS follow the SRAM order below, with the
fail bit of each SRAM 20 positions above its done bit.

+----------+-----------------------------+--------------------------------+
| Bit      | SRAM                        | Instance                       |
+==========+=============================+================================+
| 0        | weight bank                 | u_sram_weight                  |
+----------+-----------------------------+--------------------------------+
| 1 to 3   | spectrum delay banks 0 to 2 | u_sram_delay0 to u_sram_delay2 |
+----------+-----------------------------+--------------------------------+
| 4 to 7   | banks 0 to 3                | u_eng_xa                       |
+----------+-----------------------------+--------------------------------+
| 8 to 11  | banks 0 to 3                | u_eng_xb                       |
+----------+-----------------------------+--------------------------------+
| 12 to 15 | banks 0 to 3                | u_eng_ifft                     |
+----------+-----------------------------+--------------------------------+
| 16 to 19 | banks 0 to 3                | u_eng_err                      |
+----------+-----------------------------+--------------------------------+

A start request clears every done and fail bit, and it starts BIST only in
OFF or IDLE. In any other state it is dropped after the clear. The
controllers then run March C- on all 20 SRAMs in parallel, with two data
backgrounds on the top SRAMs, and every done bit is set 5,131 clk cycles
after the start is accepted. Fail bits are valid once the matching done bit
is set. A start request while BIST runs is ignored, and tst_trst_n alone
does not stop a running BIST. BIST overwrites the contents of every SRAM,
the engine banks included.

6. Test ports
=============

6.1 Scan
--------

In shift mode tst_mode and tst_scan_en are high, clk, hclk and tck run at
40 ns, and rst_n, hresetn and tst_trst_n are held high. The chains are
mapped as below. In the RTL the top chains are tied to 0 at tst_scan_out, and
the flow stitches them.

+------+------------+-------+
| Bits | Chains     | Clock |
+======+============+=======+
| 1:0  | u_eng_xa   | clk   |
+------+------------+-------+
| 3:2  | u_eng_xb   | clk   |
+------+------------+-------+
| 5:4  | u_eng_ifft | clk   |
+------+------------+-------+
| 7:6  | u_eng_err  | clk   |
+------+------------+-------+
| 9:8  | top        | clk   |
+------+------------+-------+
| 10   | top        | hclk  |
+------+------------+-------+
| 11   | top        | tck   |
+------+------------+-------+

7. fdc_engine ports
===================

7.1 Port list
-------------

The engine ports are listed below. Every port is synchronous to clk, and the
engine is placed with no parameter override (BUTTERFLIES = 2).

+--------------+-----+-------+-------------------------------------------------------------------+
| Port         | Dir | Width | Description                                                       |
+==============+=====+=======+===================================================================+
| clk          | in  | 1     | core clock                                                        |
+--------------+-----+-------+-------------------------------------------------------------------+
| rst_n        | in  | 1     | reset, active low, already synchronized by the top                |
+--------------+-----+-------+-------------------------------------------------------------------+
| cfg_mode     | in  | 2     | window mode: 0 overlap-save, 1 full block, 2 zero-padded, tied at |
|              |     |       | the top                                                           |
+--------------+-----+-------+-------------------------------------------------------------------+
| cfg_inverse  | in  | 1     | 1: inverse transform (conjugate twiddles), tied at the top        |
+--------------+-----+-------+-------------------------------------------------------------------+
| cfg_enable   | in  | 1     | enables the root clock gate                                       |
+--------------+-----+-------+-------------------------------------------------------------------+
| in_valid     | in  | 1     | write one input word in this cycle                                |
+--------------+-----+-------+-------------------------------------------------------------------+
| in_addr      | in  | 8     | overlap-save and zero-padded: sample index 0 to 127 (bit 7        |
|              |     |       | ignored), full block: window index 0 to 255                       |
+--------------+-----+-------+-------------------------------------------------------------------+
| in_data      | in  | 32    | input word {I, Q}                                                 |
+--------------+-----+-------+-------------------------------------------------------------------+
| out_en       | in  | 1     | read one word of OUT                                              |
+--------------+-----+-------+-------------------------------------------------------------------+
| out_addr     | in  | 8     | natural index (bin for forward, time sample for inverse)          |
+--------------+-----+-------+-------------------------------------------------------------------+
| out_data     | out | 32    | word {I, Q}, 4 cycles after out_en                                |
+--------------+-----+-------+-------------------------------------------------------------------+
| out_exp      | out | 4     | block exponent of the spectrum in OUT, 0 to 12 (0 to 9 in         |
|              |     |       | zero-padded mode, whose pass 1 adds 0)                            |
+--------------+-----+-------+-------------------------------------------------------------------+
| out_ready    | out | 1     | OUT holds a spectrum that has not been released                   |
+--------------+-----+-------+-------------------------------------------------------------------+
| out_overflow | out | 1     | sticky until rst_n: a butterfly output saturated                  |
+--------------+-----+-------+-------------------------------------------------------------------+
| ctl_start    | in  | 1     | one-cycle pulse: the input window is complete, start a transform  |
+--------------+-----+-------+-------------------------------------------------------------------+
| ctl_busy     | out | 1     | a transform is running                                            |
+--------------+-----+-------+-------------------------------------------------------------------+
| ctl_done     | out | 1     | one-cycle pulse: the last write of pass 4 has landed in T1        |
+--------------+-----+-------+-------------------------------------------------------------------+
| ctl_release  | in  | 1     | one-cycle pulse: the top has finished reading OUT                 |
+--------------+-----+-------+-------------------------------------------------------------------+
| ctl_overrun  | out | 1     | one-cycle pulse: pass 2 waited for the swap, or a ctl_start came  |
|              |     |       | while busy                                                        |
+--------------+-----+-------+-------------------------------------------------------------------+
| scan_in      | in  | 2     | scan chain inputs, stitched by the flow                           |
+--------------+-----+-------+-------------------------------------------------------------------+
| scan_out     | out | 2     | scan chain outputs, tied to 0 in the RTL                          |
+--------------+-----+-------+-------------------------------------------------------------------+
| scan_en      | in  | 1     | scan shift enable                                                 |
+--------------+-----+-------+-------------------------------------------------------------------+
| test_mode    | in  | 1     | opens every clock gate through its test enable                    |
+--------------+-----+-------+-------------------------------------------------------------------+
| bist_start   | in  | 1     | one-cycle pulse: run March C- on all four banks                   |
+--------------+-----+-------+-------------------------------------------------------------------+
| bist_done    | out | 4     | per bank, set when its test has finished, cleared by bist_start   |
+--------------+-----+-------+-------------------------------------------------------------------+
| bist_fail    | out | 4     | per bank, set on a miscompare, cleared by bist_start              |
+--------------+-----+-------+-------------------------------------------------------------------+

Every engine port meets a register in the strip along the engine's south
edge. The engine is constrained with 4.0 ns of input and output delay against
the mean clock arrival in func and mbist (10.0 ns in shift), which leaves the
top its clock-to-output, the route from the band and the skew between the
levels.

7.2 Protocols
-------------

The cycle relations of the engine ports are given below, with t the cycle of
the request.

+--------------------+--------------------------------------------------------------------------+
| Request in cycle t | Relation                                                                 |
+====================+==========================================================================+
| in_valid           | in_addr and in_data are taken in cycle t. At most one word per cycle.    |
+--------------------+--------------------------------------------------------------------------+
| out_en             | out_data of out_addr is valid in cycle t+4. Allowed only while out_ready |
|                    | is high.                                                                 |
+--------------------+--------------------------------------------------------------------------+
| ctl_start          | ctl_busy is high from t+1 until the last write of pass 4 has landed.     |
|                    | ctl_done pulses in the first cycle with ctl_busy low again. A ctl_start  |
|                    | while ctl_busy is high is ignored, and ctl_overrun pulses in t+2.        |
+--------------------+--------------------------------------------------------------------------+
| ctl_done           | If OUT was free, T1 and OUT have swapped, and out_ready and out_exp are  |
|                    | valid in the same cycle. Otherwise the spectrum waits in T1.             |
+--------------------+--------------------------------------------------------------------------+
| ctl_release        | out_ready is still high in t+1 and low in t+2. A spectrum waiting in T1  |
|                    | is swapped into OUT at the end of t+2, and out_ready is high again from  |
|                    | t+3 with its out_exp.                                                    |
+--------------------+--------------------------------------------------------------------------+
| bist_start         | every bist_done and bist_fail bit clears within two cycles, and every    |
|                    | done bit rises 5,127 cycles after bist_start. The contents of every bank |
|                    | are lost.                                                                |
+--------------------+--------------------------------------------------------------------------+

The window rules for each mode are given below. They are the engine's side
of the read-before-write rules in the specification (section 4.4).

+--------------+---------------------------------------------------------------------------------+
| Mode         | Rule for ``in_`` writes                                                         |
+==============+=================================================================================+
| overlap-save | The half pointer flips at ctl_start, and only then. Writes of the next block    |
|              | go to the half that pass 1 reads as indices 0 to 127. A write to window index a |
|              | is legal only once pass 1 has read the pair that holds a, which it does at read |
|              | count 2(a mod 64) + (a div 64). A write on port A of bank 0 takes priority over |
|              | a pass 1 read in the same cycle and delays the pass by one cycle.               |
+--------------+---------------------------------------------------------------------------------+
| full block   | All 256 words are written before ctl_start. During pass 1 a write to window     |
|              | index a is legal only once pass 1 has read the pair that holds a, counted as    |
|              | for overlap-save with a mod 128. A write takes priority over a pass 1 read.     |
+--------------+---------------------------------------------------------------------------------+
| zero-padded  | Components lie in [-8191, 8191], and words are written in index order.          |
|              | ctl_start may be given one cycle after word 64 (window index 192) is written,   |
|              | and the remaining words follow at one per cycle on port A while pass 1 reads    |
|              | through port B. An interlock holds a pass 1 read whose word has not been        |
|              | written. Pass 1 runs with a shift of 0. Writes of the next block may begin in   |
|              | cycle t+128, with t the cycle of ctl_start, and each cycle in which the         |
|              | interlock holds a read moves that cycle one later.                              |
+--------------+---------------------------------------------------------------------------------+

RTL assertions check the overwrite rule, the zero-padded input range and
order, and that the interlock never holds a read.

cfg_mode and cfg_inverse are static. cfg_enable may fall only while ctl_busy
is low and no spectrum is held in T1 or OUT, and it is high throughout
memory BIST. While rst_n is low the engine ignores every request.

8. Meeting requests
===================

Where two requests can meet on one address or resource, the outcome is as
given below. Where the order is free, both outcomes are legal and the
testbench must accept either.

+--------------------------------+------------------------------------------------------------------------+
| Case                           | Outcome                                                                |
+================================+========================================================================+
| host weight access against a   | The sweep has the weight bank. With S the clk cycle of sw_start (T+601 |
| sweep                          | of the block in steady state), hclk at 100 MHz and each two-flop       |
|                                | synchronizer allowed one cycle more than its nominal two, an access    |
|                                | whose address phase is taken at an hclk edge in clk cycle B or earlier |
|                                | is served before that sweep, one taken from B+1 to A-1 before or after |
|                                | it, and one taken from A on after it. A new request is issued only     |
|                                | once the previous crossing access's handshake has returned to idle, so |
|                                | B and A depend on d, the number of hclk cycles from that access's last |
|                                | data cycle to the address phase (0 back to back, one more if it ended  |
|                                | with ERROR after its request had crossed):                             |
|                                |                                                                        |
|                                | - d = 0: B = S-12, A = S-7                                             |
|                                | - d = 1: B = S-11, A = S-6                                             |
|                                | - d = 2: B = S-10, A = S-4                                             |
|                                | - d = 3: B = S-8, A = S-3                                              |
|                                | - d = 4: B = S-7, A = S-3                                              |
|                                | - d = 5 or more, or no crossing access before: B = S-6, A = S-3        |
|                                |                                                                        |
|                                | A sweep is never delayed, because a host access uses the port for one  |
|                                | cycle and the sweep's first weight read comes seven cycles after       |
|                                | sw_start.                                                              |
+--------------------------------+------------------------------------------------------------------------+
| host write and then read of    | Served in order, and the read returns the written value. In a running  |
| the same bin                   | state a sweep can update the bin between the two accesses.             |
+--------------------------------+------------------------------------------------------------------------+
| WEIGHT_LO and WEIGHT_HI of one | Each half is written alone, and a sweep can fall between them. A       |
| bin in a running state         | consistent word is written only in LOAD.                               |
+--------------------------------+------------------------------------------------------------------------+
| two AHB-Lite accesses back to  | Served in order. The address phase of the second is taken in the last  |
| back                           | cycle of the first's data phase.                                       |
+--------------------------------+------------------------------------------------------------------------+
| CTRL write during traffic      | SINGLE, ADAPT, MU and FADE_SHIFT are sampled at each block start and   |
|                                | apply to that whole block. Each bit reaches the clk domain within 3    |
|                                | clk cycles of the data phase, and a block that starts in those cycles  |
|                                | can take each bit from either the old or the new value. ENABLE cleared |
|                                | or LOAD set ends the burst (specification, section 5.2).               |
+--------------------------------+------------------------------------------------------------------------+
| CTRL read after a CTRL write   | Returns the new value at once. STATUS.STATE follows only after the     |
|                                | crossing.                                                              |
+--------------------------------+------------------------------------------------------------------------+
| STATUS write of 1 and a new    | The event wins and the bit stays set.                                  |
| event in the same cycle        |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| counter clear and a new        | The measurement counts into the cleared value.                         |
| measurement in the same cycle  |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| ctl_release and ctl_done in    | The new spectrum waits in T1 and is swapped into OUT at the end of the |
| the same cycle                 | second cycle after the release, as for any waiting spectrum.           |
+--------------------------------+------------------------------------------------------------------------+
| ctl_release while out_ready is | Ignored.                                                               |
| low                            |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| in_valid and a pass 1 read of  | The write takes port A and the read waits one cycle. In zero-padded    |
| bank 0 in one cycle            | mode pass 1 reads through port B, so neither waits.                    |
+--------------------------------+------------------------------------------------------------------------+
| ctl_start while busy           | Ignored, ctl_overrun pulses and STATUS.OVERRUN is set. The sequencer   |
|                                | never does this in normal operation.                                   |
+--------------------------------+------------------------------------------------------------------------+
| BIST start while BIST runs     | Ignored, the done and fail bits are kept.                              |
+--------------------------------+------------------------------------------------------------------------+
| BIST start outside OFF and     | The done and fail bits are cleared and the start is dropped.           |
| IDLE, or in the cycle a block  |                                                                        |
| begins                         |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| weight access when the state   | An access that reaches the clk domain after the state has left LOAD    |
| leaves LOAD                    | ends with ERROR.                                                       |
+--------------------------------+------------------------------------------------------------------------+
| sample after the 128th without | Dropped, FRAME_ERR set.                                                |
| smp_start                      |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| smp_start before the 128th     | The short block is dropped, FRAME_ERR set, and a new block starts with |
| sample                         | this sample.                                                           |
+--------------------------------+------------------------------------------------------------------------+
| hresetn during an AHB-Lite     | The transfer is abandoned. A weight write in flight lands once or not  |
| access                         | at all, and no access is made after the clk domain has seen the reset. |
+--------------------------------+------------------------------------------------------------------------+
| rst_n during a weight or       | The data phase ends with ERROR once the hclk domain has seen the       |
| counter access                 | reset, within 4 hclk cycles. A weight write in flight lands once or    |
|                                | not at all, and a request still pending when clk leaves reset is       |
|                                | answered with ERROR and never served.                                  |
+--------------------------------+------------------------------------------------------------------------+
| rst_n during a block           | The block and every block in flight are lost. The state is OFF after   |
|                                | release.                                                               |
+--------------------------------+------------------------------------------------------------------------+
| tst_trst_n during a scan of    | The TAP returns to Test-Logic-Reset, and a running BIST continues.     |
| BIST_STATUS                    |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| access in the first cycles     | An AHB-Lite transfer waits with ahb_hreadyout low and is then served,  |
| after a reset ends             | where the fabric's HREADY follows ahb_hreadyout (section 4.1). A       |
|                                | sample is ignored. The TAP stays in Test-Logic-Reset until the second  |
|                                | tck edge after the release.                                            |
+--------------------------------+------------------------------------------------------------------------+
