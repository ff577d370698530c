include = "signoff/chest.limits.toml"
design = "design.json"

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and ties scan_out low; the flow swaps every flop for its scan twin and stitches 16 chains by location in global placement"

# lockup latches between the clock domains of a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a chain that passes from one clock to the other holds the bit for half a cycle in a lockup latch (DLLx1), which the flow adds while stitching"
