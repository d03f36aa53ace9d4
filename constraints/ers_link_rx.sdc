# clocks
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers
# the timing views are written without driving cells, because write_timing_model would count
# the clock port's driver into every arc and the top drives these pins with its own cells
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
  set vt [expr {[llength [get_lib_cells -quiet */BUFx4_ASAP7_75t_L]] ? "L" : "R"}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_$vt -pin Y [get_ports {rx_clk rx_data[*] rx_frame[*]}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y [get_ports rx_rst_n]
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_$vt -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y [get_ports {core_rst_n beat_ready}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_$vt -pin Y [get_ports {scan_en test_mode scan_in[*]}]
}

# loads
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# receive lanes
set lanes [get_ports {rx_data[*] rx_frame[*]}]
set rx_outside [list -clock rx_clk]
if {!$lanes_at_pin} {
  set rx_outside [at_mean_arrival rx_clk]
}
set_input_delay {*}$rx_outside -max 350 $lanes
set_input_delay {*}$rx_outside -min 150 $lanes
set_input_delay {*}$rx_outside -clock_fall -max 350 -add_delay $lanes
set_input_delay {*}$rx_outside -clock_fall -min 150 -add_delay $lanes

# beat interface and events
set_input_delay {*}$core_outside -max 400 [get_ports beat_ready]
set_input_delay {*}$core_outside -min 0 [get_ports beat_ready]
# the beat and the link reset feed the top's assembly clock gates, whose enables need the larger share
set beat_outputs [get_ports {beat_valid beat_data[*] link_reset}]
set_output_delay {*}$core_outside -max 480 $beat_outputs
set_output_delay {*}$core_outside -min 0 $beat_outputs
set event_outputs [get_ports {frame_error crc_error}]
set_output_delay {*}$core_outside -max 400 $event_outputs
set_output_delay {*}$core_outside -min 0 $event_outputs

# scan chains
set period(rx_clk) $rx_period
set period(core_clk) $core_period
foreach {chain clock edge} {0 rx_clk rise 1 rx_clk fall 2 core_clk rise} {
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
set resets [get_ports {rx_rst_n core_rst_n}]
source [file join $constraints crossings.sdc]

# the receiver always holds FIFO words and synchronizers on both clocks, so a query that finds
# none means they were renamed and their paths would be timed as ordinary ones
if {![llength $words] || [llength $synchronized] != 2} {
  error "crossings: found [llength $words] FIFO words and first stages on [llength $synchronized] clocks, expected words and 2"
}
