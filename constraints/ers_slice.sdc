# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach link {0 1 2 3} {
  create_clock -name rx_clk$link -period $rx_period [get_ports rx_clk$link]
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# the clock port's driver into every arc and the chip drives these pins with its own cells
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set vt [expr {[llength [get_lib_cells -quiet */BUFx4_ASAP7_75t_L]] ? "L" : "R"}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_$vt -pin Y [get_ports {rx_clk? rx_data?[*] rx_frame?[*]}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y [get_ports rx_rst_n?]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_$vt -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_$vt -pin Y [get_ports {core_rst_n timebase[*]}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y [get_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_valid}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y [get_ports {scan_en test_mode scan_in[*]}]
}

# loads
set_load 20 [get_ports {cr_return[*]}]
set_load 3 [get_ports {out_valid out_conn[*] out_data[*]}]
set_load 3 [get_ports {ring_out_data[*] ring_out_valid}]
set_load 3 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# receive lanes
foreach link {0 1 2 3} {
  set lanes [get_ports "rx_data$link\[*\] rx_frame$link\[*\]"]
  set rx_outside [list -clock rx_clk$link]
  if {!$lanes_at_pin} {
    set rx_outside [at_mean_arrival rx_clk$link]
  }
  set_input_delay {*}$rx_outside -max 350 $lanes
  set_input_delay {*}$rx_outside -min 150 $lanes
  set_input_delay {*}$rx_outside -clock_fall -max 350 -add_delay $lanes
  set_input_delay {*}$rx_outside -clock_fall -min 150 -add_delay $lanes
}

# credit return
set_output_delay {*}$core_outside -max 360 [get_ports {cr_return[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cr_return[*]}]

# timebase
set_input_delay {*}$core_outside -max 330 [get_ports {timebase[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {timebase[*]}]

# framer
set framer [get_ports {out_valid out_conn[*] out_data[*]}]
set_output_delay {*}$core_outside -max 270 $framer
set_output_delay {*}$core_outside -min 0 $framer

# register ring
set_input_delay {*}$ring_outside -max 2500 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 2500 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan chains
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains $chain core_clk rise
}
lappend chains 8 ring_clk rise
foreach link {0 1 2 3} {
  set first [expr {9 + 3 * $link}]
  lappend chains $first rx_clk$link rise [expr {$first + 1}] rx_clk$link fall [expr {$first + 2}] core_clk rise
}
for {set chain 21} {$chain < 37} {incr chain} {
  lappend chains $chain core_clk rise
}
set period(core_clk) $core_period
set period(ring_clk) $ring_period
foreach link {0 1 2 3} {
  set period(rx_clk$link) $rx_period
}
foreach {chain clock edge} $chains {
  set outside [at_mean_arrival $clock]
  if {$edge eq "fall"} {
    lappend outside -clock_fall
  }
  set budget [expr {0.3 * $period($clock)}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# crossings
set crossing_bound 666.67
set resets [get_ports {core_rst_n ring_rst_n rx_rst_n?}]
source [file join $constraints crossings.sdc]
