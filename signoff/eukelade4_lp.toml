include = "signoff/eukelade4_lp.limits.toml"
design = "designs/eukelade4_lp.json"

# the layout folder; another one is judged with -D pnr=FOLDER
[vars]
pnr = "build/pnr4_lp"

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
from = ["u_core.u_regfile.request"]
reason = "four-phase request from the register file, through a 2-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_sync.acknowledge"]
reason = "four-phase acknowledge from the core, through a 2-flop synchronizer without reset into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regfile.hold_weights", "u_core.u_regfile.hold_bound", "u_core.u_regfile.hold_number"]
reason = "the holding registers stay still from APPLY until the acknowledge returns, and the core copies them only when the synchronized request is 1 and the acknowledge is 0"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_sync.probe*", "u_core.u_cfg_sync.cfg_number*"]
reason = "the core's next free configuration number and its next configuration's number rest while the handshake is idle, and the register file takes them only when PENDING is 0 (at an accepted APPLY, or when PENDING first falls after an AHB reset), an enable that needs the synchronized acknowledge at 0"

# status
[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane*.u_lane.u_front.input_stage.active"]
reason = "lane ACTIVE level, through a 2-flop synchronizer into hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_lane*.u_lane.u_back.tag_gray"]
reason = "3-bit Gray count of tag errors, one bit changing at a time, through 2-flop synchronizers into hclk"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp", "hrdata[15]", "hrdata[21]", "hrdata[23]"]
reason = "the slave is zero-wait and always answers OKAY, and no register has a field at these read data bits (ID is 0x45524600 plus LANES)"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hsize", "hwdata[14]", "hwdata[15]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every access is a word, so haddr[1:0] and hsize are ignored, htrans[1] alone marks a transfer, and no writable field lies at these write data bits with four lanes"

