include = "signoff/eukelade.limits.toml"
design = "design.json"

# the layout folder; another one is judged with -D pnr=FOLDER
[vars]
pnr = "build/pnr"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl_models/fakeram7_256x32.sv"]

# Scan ports carry no data in functional mode. They keep the share of the period
# that the tester takes in shift (2.0 of 10 ns), so that their paths stay timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after a first global placement, and the RTL leaves scan_in unread and ties scan_out low"

# core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, released by the two reset_sync stages"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode holds the core reset inactive, and rst_n still reaches only the two reset_sync stages, which are on no chain"

# configuration transfer
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.request"]
reason = "four-phase request from the register file, through a 2-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.acknowledge"]
reason = "four-phase acknowledge from the core, through a 2-flop synchronizer without reset into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.hold_weights", "u_regfile.hold_bound", "u_regfile.hold_number"]
reason = "the holding registers stay still from APPLY until the acknowledge returns, and the core copies them only when the synchronized request is 1 and the acknowledge is 0"

# status
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_front.input_stage.active"]
reason = "lane ACTIVE level, through a 2-flop synchronizer into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane.u_back.tag_gray"]
reason = "3-bit Gray count of tag errors, one bit changing at a time, through 2-flop synchronizers into hclk"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp", "hrdata[15]", "hrdata[19]", "hrdata[21]", "hrdata[23]"]
reason = "the slave is zero-wait and always answers OKAY, and no register has a field at these read data bits (ID is 0x45524600 plus LANES)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hwdata[14]", "hwdata[15]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word, so haddr[1:0] and hsize are ignored, htrans[1] alone marks a transfer, and no writable field lies at these write data bits with three lanes"

[files]
synth = "build/synth/eukelade.v"
def = "$pnr/final/eukelade.def"
gds = "$pnr/final/eukelade.gds"

[power]
workload = "test=workload"
