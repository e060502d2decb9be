# Modes, macros and design settings of the top and its ECO

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sutlej_crg/func.sdc"]

[[mode]]
name = "pair_off"
sdc = ["constraints/sutlej_crg/pair_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sutlej_crg/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sutlej_crg/mbist.sdc"]

# Macros
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "crg_part"
lef = "$views/crg_part.lef"
gds = "$layout/crg_part/6_final.gds"
lib = { slow = "$views/crg_part_SS.lib", typical = "$views/crg_part_TT.lib", fast = "$views/crg_part_FF.lib" }

# Input bits that the block does not decode
[[allow]]
what = "unread_input"
names = ["iqm_enq0_data[14]", "iqm_enq0_data[15]", "iqm_enq0_data[16]", "iqm_enq0_data[17]", "iqm_enq0_data[18]", "iqm_enq0_data[19]", "iqm_enq0_data[20]", "iqm_enq0_data[21]", "iqm_enq1_data[14]", "iqm_enq1_data[15]", "iqm_enq1_data[16]", "iqm_enq1_data[17]", "iqm_enq1_data[18]", "iqm_enq1_data[19]", "iqm_enq1_data[20]", "iqm_enq1_data[21]"]
reason = "bits [21:14] of an enqueue report are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the two low address bits are never decoded"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "block reset, taken as a level by the two flops of u_rst_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
reason = "register port reset, taken as a level by the two flops of u_reg_rst_sync"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_trst_sync.*"]
reason = "TAP reset brought into clk by u_trst_sync, so that the BIST controller ignores BIST control while it is asserted"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
to = ["u_tap.*"]
reason = "asynchronous reset of the TAP flops, which must act with tap_tck stopped; TMS is held at 1 while it is released, so in Test-Logic-Reset every TAP register's next state is its reset value and a release near a TCK edge changes nothing, while the two status synchronizers resolve as usual"

# Power controller
[[crossing]]
scheme = "synchroniser"
from = ["pwr_sw_ack"]
reason = "the chip's power controller answers asynchronously; u_pwr_ack_sync"

# Register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*"]
reason = "four-phase request level into clk through u_reg_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_*"]
reason = "command held from a cycle before request rises until the acknowledge returns, taken in clk when the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_ctrl.acknowledge*"]
reason = "four-phase acknowledge level into reg_clk through u_reg_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_ctrl.read_data*"]
reason = "read data held while acknowledge is 1, loaded into reg_rdata when the synchronized acknowledge is seen"

# BIST control and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_bist_ctrl.gen_bit[18].gen_zero.u_flop"]
reason = "BIST_CTRL run bit into clk through u_bist_run_sync"

[[crossing]]
scheme = "qualified"
from = ["u_tap.u_bist_ctrl.gen_bit*"]
reason = "BIST_CTRL select bits, which change only at Update-DR together with the run bit or are cleared with it on entry to Test-Logic-Reset, and are taken in clk after the synchronized run has risen"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done*", "u_bist.running*"]
reason = "BIST done and running into tap_tck through the TAP's two-flop status synchronizers"

[[crossing]]
scheme = "other"
from = ["u_bist.fail*"]
reason = "BIST fail bits change only while a run is in progress and are steady before done rises; BIST_STATUS captures them beside the synchronized done, and the host reads them only once done is 1"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at floorplan and stitched after global placement, so the RTL ties the top's chains 16 and 17 low and leaves their inputs unread"

# Registers that synthesis folds
[[retimed]]
registers = ["u_packer.candidate_queue[8]", "u_packer.candidate_queue[9]", "u_packer.candidate_queue[18]", "u_packer.candidate_queue[19]", "u_packer.candidate_queue[28]", "u_packer.candidate_queue[29]", "u_packer.candidate_queue[38]", "u_packer.candidate_queue[39]"]
reason = "bits 9:8 of each packer lane's candidate_queue (lane p holds bits 10p+9:10p) are loaded only with the lane's own partition number and have no reset, so synthesis holds them as constants and these eight bits have no flop; the other 32 bits keep their flops and names"
