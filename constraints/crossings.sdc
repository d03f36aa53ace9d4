# raw resets
# every raw reset is asynchronous and reaches only synchronizer first stages, so it is bounded by
# one functional core_clk period, which keeps its arrival at the synchronizers of a domain within a cycle
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# an asynchronous reset carries no hold requirement
set_false_path -hold -from $resets

# synchronizer first stages
set synchronized {}
foreach destination [all_clocks] {
  set name [get_name $destination]
  set first_stages {}
  foreach cell [all_registers -clock $name -cells] {
    if {[string match {*.meta$*} [get_full_name $cell]]} {
      lappend first_stages $cell
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne $name} {
      lappend sources $clock
    }
  }
  if {![llength $first_stages] || ![llength $sources]} {
    continue
  }
  lappend synchronized $name
  # a first stage samples one bit from another clock, mostly a bit of a Gray count; one functional
  # core_clk period, the faster clock of every pair in the slice, keeps those bits within a cycle
  set_max_delay -ignore_clock_latency $crossing_bound -from $sources -to $first_stages
  # the second stage resolves the sample, so the arrival carries no hold requirement
  set_false_path -hold -from $sources -to $first_stages
}

# fifo words
set words [get_cells -hierarchical -quiet {*u_fifo.g_entry*.word*}]
if {[llength $words]} {
  # a word is loaded on the rx_clk edge that moves its Gray pointer, a clock gate's delay later, and the
  # read side takes it two core_clk cycles after the synchronizer's first stage samples that pointer, at
  # least 1.33 ns after the edge, so one core_clk period bounds it
  set_max_delay -ignore_clock_latency $crossing_bound -from $words -to [get_clocks core_clk]
  # the word stays unchanged until the read side has taken it, so there is no hold requirement
  set_false_path -hold -from $words -to [get_clocks core_clk]
}

# register ring words
set requests [get_cells -hierarchical -quiet {*u_ring_cfg.request_*}]
if {[llength $requests]} {
  # the table request is loaded on the ring edge that raises its request flag, and the core takes
  # it two core_clk cycles after the flag passes its synchronizer, so one core_clk period bounds it
  set_max_delay -ignore_clock_latency $crossing_bound -from $requests -to [get_clocks core_clk]
  # the request stays unchanged until the core acknowledges it, so there is no hold requirement
  set_false_path -hold -from $requests -to [get_clocks core_clk]
}
set answers [get_cells -hierarchical -quiet {*u_ring_cfg.result_* *u_counters.snap_counts*}]
if {[llength $answers]} {
  # a table answer is loaded with the rising acknowledge and taken when the acknowledge has passed its
  # synchronizer, while the counter copy is complete two core_clk cycles after the acknowledge and is used
  # only by a read made while no snapshot is busy, both 10 ns or more after the acknowledge, so one
  # core_clk period bounds them with wide margin
  set_max_delay -ignore_clock_latency $crossing_bound -from $answers -to [get_clocks ring_clk]
  # the core holds the copy until the next request, so there is no hold requirement
  set_false_path -hold -from $answers -to [get_clocks ring_clk]
}
