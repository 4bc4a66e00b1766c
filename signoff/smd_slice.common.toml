# The design's macros, scan, port budgets and crossings, judged the same in
# every configuration; each configuration holds its own outline goals

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# clock and reset pins: the slicer's buffer drives them too
[[timing.port]]
name = ["clk_core", "pclk", "rst_core_n", "presetn"]
driver = "BUFx2_ASAP7_75t_L"

# pclk scan chain: the APB budget
[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# clk_core scan chains and the enable: the ring and index budgets
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# the functional budgets hold in scan shift too
[[timing.port]]
name = ["ring_frame*", "ring_valid"]
modes = ["shift"]
input_ns = [0.0, 0.364]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = ["idx_value*", "idx_overflow", "idx_valid"]
modes = ["shift"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "pstrb*", "pprot*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# reset pins into their own synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "rst_core_n is asynchronous at the pin and passes a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "presetn is asynchronous at the pin and passes a two-flop synchronizer in pclk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core's synchronized reset reaches pclk only through the STATUS.core_reset synchronizer"

# levels between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_input.held", "u_input.rate_err", "u_regs.request", "u_regs.run", "u_table_port.ack"]
reason = "CTRL.run, the table request and acknowledge, and the held and rate_err levels each pass a two-flop synchronizer"

# table handshake data, held while the request or acknowledge is up
[[crossing]]
scheme = "qualified"
from = ["u_regs.table_data", "u_regs.command", "u_regs.table_address"]
reason = "the core captures the access when its synchronizer sees the request, and the pclk side holds them until the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_table_port.data_core", "u_table_port.answer_error"]
reason = "pclk takes the answer when its synchronizer sees the acknowledge, and the core holds it until the request falls"

# BOUND copied while held
[[crossing]]
scheme = "qualified"
from = ["u_regs.bound"]
to = ["u_input.bound_core"]
reason = "the core copies BOUND only while held, and BOUND can be written only while the synchronized held is 1 and CTRL.run is 0"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pprot"]
reason = "registers are word aligned and the slave ignores the protection type, as the interface specifies"
