`verilator_config
// the shared package holds constants of every unit, most of which this unit does not use
lint_off -rule UNUSEDPARAM -file "*ers_pkg.sv"