# Registers that the fan-out stage copies after scan stitching, by their RTL
# names, as scripts/retimed_list.py writes them from the copy list clones.txt of
# the revision's layout LP-9; check-retimed fails when the two differ. The rtl check pairs each
# kind of copy alone but not every copy at once, and leaves readers of an
# unpaired copy unpaired as well (runs I0 to I19 on the three-lane block).
# Listed here, what they feed rests on the check's random runs, and the
# equivalence checker proves the final netlist equal to the stitched one, which
# it proves equal to the RTL (make lec-final DESIGN=eukelade4_lp).
[[retimed]]
registers = [
  "u_core.g_lane[0].u_lane.u_back.u_coder.halve_3",
  "u_core.g_lane[0].u_lane.u_back.u_fifo.stall",
  "u_core.g_lane[0].u_lane.u_back.u_packer.full_1",
  "u_core.g_lane[0].u_lane.u_back.u_packer.octet_1[0]",
  "u_core.g_lane[0].u_lane.u_back.u_packer.octet_1[1]",
  "u_core.g_lane[0].u_lane.u_back.u_packer.octet_1[2]",
  "u_core.g_lane[0].u_lane.u_back.u_packer.octet_1[3]",
  "u_core.g_lane[0].u_lane.u_back.u_packer.octet_1[4]",
  "u_core.g_lane[0].u_lane.u_back.u_packer.trailer_valid",
  "u_core.g_lane[0].u_lane.u_front.lookahead.pack_slot[1]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.pack_unit[0]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.pack_unit[2]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.read_pending",
  "u_core.g_lane[0].u_lane.u_front.lookahead.read_select",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage1_first_column",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[1]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[2]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[3]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[4]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[5]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[6]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[7]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[8]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[9]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north[10]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[0]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[1]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[2]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[3]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[4]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[5]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[6]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[7]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[8]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[9]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_north_west[10]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[0]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[1]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[2]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[3]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[4]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[5]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[6]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[7]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[8]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[9]",
  "u_core.g_lane[0].u_lane.u_front.lookahead.stage3_delta_west[10]",
  "u_core.g_lane[1].u_lane.u_back.u_coder.halve_3",
  "u_core.g_lane[1].u_lane.u_back.u_fifo.stall",
  "u_core.g_lane[1].u_lane.u_back.u_fifo.write_pointer[2]",
  "u_core.g_lane[1].u_lane.u_back.u_fifo.write_pointer[3]",
  "u_core.g_lane[1].u_lane.u_back.u_packer.full_1",
  "u_core.g_lane[1].u_lane.u_back.u_packer.octet_1[0]",
  "u_core.g_lane[1].u_lane.u_back.u_packer.octet_1[1]",
  "u_core.g_lane[1].u_lane.u_back.u_packer.octet_1[2]",
  "u_core.g_lane[1].u_lane.u_back.u_packer.octet_1[3]",
  "u_core.g_lane[1].u_lane.u_back.u_packer.octet_1[4]",
  "u_core.g_lane[1].u_lane.u_back.u_packer.trailer_valid",
  "u_core.g_lane[1].u_lane.u_front.lookahead.pack_slot[1]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.pack_unit[2]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.read_pending",
  "u_core.g_lane[1].u_lane.u_front.lookahead.read_select",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage1_first_column",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage2_first_column",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[1]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[2]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[3]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[4]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[5]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[6]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[7]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[8]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[9]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north[10]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[0]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[1]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[2]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[3]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[4]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[5]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[6]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[7]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[8]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[9]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_north_west[10]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[0]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[1]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[2]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[3]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[4]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[5]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[6]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[7]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[8]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[9]",
  "u_core.g_lane[1].u_lane.u_front.lookahead.stage3_delta_west[10]",
  "u_core.g_lane[2].u_lane.u_back.u_coder.halve_3",
  "u_core.g_lane[2].u_lane.u_back.u_fifo.stall",
  "u_core.g_lane[2].u_lane.u_back.u_fifo.write_pointer[2]",
  "u_core.g_lane[2].u_lane.u_back.u_fifo.write_pointer[3]",
  "u_core.g_lane[2].u_lane.u_back.u_packer.full_1",
  "u_core.g_lane[2].u_lane.u_back.u_packer.octet_1[0]",
  "u_core.g_lane[2].u_lane.u_back.u_packer.octet_1[1]",
  "u_core.g_lane[2].u_lane.u_back.u_packer.octet_1[2]",
  "u_core.g_lane[2].u_lane.u_back.u_packer.octet_1[3]",
  "u_core.g_lane[2].u_lane.u_back.u_packer.octet_1[4]",
  "u_core.g_lane[2].u_lane.u_back.u_packer.trailer_valid",
  "u_core.g_lane[2].u_lane.u_front.lookahead.pack_slot[1]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.pack_unit[0]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.pack_unit[1]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.pack_unit[2]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.read_pending",
  "u_core.g_lane[2].u_lane.u_front.lookahead.read_select",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage1_first_column",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[1]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[2]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[3]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[4]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[5]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[6]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[7]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[8]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[9]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north[10]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[1]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[2]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[3]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[4]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[5]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[6]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[7]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[8]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[9]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_north_west[10]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[1]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[2]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[3]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[4]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[5]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[6]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[7]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[8]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[9]",
  "u_core.g_lane[2].u_lane.u_front.lookahead.stage3_delta_west[10]",
  "u_core.g_lane[3].u_lane.u_back.u_coder.halve_3",
  "u_core.g_lane[3].u_lane.u_back.u_fifo.stall",
  "u_core.g_lane[3].u_lane.u_back.u_fifo.write_pointer[2]",
  "u_core.g_lane[3].u_lane.u_back.u_fifo.write_pointer[3]",
  "u_core.g_lane[3].u_lane.u_back.u_packer.full_1",
  "u_core.g_lane[3].u_lane.u_back.u_packer.octet_1[0]",
  "u_core.g_lane[3].u_lane.u_back.u_packer.octet_1[1]",
  "u_core.g_lane[3].u_lane.u_back.u_packer.octet_1[2]",
  "u_core.g_lane[3].u_lane.u_back.u_packer.octet_1[3]",
  "u_core.g_lane[3].u_lane.u_back.u_packer.octet_1[4]",
  "u_core.g_lane[3].u_lane.u_back.u_packer.trailer_valid",
  "u_core.g_lane[3].u_lane.u_front.lookahead.pack_slot[1]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.pack_unit[2]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.read_pending",
  "u_core.g_lane[3].u_lane.u_front.lookahead.read_select",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage1_first_column",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[0]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[1]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[2]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[3]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[4]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[5]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[6]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[7]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[8]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[9]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north[10]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[1]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[2]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[3]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[4]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[5]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[6]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[7]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[8]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[9]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_north_west[10]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[0]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[1]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[2]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[3]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[4]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[5]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[6]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[7]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[8]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[9]",
  "u_core.g_lane[3].u_lane.u_front.lookahead.stage3_delta_west[10]",
  "u_core.u_cfg_sync.probe[0]",
  "u_core.u_cfg_sync.probe[1]",
  "u_core.u_cfg_sync.probe[2]",
  "u_core.u_cfg_sync.probe[3]",
  "u_core.u_cfg_sync.probe[4]",
  "u_core.u_cfg_sync.probe[5]",
  "u_core.u_cfg_sync.probe[6]",
  "u_core.u_cfg_sync.probe[7]",
  "u_core.u_merge.skid_valid",
  "u_core.u_reset_tree.branch",
  "u_core.u_reset_tree.rst[0]",
  "u_core.u_reset_tree.rst[2]",
  "u_core.u_reset_tree.rst[3]",
  "u_core.u_reset_tree.rst[4]",
  "u_core.u_reset_tree.rst[6]",
  "u_core.u_reset_tree.rst[7]",
  "u_core.u_reset_tree.rst[8]",
  "u_core.u_reset_tree.rst[10]",
  "u_core.u_reset_tree.rst[11]",
  "u_core.u_reset_tree.rst[12]",
  "u_core.u_reset_tree.rst[14]",
  "u_core.u_reset_tree.rst[15]",
  "u_core.u_reset_tree.rst[17]",
  "u_core.u_reset_tree.rst[18]",
  "u_core.u_reset_tree.rst[19]",
  "u_core.u_reset_tree.rst[20]",
  "u_core.u_reset_tree.rst[21]",
  "u_core.u_reset_tree.rst[22]",
]
reason = "the layout's fan-out stage copies these registers after scan stitching, to keep every register within 24 sinks; the rtl check does not pair every copy at once (runs I6 to I19), and the equivalence checker proves the final netlist equal to the stitched one and that one equal to the RTL"

