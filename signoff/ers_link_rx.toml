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

[timing]
max_delay_ns = 0.6667

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.150, 0.350]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_frame*"
modes = ["func"]
input_ns = [0.150, 0.350]
both_edges = true
against = "pin"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_data*"
modes = ["shift"]
input_ns = [0.150, 0.350]
both_edges = true
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_frame*"
modes = ["shift"]
input_ns = [0.150, 0.350]
both_edges = true
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rx_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "core_clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "beat_ready"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "beat_valid"
output_ns = [0.0, 0.480]
load_ff = 3

[[timing.port]]
name = "beat_data*"
output_ns = [0.0, 0.480]
load_ff = 3

[[timing.port]]
name = "link_reset"
output_ns = [0.0, 0.480]
load_ff = 3

[[timing.port]]
name = "frame_error"
output_ns = [0.0, 0.400]
load_ff = 3

[[timing.port]]
name = "crc_error"
output_ns = [0.0, 0.400]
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

[[timing.offset]]
name = ["u_capture.rise_q*", "u_capture.fall_q*"]
reason = "the lane capture flip-flops hang on a short dedicated rx_clk branch that the lanes' data delay matches, so they are clocked apart from the mean of the tree for pin timing"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO pointers in Gray code, two-stage ers_sync_bit per bit on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_frame_event.source_gray", "u_crc_event.source_gray"]
reason = "framing and CRC event counts in Gray code, two-stage ers_sync_bit per bit into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rx_active", "u_link_reset.rx_reset_request"]
reason = "four-phase reset handshake between the FIFO's read and write sides, one ers_sync_bit or ers_sync_reset each way"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
to = ["u_core_reset.meta"]
reason = "raw asynchronous resets, asserted and released through the core side's two-stage ers_sync_reset. The receive side's synchronizer takes the pins only through its test-mode gate, which is held off in function"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry[*].word"]
to = ["u_fifo.read_data"]
reason = "FIFO words, read only under the synchronized write pointer, through the output register's clock gate"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after placement; scan_en selects their scan input"
