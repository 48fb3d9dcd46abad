# Katoomba-WRE top: sign-off configuration
include = ["signoff/wre_top.limits.toml", "signoff/wre_top.sources.toml", "$tile_power"]
design = "designs/wre_top.json"
patience = 4
name = "wre_top$variant"
# The five shift clocks come from one tester at one period, each group's edge 2 ns after the previous one.
related_clocks = [["scan_clk_g0", "scan_clk_g1", "scan_clk_g2", "scan_clk_g3", "scan_clk_g4"]]

# Power and drop run on the sustained workload; a variant each gives them for shift and for idle. The shift variant
# counts each tile at the power of the tile's shift run, from settings that scripts/tile_power.py writes:
#   signoff run signoff/wre_top.toml --only power,ir -D variant=-shift -D run=test=shift -D window=shift -D power_mode=shift
#       -D tile_power=build/signoff-settings/wre_top-shift.tile-power.toml
#   signoff run signoff/wre_top.toml --only power -D variant=-idle -D run=test=idle -D window=idle
[vars]
variant = ""
tile_power = "signoff/wre_top.tile-power.toml"
run = "test=workload"
window = "steady"
power_mode = "func"

[files]
synth = "build/wre_top/synth/wre_top.v"
def = "build/wre_top/final/wre_top.def"
gds = "build/wre_top/final/wre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/wre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wre_top_shift.sdc"]

# The SRAMs, each with its own model, and Liberty without the platform's placeholder power, since the
# specification gives 4 mW an SRAM (make macro-views writes the copies)
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]
lib = { typical = "build/macros/fakeram7_256x256.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

[[macro]]
name = "wre_tile"
lef = "build/wre_tile/views/wre_tile.lef"
gds = "build/wre_tile/final/wre_tile.gds"
lib = { slow = "build/wre_tile/views/wre_tile_slow.lib", typical = "build/wre_tile/views/wre_tile_typical.lib", fast = "build/wre_tile/views/wre_tile_fast.lib" }

# Budgets that the specification leaves to the implementation: scan ports at half the period, and every port's
# driver and load
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Crossings named by the specification
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous resets, each taken into both clock domains through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "the same synchronizers in shift mode, clocked by the top's shift clock"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst", "u_cdc.u_bist_request.acknowledge_q", "u_cdc.u_bist_request.request_q",
    "u_cdc.u_job_request.acknowledge_q", "u_cdc.u_job_request.request_q", "u_cdc.u_status_request.acknowledge_q",
    "u_cdc.u_status_request.request_q"]
reason = "the core's reset state into hclk, and the request and acknowledge levels of the job, BIST and status handshakes, each through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.snapshot"]
to = ["u_cdc.status_copy"]
reason = "the status snapshot holds still in clk while its acknowledge is synchronized; the hclk copy's clock gate opens on that acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.rb_count", "u_ahb.rb_start", "u_ahb.rb_tile", "u_ahb.cfg_rb_count", "u_ahb.cfg_eval_enable"]
to = ["u_cdc.job_rb_desc_q", "u_cdc.job_rb_count_q", "u_cdc.job_eval_enable_q"]
reason = "the job's readback descriptors and enable hold still in hclk while START is pending, and load in clk on the synchronized request"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs are read only in shift mode; in functional mode scan_en is 0 and no flip-flop takes them"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "each of the top's chains ends with the AHB clock's flip-flops, which the layout chooses; the scan outputs are read only in shift mode, and in functional mode they carry no data"

# Activity for power and drop: the named run, inside the window that its FIGURE lines mark
[power]
workload = "$run"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
mode = "$power_mode"

# AHB-Lite inputs that the slave does not need: the byte address bits, burst, protection and lock, the low bit of
# HTRANS (BUSY counts as IDLE, and NONSEQ and SEQ differ only there), and write-data bits that no register holds
[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
    "ahb_hwdata[7]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
    "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
    "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes word addresses and single transfers, and these write-data bits fall on no register bit"