# With only the copies listed, the rtl check of run S9 left the look-ahead's
# packing registers and the packers' octet registers of every lane without a
# partner, copies and the registers that read them alike. Run E2 listed these
# register families in all four lanes and passed 7 of 7 items, with 6,636 of
# 79,383 compare points on random cycles; run E1, which listed the two modules
# whole, passed with 14,252 of 46,607.
[[retimed]]
registers = [
  "u_core.g_lane*.u_lane.u_front.lookahead.pack_*",
  "u_core.g_lane*.u_lane.u_front.lookahead.queue_count*",
  "u_core.g_lane*.u_lane.u_back.u_packer.octet_*",
]
reason = "these registers read copies of the fan-out stage or are copied themselves, and the rtl check does not pair them at four lanes with the copies alone listed (run S9); the equivalence checker proves the final netlist equal to the stitched one and that one equal to the RTL"

[files]
synth = "build/synth4_lp/eukelade4.v"
def = "$pnr/final/eukelade4.def"
gds = "$pnr/final/eukelade4.gds"

[power]
workload = "test=workload"

# committed views against the build
[[rebuilt]]
committed = "views/eukelade4_lp/eukelade4.lef"
built = "$pnr/views/eukelade4.lef"

[[rebuilt]]
committed = "views/eukelade4_lp/eukelade4_*.lib"
built = "$pnr/views/eukelade4_*.lib"

# The revision takes release 1.2's slot: ports, pins, their order and the
# outline are those of the released derivative's floorplan, whose pins and
# outline equal its final layout's (runs/lowpower.rst).
[frozen]
start = "build/pnr4/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a revision that drops into the slot of release 1.2: placement, clock tree and routing are its own"

