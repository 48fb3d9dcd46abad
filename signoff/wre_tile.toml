# Gate-evaluation tile: sign-off configuration
include = "signoff/wre_tile.limits.toml"
design = "designs/wre_tile.json"
patience = 2
name = "wre_tile$variant"

# Power and drop run on the sustained workload; a variant each gives them for shift and for idle:
#   signoff run signoff/wre_tile.toml --only power,ir -D variant=-shift -D run=test=shift -D window=shift -D power_mode=shift
#   signoff run signoff/wre_tile.toml --only power -D variant=-idle -D run=test=idle -D window=idle
[vars]
variant = ""
run = "test=workload"
window = "steady"
power_mode = "func"

[files]
synth = "build/wre_tile/synth/wre_tile.v"
def = "build/wre_tile/final/wre_tile.def"
gds = "build/wre_tile/final/wre_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/wre_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wre_tile_shift.sdc"]

# The SRAMs of the rest of the design, which the top's bench simulates around the tile, with Liberty without the
# platform's placeholder power (make macro-views writes the copies)
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]
lib = { typical = "build/macros/fakeram7_256x256.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lib = { typical = "build/macros/fakeregfile_128x64.lib" }

# Budgets at the spine edge, derived in the design specification (tile boundary)
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Activity for power and drop: the named run, inside the window that its FIGURE lines mark
[power]
workload = "$run"
from_ns = "${window}_start_ns"
to_ns = "${window}_end_ns"
mode = "$power_mode"

# Instruction fields that the scheduler alone reads: each slot's level-start bit and the fetch source, which the
# tile needs only for the slots and halves that the window writes
[[allow]]
what = "unread_input"
names = ["ins_word[17]", "ins_word[18]", "ins_word[19]", "ins_word[20]", "ins_word[21]", "ins_word[22]",
    "ins_word[23]", "ins_word[24]", "ins_word[61]", "ins_word[80]", "ins_word[81]", "ins_word[82]",
    "ins_word[83]", "ins_word[125]", "ins_word[151]", "ins_word[152]", "ins_word[189]", "ins_word[208]",
    "ins_word[209]", "ins_word[210]", "ins_word[211]", "ins_word[212]", "ins_word[213]", "ins_word[214]",
    "ins_word[215]", "ins_word[216]", "ins_word[253]"]
reason = "the scheduler reads these instruction bits (level start, fetch bank and tile); the tile's decode does not need them"
