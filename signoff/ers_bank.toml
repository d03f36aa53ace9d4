include = "signoff/ers_bank.limits.toml"
design = "designs/ers_bank.json"

[files]
synth = "build/flow/ers_bank/synth/ers_bank.v"
def = "build/flow/ers_bank/final.def"
gds = "build/flow/ers_bank/final.gds"

# the layout's run-time copies of the memories' views, whose M4 obstruction and rails stand back from the pins
[[macro]]
name = "fakeram_256x128"
lef = "build/flow/lef/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/flow/lef/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ers_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_bank_shift.sdc"]

# scan and clock ports first, since the first entry that matches binds each key
[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.200]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.200]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.200]

# budgets of the bank's ports in the top's cycle, the reasons in the constraints document; shift keeps them
[[timing.port]]
name = "*"
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement; scan_en selects their scan input"

# test_mode reaches every level with the scan ports; the bank has no reset or clock of its own to bypass with it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank takes the top's synchronized reset and core_clk alone, so test mode changes nothing inside it; the port keeps the scan interface of the three levels alike"
