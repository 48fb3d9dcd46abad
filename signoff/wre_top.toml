# Katoomba-WRE top: sign-off configuration
include = ["signoff/wre_top.limits.toml", "signoff/wre_top.sources.toml"]
design = "designs/wre_top.json"
patience = 4
name = "wre_top$variant"

# Power and drop run on the sustained workload; a variant each gives them for shift and for idle:
#   signoff run signoff/wre_top.toml --only power,ir -D variant=-shift -D run=test=shift -D window=shift -D power_mode=shift
#   signoff run signoff/wre_top.toml --only power -D variant=-idle -D run=test=idle -D window=idle
[vars]
variant = ""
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

# Activity for power and drop: the named run, inside the window that its FIGURE lines mark
[power]
workload = "$run"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
mode = "$power_mode"
