# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# drivers
# the timing views are written without driving cells, because write_timing_model would count
# the clock port's driver into every arc and the top drives these pins with its own cells
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports core_clk]]
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set vt [expr {[llength [get_lib_cells -quiet */BUFx4_ASAP7_75t_L]] ? "L" : "R"}]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_$vt -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_$vt -pin Y $data_inputs
}

# loads
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# spine inputs
# an input that goes straight into a bank register leaves 60% of the cycle to the top, for its
# launching register, its buffers and up to about 300 um of spine and channel wire
set scan_ports [get_ports {scan_en test_mode scan_in[*]}]
set spine_inputs {}
foreach port $data_inputs {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend spine_inputs $port
  }
}
set_input_delay {*}$core_outside -max 400 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs

# inputs with logic in the bank
# these pass a few gates in the bank before their register, so the top keeps 250 ps, enough for its
# launching register and about 200 um of spine wire
set logic_inputs [get_ports -quiet $bank_logic_inputs]
set_input_delay {*}$core_outside -max 250 $logic_inputs
set_input_delay {*}$core_outside -min 0 $logic_inputs
# these pass ten or so gates, so the top keeps 200 ps and sends them from a register within about 100 um
set deep_inputs [get_ports -quiet $bank_deep_inputs]
set_input_delay {*}$core_outside -max 200 $deep_inputs
set_input_delay {*}$core_outside -min 0 $deep_inputs

# spine outputs
# every output comes from a bank register, which leaves the top 400 ps for the spine wire and the
# logic in front of its own register, the longest being the read merge to the east end
set spine_outputs [lsearch -all -inline -not -glob [all_outputs] {scan_out*}]
set_output_delay {*}$core_outside -max 400 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs

# scan chains
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set budget [expr {0.3 * $core_period}]
  set_input_delay {*}$core_outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_outside -min 0 [get_ports "scan_out\[$chain\]"]
}
