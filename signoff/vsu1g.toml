# Huntite-VSU sign-off configuration, 1.0 GHz grade vsu1g
#
# The grade has eco2's function at every port and its own constraints at 1.0 ns, so it takes its modes from its own
# constraints and repeats the revisions' settings of macros, inserted scan ports, crossings and constant outputs.

include = ["signoff/vsu1g.limits.toml"]
name = "vsu1g"
design = "build/vsu1g/design.json"
patience = 3

[files]
synth = "build/vsu1g/flow/synth/vsu.v"
def = "build/vsu1g/flow/final/vsu.def"
gds = "build/vsu1g/flow/final/vsu.gds"

# The grade is laid out afresh on the released floorplan, so only the pins and the outline are held to the released
# base's layout
[frozen]
start = "build/flow/final/vsu.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade drops in where eco2 stands, on the released floorplan with its pins in their places and order"

[[mode]]
name = "func"
sdc = ["constraints/vsu1g/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsu1g/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue_status.level_gray_q"]
reason = "Gray-coded write-queue level, one bit changes per fm_clk cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fm_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own synchronizer"

[[allow]]
what = "constant_output"
names = ["wb_data[45]", "wb_data[46]", "wb_data[47]", "wb_data[48]", "wb_data[49]", "wb_data[50]", "wb_data[51]", "wb_data[52]", "wb_data[53]", "wb_data[54]", "wb_data[55]", "wb_data[56]", "wb_data[57]", "wb_data[58]", "wb_data[59]", "wb_data[60]", "wb_data[61]", "wb_data[62]", "wb_data[63]"]
reason = "bits 63:45 of a writeback descriptor are zero by the interface"

[[allow]]
what = "unread_input"
names = ["lk0_data[204]", "lk1_data[204]"]
reason = "the write bit of a lookup does not enter the replacement policy"
