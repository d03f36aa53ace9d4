include = ["signoff/ers_slice.limits.toml", "signoff/ers_slice.power.toml"]
design = "designs/ers_slice.json"
patience = 3

[files]
synth = "build/flow/ers_slice/synth/ers_slice.v"
def = "build/flow/ers_slice/final.def"
gds = "build/flow/ers_slice/final.gds"

# the memories by the layout's run-time copies of their views, whose M4 obstruction and rails stand back from
# the pins; the payload memories stand inside the banks alone
[[macro]]
name = "fakeram_256x128"
lef = "build/flow/lef/fakeram_256x128.lef"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/flow/lef/fakeram_256x64.lef"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "ers_link_rx"
lef = "build/flow/ers_link_rx/abstract/ers_link_rx.lef"
gds = "build/flow/ers_link_rx/final.gds"
lib = { slow = "build/flow/ers_link_rx/abstract/ers_link_rx_SS.lib", typical = "build/flow/ers_link_rx/abstract/ers_link_rx_TT.lib", fast = "build/flow/ers_link_rx/abstract/ers_link_rx_FF.lib" }

[[macro]]
name = "ers_bank"
lef = "build/flow/ers_bank/abstract/ers_bank.lef"
gds = "build/flow/ers_bank/final.gds"
lib = { slow = "build/flow/ers_bank/abstract/ers_bank_SS.lib", typical = "build/flow/ers_bank/abstract/ers_bank_TT.lib", fast = "build/flow/ers_bank/abstract/ers_bank_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ers_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ers_slice_shift.sdc"]

[timing]
max_delay_ns = 0.6667

[[timing.port]]
name = "rx_data*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_frame*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_clk*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_rst_n*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "timebase*"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "cr_*"
load_ff = 20

[[timing.port]]
name = "out_*"
load_ff = 3

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_in_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
load_ff = 3

[[timing.port]]
name = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_in*"
input_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]
load_ff = 3

# the locked budgets bind func only; shift repeats them
[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.150, 0.350]
both_edges = true

[[timing.port]]
name = "rx_frame*"
modes = ["shift"]
input_ns = [0.150, 0.350]
both_edges = true

[[timing.port]]
name = "cr_*"
modes = ["shift"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "out_*"
modes = ["shift"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "timebase*"
modes = ["shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ring_cfg.enable"]
reason = "global enable, a static level from the ring's control register, one ers_sync_bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_ring_cfg.u_handshake.request", "u_ring.u_ring_cfg.u_handshake.ack", "u_ring.u_ring_cnt.u_handshake.request", "u_ring.u_ring_cnt.u_handshake.ack"]
reason = "four-phase request and acknowledge of the table access and the counter snapshot, one ers_sync_bit each way"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_link*.core_rst_n", "u_link*.rx_rst_n"]
reason = "raw resets into the hardened link receivers, which synchronize them in both of their domains; their own run checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "raw asynchronous resets, asserted and released through two-stage ers_sync_reset synchronizers in each domain that sees them"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_cfg.request_*"]
reason = "table request word, held from the request until the acknowledge and taken by the core only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_ring_cfg.result_*", "u_ring.u_counters.snap_counts_byte*"]
reason = "table answer and counter copy, held by the core and taken by the ring only under the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement; scan_en selects their scan input"

# coverage exclusions
[[coverage.exclude]]
module = "ers_assembly"
text = ["default: begin"]
reason = "cell_state_t has six codes; state is reset to FREE and every arm loads a named code, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "ers_assembly"
text = ["count <= (beat_number == 4'd0) ? 4'd1 : 4'd0;"]
reason = "the receiver writes the start flag only with beat number 0 (ers_link_framer sets out_beat to 0 on every start code) and the FIFO passes the word unchanged, so a start beat with another number, the else arm, never reaches the assembly"

[[coverage.exclude]]
module = "ers_handshake"
text = ["default: core_next = CORE_IDLE;"]
reason = "core_state_t has three codes; core_state is reset to CORE_IDLE and loaded only from core_next, which always holds a named code, so code 3 never occurs"

# design faults, each restored by its patch: the review rows first, then those found at the ports
[[fault]]
name = "rescue_wake_query_cycle"
patch = "tests/faults/rescue_wake_query_cycle.patch"
fails = "bench:run/test=burst"

[[fault]]
name = "walk_write_holds_port"
patch = "tests/faults/walk_write_holds_port.patch"
fails = "bench:run/test=overrun"

[[fault]]
name = "cache_victim_taken_entry"
patch = "tests/faults/cache_victim_taken_entry.patch"
fails = "bench"

[[fault]]
name = "cache_write_lookup_entry"
patch = "tests/faults/cache_write_lookup_entry.patch"
fails = "bench:run/test=reconfig,verilator+rand+reset+2,verilator+seed+9"

[[fault]]
name = "fill_one_at_a_time"
patch = "tests/faults/fill_one_at_a_time.patch"
fails = "bench:run/test=burst"

[[fault]]
name = "round_robin_three_bits"
patch = "tests/faults/round_robin_three_bits.patch"
fails = "bench"

[[fault]]
name = "restart_behind_due_now"
patch = "tests/faults/restart_behind_due_now.patch"
fails = "bench:run/test=duplicates"

[[fault]]
name = "ring_reset_clears_enable"
patch = "tests/faults/ring_reset_clears_enable.patch"
fails = "bench:run/test=reconfig,verilator+rand+reset+2,verilator+seed+9"

[[fault]]
name = "fill_above_table_read"
patch = "tests/faults/fill_above_table_read.patch"
fails = "bench:run/test=macro"

[[fault]]
name = "restart_beyond_due_passed"
patch = "tests/faults/restart_beyond_due_passed.patch"
fails = "bench:run/test=duplicates"

[[fault]]
name = "pick_passes_waiting_entry"
patch = "tests/faults/pick_passes_waiting_entry.patch"
fails = "bench:run/test=span"

[[fault]]
name = "enable_write_takes_expected"
patch = "tests/faults/enable_write_takes_expected.patch"
fails = "bench:run/test=reconfig,verilator+rand+reset+2,verilator+seed+9"

[[fault]]
name = "restart_write_refuses_read"
patch = "tests/faults/restart_write_refuses_read.patch"
fails = "bench:run/test=macro"

[[fault]]
name = "pick_counts_on_timebase_rate"
patch = "tests/faults/pick_counts_on_timebase_rate.patch"
fails = "bench:run/test=span"

[[fault]]
name = "pick_drops_prepared_entry"
patch = "tests/faults/pick_drops_prepared_entry.patch"
fails = "bench:run/test=span"

[[fault]]
name = "write_back_ahead_of_fill"
patch = "tests/faults/write_back_ahead_of_fill.patch"
fails = "bench:run/test=macro"

[[fault]]
name = "restart_without_advance"
patch = "tests/faults/restart_without_advance.patch"
fails = "bench:run/test=macro"

[[fault]]
name = "miss_waits_for_clean_victim"
patch = "tests/faults/miss_waits_for_clean_victim.patch"
fails = "bench:run/test=macro"
