# Huntite-VSU sign-off settings shared by every revision

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
