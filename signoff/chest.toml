include = "signoff/chest.limits.toml"
design = "design.json"

# about 260,000 cells after the clock stage: every tool gets four times its usual time
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[power]
workload = "test=workload"

# scan shift: the functional ports keep their functional budgets, which the
# tester's 5 ns period meets with room
[[timing.port]]
name = "pilot_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# functional mode: the tester holds the scan ports still, and the SDC gives
# them a short budget of their own
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# scan is added by the flow: flops swapped for scan flops and chains stitched after placement
[[inserted]]
hold = { scan_en = 0, "SDFH*/SI" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the flow swaps every flop for its scan twin and stitches 16 chains by clock group and location in global placement. The scan inputs are held too, since scan_en = 0 leaves them unused: a chain link between register bits that the RTL makes equal (u_seq/cb_bulk_sel) otherwise turns the rtl check to a reading that merges those bits and leaves 721 registers unpaired"

# lockup latches between the clock domains of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock to the other holds the bit for half a cycle in a lockup latch (DLLx1), which the flow adds while stitching"

# clock-domain crossings; every synchronizer is a chest_sync of two stages
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "the core reset is asserted from outside at any time and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
reason = "the fabric reset is asserted from outside at any time and released through the fabric reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_req_q", "u_cdc.ram_req_q"]
gated_by = ["u_cdc.core_reset_q"]
reason = "four-phase requests from the fabric; the core's reset copy sets each synchronizer to the busy value, so a request left high across a core reset is never taken as new"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.cfg_ack_q", "u_cdc.ram_ack_q", "u_cdc.cfg_valid_q", "u_cdc.core_ready_q", "u_cdc.stale_q", "u_cdc.sticky_q"]
reason = "acknowledges of the two handshakes and status levels of the core, each bit synchronized alone; the sticky bits and the stale flag are levels that stay until cleared by a configuration block"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.cfg_hold_q", "u_cdc.cfg_hold_new_q", "u_cdc.cfg_hold_clear_q"]
reason = "the held configuration block is stable while the request is high and is copied by the core on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.ram_hold_select_q", "u_cdc.ram_hold_word_q", "u_cdc.ram_hold_write_q", "u_cdc.ram_hold_wdata_q"]
reason = "the held SRAM access is stable while the request is high and is copied by the core on the rising edge of its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.bus_rdata_q"]
reason = "the core holds the read data from the end of the access until the request falls, and the fabric takes it when its synchronized acknowledge shows the access done"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes a transfer on htrans[1] alone: BUSY is answered as IDLE and SEQ as NONSEQ, because every access is a single word and no burst changes the response"
