..
   Written by flow/lib/pin_table.py from the pin order files of make views
   (flow/lib/pin_order.tcl). Run make pin-tables after make views.

fdc_engine
----------

The engine's pins are listed below, in data-flow order.

==============  =========  =====  =========  ========================  ======  ===========
Pin             Direction  Side   Layer      Position (um)             Clock   Budget (ns)
==============  =========  =====  =========  ========================  ======  ===========
clk             input      south  Metal4     x = 774.720               clk     -
rst_n           input      west   Metal3     y = 143.640               clk     4.000
cfg_mode[1:0]   input      west   Metal3     y = 64.260 to 65.520      clk     4.000
cfg_inverse     input      west   Metal3     y = 63.000                clk     4.000
cfg_enable      input      west   Metal3     y = 61.740                clk     4.000
in_valid        input      west   Metal3     y = 60.480                clk     4.000
in_addr[7:0]    input      west   Metal3     y = 10.080 to 18.900      clk     4.000
in_data[31:0]   input      west   Metal3     y = 20.160 to 59.220      clk     4.000
out_en          input      west   Metal3     y = 134.820               clk     4.000
out_addr[7:0]   input      west   Metal3     y = 84.420 to 93.240      clk     4.000
out_data[31:0]  output     west   Metal3     y = 94.500 to 133.560     clk     4.000
out_exp[3:0]    output     west   Metal3     y = 136.080 to 139.860    clk     4.000
out_ready       output     west   Metal3     y = 142.380               clk     4.000
out_overflow    output     west   Metal3     y = 141.120               clk     4.000
ctl_start       input      west   Metal3     y = 71.820                clk     4.000
ctl_busy        output     west   Metal3     y = 66.780                clk     4.000
ctl_done        output     west   Metal3     y = 68.040                clk     4.000
ctl_release     input      west   Metal3     y = 70.560                clk     4.000
ctl_overrun     output     west   Metal3     y = 69.300                clk     4.000
scan_in[1:0]    input      west   Metal3     y = 146.160 to 147.420    clk     4.000
scan_out[1:0]   output     west   Metal3     y = 148.680 to 149.940    clk     4.000
scan_en         input      west   Metal3     y = 144.900               static  -
test_mode       input      west   Metal3     y = 151.200               static  -
bist_start      input      west   Metal3     y = 83.160                clk     4.000
bist_done[3:0]  output     west   Metal3     y = 73.080 to 76.860      clk     4.000
bist_fail[3:0]  output     west   Metal3     y = 78.120 to 81.900      clk     4.000
VDD             inout      strap  TopMetal1  20 straps across the die  -       -
VSS             inout      strap  TopMetal1  19 straps across the die  -       -
==============  =========  =====  =========  ========================  ======  ===========

fdc_top
-------

The macro's pins are listed below, in data-flow order.

=================  =========  =====  =========  ================================  ======  ===========
Pin                Direction  Side   Layer      Position (um)                     Clock   Budget (ns)
=================  =========  =====  =========  ================================  ======  ===========
clk                input      south  Metal4     x = 20.160                        clk     -
rst_n              input      south  Metal4     x = 27.840                        async   7.500
hclk               input      south  Metal4     x = 696.000                       hclk    -
hresetn            input      south  Metal4     x = 703.680                       async   7.500
tck                input      south  Metal4     x = 2,760.000                     tck     -
tst_trst_n         input      south  Metal4     x = 2,904.000                     async   7.500
smp_a_i[11:0]      input      west   Metal3     y = 40.320 to 124.800             clk     3.000
smp_a_q[11:0]      input      west   Metal3     y = 132.480 to 216.960            clk     3.000
smp_b_i[11:0]      input      west   Metal3     y = 224.640 to 309.120            clk     3.000
smp_b_q[11:0]      input      west   Metal3     y = 316.800 to 401.280            clk     3.000
smp_valid          input      west   Metal3     y = 439.680                       clk     3.000
smp_start          input      west   Metal3     y = 408.960                       clk     3.000
smp_tag[2:0]       input      west   Metal3     y = 416.640 to 432.000            clk     3.000
sym_i[15:0]        output     east   Metal3     y = 40.320 to 213.120             clk     3.400
sym_q[15:0]        output     east   Metal3     y = 224.640 to 397.440            clk     3.400
sym_valid          output     east   Metal3     y = 455.040                       clk     3.400
sym_start          output     east   Metal3     y = 408.960                       clk     3.400
sym_tag[2:0]       output     east   Metal3     y = 420.480 to 443.520            clk     3.400
ahb_hsel           input      south  Metal4     x = 396.480                       hclk    5.000
ahb_haddr[11:0]    input      south  Metal4     x = 35.520 to 120.000             hclk    5.000
ahb_htrans[1:0]    input      south  Metal4     x = 427.200 to 434.880            hclk    5.000
ahb_hwrite         input      south  Metal4     x = 688.320                       hclk    5.000
ahb_hsize[2:0]     input      south  Metal4     x = 404.160 to 419.520            hclk    5.000
ahb_hwdata[31:0]   input      south  Metal4     x = 442.560 to 680.640            hclk    5.000
ahb_hready         input      south  Metal4     x = 373.440                       hclk    5.000
ahb_hreadyout      output     south  Metal4     x = 381.120                       hclk    5.000
ahb_hresp          output     south  Metal4     x = 388.800                       hclk    5.000
ahb_hrdata[31:0]   output     south  Metal4     x = 127.680 to 365.760            hclk    5.000
tst_tms            input      south  Metal4     x = 2,880.000                     tck     10.000
tst_tdi            input      south  Metal4     x = 2,832.000                     tck     10.000
tst_tdo            output     south  Metal4     x = 2,856.000                     tck     10.000
tst_mode           input      south  Metal4     x = 2,784.000                     static  -
tst_scan_en        input      south  Metal4     x = 2,808.000                     static  -
tst_scan_in[9:0]   input      south  Metal4     x = 2,928.000 to 3,144.000        clk     10.000
tst_scan_in[10]    input      south  Metal4     x = 3,168.000                     hclk    10.000
tst_scan_in[11]    input      south  Metal4     x = 3,192.000                     tck     10.000
tst_scan_out[9:0]  output     south  Metal4     x = 3,216.000 to 3,432.000        clk     10.000
tst_scan_out[10]   output     south  Metal4     x = 3,456.000                     hclk    10.000
tst_scan_out[11]   output     south  Metal4     x = 3,480.000                     tck     10.000
VDD                inout      north  TopMetal1  50 pins, x = 52.260 to 3,797.820  -       -
VDD                inout      south  TopMetal1  50 pins, x = 52.260 to 3,797.820  -       -
VDD                inout      strap  TopMetal2  34 straps across the die          -       -
VSS                inout      north  TopMetal1  51 pins, x = 14.040 to 3,836.040  -       -
VSS                inout      south  TopMetal1  51 pins, x = 14.040 to 3,836.040  -       -
VSS                inout      strap  TopMetal2  35 straps across the die          -       -
=================  =========  =====  =========  ================================  ======  ===========