# The revision's own targets: 15% under release 1.2's 58.85 mW in the same
# workload, and release 1.2's worst setup and hold slack kept (run S16: +15.2
# ps at SS, +5.6 ps at FF), so that power is not bought with the margin.
[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "setup_slack_ns"
min = 0.0152

[[goal]]
figure = "hold_slack_ns"
min = 0.0056


# The project's checks, each with a fault planted in a copy (tests/cases/faults).
# The make commands keep the layout databases as built (-o), since a copy holds
# only the built files that needs names. A fault whose check takes over five
# minutes with and without it is planted only at a release.
[[fault]]
name = "pin_wrong_edge"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-pin-edge"
command = "make DESIGN=eukelade4_lp pnr-check -o build/pnr4_lp/6_2_place.odb -o build/pnr4_lp/3_scan.odb THREADS=2"
says = "FAIL pins:"
needs = ["build/pnr4_lp/6_2_place.def", "build/pnr4_lp/3_scan.def", "build/pnr4_lp/chains.txt"]

[[fault]]
name = "loop_stage_placed"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-loop-stage-placed"
command = "make DESIGN=eukelade4_lp pnr-loop-slack -o build/pnr4_lp/6_2_place.odb THREADS=2"
says = "loop_slack: FAIL"
needs = ["build/pnr4_lp/6_2_place.def"]

[[fault]]
name = "reset_not_applied"
patch = "tests/cases/faults/reset_not_applied.patch"
command = "make DESIGN=eukelade4_lp checks-final CHECKS=check-reset-sim CHECK_THREADS=2"
says = "reset_sim FAIL:"

[[fault]]
name = "scan_chain_bypassed"
patch = "tests/cases/faults/scan_chain_bypassed.patch"
command = "make DESIGN=eukelade4_lp checks-final CHECKS=check-scan-shift CHECK_THREADS=2"
says = "chains do not shift"
needs = ["build/pnr4_lp/final/eukelade4.v", "build/pnr4_lp/chains_final.txt"]

[[fault]]
name = "fanout_unclone"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-unclone"
command = "make DESIGN=eukelade4_lp checks-final CHECKS=check-fanout CHECK_THREADS=2"
says = "fanout FAIL:"
needs = ["build/pnr4_lp/final/eukelade4.def"]

[[fault]]
name = "slvt_share"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-slvt"
command = "make DESIGN=eukelade4_lp checks-final CHECKS=check-slvt-share"
says = "slvt_share FAIL:"
needs = ["build/pnr4_lp/final/eukelade4.def"]

[[fault]]
name = "latency_13_cycles"
patch = "tests/cases/faults/latency_13_cycles.patch"
command = "make DESIGN=eukelade4_lp checks-final CHECKS=check-latency CHECK_THREADS=2"
says = "latency FAIL: latency 13 cycles"
needs = ["build/checks4_lp/latency/obj/Veukelade_tb"]
release = true

[[fault]]
name = "start_before_scan"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-start-def"
command = "make DESIGN=eukelade4_lp checks-final CHECKS=check-utilization CHECK_THREADS=2"
says = "FAIL utilization:"
needs = ["build/pnr4_lp/final/eukelade4.def", "build/pnr4_lp/3_scan.def", "build/pnr4_lp/1_floorplan.def", "build/pnr4_lp/chains_final.txt"]
release = true

# the proof of the final netlist against the stitched one; the stitched netlist's
# own proof against the RTL is left out (-o), since the fault does not touch it
[[fault]]
name = "output_inverted"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-output-inverted"
command = "make DESIGN=eukelade4_lp lec-final -o build/synth4_lp/eukelade4.v -o build/pnr4_lp/4_2_stitch.odb -o build/lec4_lp/stitched/verdict.txt THREADS=2 PNR_THREADS=2"
says = "exit 1, not proved"
needs = ["build/synth4_lp/eukelade4.v", "build/pnr4_lp/4_2_stitch.odb", "build/pnr4_lp/final/eukelade4.v", "build/lec4_lp/ref/ref.v", "build/lec4_lp/netlists/stitched.v"]

[[fault]]
name = "reserved_track"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-reserved-strap"
command = "make DESIGN=eukelade4_lp pnr-check-routed -o build/pnr4_lp/final/eukelade4.odb -o build/pnr4_lp/views/eukelade4.lef"
says = "FAIL DEF shapes on reserved M7 tracks"
needs = ["build/pnr4_lp/final/eukelade4.def", "build/pnr4_lp/final/eukelade4.gds"]

[[fault]]
name = "port_clock_late"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-port-clock"
command = "make DESIGN=eukelade4_lp pnr-clock-report -o build/pnr4_lp/views/eukelade4_ss.spef -o build/pnr4_lp/views/eukelade4_tt.spef -o build/pnr4_lp/views/eukelade4_ff.spef PNR_THREADS=2"
says = "clocks outside the window"
needs = ["build/pnr4_lp/final/eukelade4.def", "build/pnr4_lp/views/eukelade4_ss.spef", "build/pnr4_lp/views/eukelade4_tt.spef", "build/pnr4_lp/views/eukelade4_ff.spef"]

[[fault]]
name = "loop_stage_routed"
build = "make -f Makefile -f tests/cases/faults/plant.mk DESIGN=eukelade4_lp fault-loop-stage-routed"
command = "make DESIGN=eukelade4_lp pnr-loop-slack-routed -o build/pnr4_lp/views/eukelade4_ss.spef THREADS=2"
says = "loop_slack: FAIL"
needs = ["build/pnr4_lp/final/eukelade4.def", "build/pnr4_lp/views/eukelade4_ss.spef"]
release = true

[[fault]]
name = "copy_not_listed"
build = "sed -i '/halve_3/d' build/pnr4_lp/clones.txt"
command = "make DESIGN=eukelade4_lp check-retimed"
says = "retimed FAIL:"
needs = ["build/pnr4_lp/clones.txt"]

# smp_ready comes from its own register, as in the ECO
[[fault]]
name = "ready_port_inverted"
build = "python3 tests/cases/faults/edit.py invert_output build/pnr4_lp/final/eukelade4.v --port 'smp_ready[1]'"
command = "make DESIGN=eukelade4_lp check-ready"
says = "ready FAIL:"
needs = ["build/pnr4_lp/final/eukelade4.v"]
