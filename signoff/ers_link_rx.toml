include = "signoff/ers_link_rx.limits.toml"
design = "designs/ers_link_rx.json"

[files]
synth = "build/flow/ers_link_rx/synth/ers_link_rx.v"
def = "build/flow/ers_link_rx/final.def"
gds = "build/flow/ers_link_rx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ers_link_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_link_rx_shift.sdc"]
