# =============================================================================
# fdc_top.toml    Top-level sign-off configuration
# =============================================================================

include = "signoff/fdc_top.limits.toml"
design  = "designs/fdc_top.json"

# Each ECO round reads sign-off's extraction of the stage before it, from
# a run with that stage and only the parasitics.
[vars]
stage = "14_eco"

[files]
synth = "build/fdc_top/1_synth.v"
odb   = "build/fdc_top/$stage.odb"
gds   = "build/fdc_top/$stage.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/fdc_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/fdc_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/fdc_top/mbist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "fdc_engine"
lef  = "build/fdc_engine/views/fdc_engine.lef"
gds  = "build/fdc_engine/10_eco.gds"
lib  = { slow = "build/fdc_engine/views/fdc_engine_slow.lib", typical = "build/fdc_engine/views/fdc_engine_typ.lib", fast = "build/fdc_engine/views/fdc_engine_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { tst_scan_en = 0 }
ports  = ["tst_scan_in*", "tst_scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flip-flops at the floorplan and stitches the top's four chains after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

# The slave tells an access from IDLE and BUSY by HTRANS[1] alone and serves
# SEQ and NONSEQ transfers alike, so HTRANS[0] is never read.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite slave that treats SEQ and NONSEQ alike and decodes only HTRANS[1]"

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Each reset pin asserts asynchronously and is released through its own
# domain's fdc_reset_sync.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "hresetn", "tst_trst_n"]
modes  = ["func", "mbist"]
reason = "asynchronous reset pins, released through a two-stage synchronizer in their own domain"

# The core and AHB resets, once synchronized, also clear the other side's
# handshake registers, so that an access in flight across a reset of either
# side ends with an ERROR response.
[[crossing]]
scheme = "reset"
from   = ["u_rst_clk.released", "u_rst_hclk.released"]
reason = "synchronized resets that also clear the opposite domain's handshake registers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.bist_done", "u_mbist.bist_fail", "u_registers.channel", "u_registers.control", "u_registers.host_ok_clk", "u_registers.loaded_clk", "u_registers.request", "u_registers.state_clk", "u_registers.u_frame_err_sync.acknowledge", "u_registers.u_frame_err_sync.request", "u_registers.u_overflow_sync.acknowledge", "u_registers.u_overflow_sync.request", "u_registers.u_overrun_sync.acknowledge", "u_registers.u_overrun_sync.request", "u_registers.u_underrun_sync.acknowledge", "u_registers.u_underrun_sync.request", "u_tap.start_request"]
reason = "quasi-static control and status, handshake requests and acknowledges, and BIST start and results, each through a two-stage fdc_sync"

# The AHB side holds the request fields until the core has seen the
# synchronized request, and the core holds its result until the AHB side
# has seen the synchronized channel state.
[[crossing]]
scheme = "qualified"
from   = ["u_registers.request_write", "u_registers.request_wdata", "u_registers.request_target", "u_registers.request_addr"]
to     = ["u_registers.target_write", "u_registers.host_wdata", "u_registers.host_req", "u_registers.target", "u_registers.host_addr"]
reason = "request fields held in hclk and loaded in clk only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.channel_data"]
to     = ["u_registers.result_data"]
reason = "result word held in clk and taken in hclk only once the synchronized channel state reads done; the access's result travels in the Gray-coded channel state itself"

# Outside shift the scan inputs carry nothing, because tst_scan_en holds
# every scan flip-flop on its functional input.
[[crossing]]
scheme = "other"
from   = ["tst_scan_in"]
modes  = ["func", "mbist"]
reason = "scan inputs, idle outside shift, reaching the engines' chains"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------

# The chip's trunk feeds five VDD and five VSS taps along the north edge,
# on the northmost TopMetal2 strap of each net over the north engines,
# alternating at a tenth of the die width. They are the only supply sources.
[power]
mode = "func"
sources.VDD = [
    ["TopMetal2", 192.48, 2512.5],
    ["TopMetal2", 962.40, 2512.5],
    ["TopMetal2", 1732.32, 2512.5],
    ["TopMetal2", 2502.24, 2512.5],
    ["TopMetal2", 3272.16, 2512.5],
]
sources.VSS = [
    ["TopMetal2", 577.44, 2474.7],
    ["TopMetal2", 1347.36, 2474.7],
    ["TopMetal2", 2117.28, 2474.7],
    ["TopMetal2", 2887.20, 2474.7],
    ["TopMetal2", 3657.12, 2474.7],
]
