[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# drivers and loads at every port, as both modes set them
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# scan ports carry no data in the functional mode, and get a fifth of the period outside
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# scan shift at 25 MHz: the scan ports get a fifth of the period each, and the other ports keep their functional
# budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "fb_*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "pkt_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after placement; the RTL ties the scan outputs low"

[power]
mode = "func"
from_ns = "adapt_start_ns"
to_ns = "adapt_end_ns"

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_tx_fifo.write_gray", "u_capture.u_fb_fifo.write_gray", "u_capture.u_tx_fifo.read_gray", "u_capture.u_fb_fifo.read_gray"]
reason = "Gray pointers of the two capture FIFOs, each into a two-stage synchronizer on the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.capture_request", "u_capture.sample_ack", "u_capture.sample_ready", "u_capture.sample_status_valid", "u_pktctl.u_run_ctl.enable_sample"]
reason = "four-phase start handshake, the capture-ready level, the status valid and the sample gate enable, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_tx_fifo.memory", "u_capture.u_fb_fifo.memory"]
to = ["u_capture.u_tx_fifo.read_data", "u_capture.u_fb_fifo.read_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and held until the read pointer passes them"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_tx_stream.dropped", "u_capture.u_fb_stream.dropped"]
to = ["u_capture.capture_tx_dropped", "u_capture.capture_fb_dropped"]
reason = "held status code, taken only after its valid has passed the status synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["adapt_rst_n", "sample_rst_n"]
to = ["u_adapt_reset.stage_first", "u_adapt_reset.stage_last", "u_sample_reset.stage_first", "u_sample_reset.stage_last"]
reason = "asynchronous resets, asserted at once and released through the reset synchronizer of each clock"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["sample_rst_n"]
to = ["u_sample_reset_seen.stage_first"]
reason = "the sample reset reaches the adapter side only through this synchronizer, whose output clears the capture logic there synchronously"

# the extra rules of the IHP deck run on one core for over an hour at this size; the main rules run on every
# sign-off, and the extra rules are left out, as the sign-off command itself does at a release of over 10,000 cells
[decks]
extra_rules = false

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the lockup latch where the sample_clk part of a scan chain passes to adapt_clk flops; it is open while sample_clk is low and only matters in shift"
