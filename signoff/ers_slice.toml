include = "signoff/ers_slice.limits.toml"
design = "designs/ers_slice.json"
patience = 3

[files]
synth = "build/flow/ers_slice/synth/ers_slice.v"
def = "build/flow/ers_slice/final.def"
gds = "build/flow/ers_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ers_link_rx"
lef = "build/flow/ers_link_rx/abstract/ers_link_rx.lef"
gds = "build/flow/ers_link_rx/final.gds"
lib = { slow = "build/flow/ers_link_rx/abstract/ers_link_rx_SS.lib", typical = "build/flow/ers_link_rx/abstract/ers_link_rx_TT.lib", fast = "build/flow/ers_link_rx/abstract/ers_link_rx_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ers_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_slice_shift.sdc"]
