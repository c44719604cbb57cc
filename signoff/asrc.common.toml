# clock and reset pins, which the port budgets leave out
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# scan ports in functional mode, at the budgets of the other ports of their chain's clock
[[timing.port]]
name = "scan_in[14]"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out[14]"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 4.5]
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 4.0

# functional ports in shift mode, at the tester's timing for the scan ports
[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "fs_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "m_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# the kit ships an empty stub for this one
[[macro]]
name = "fakeram7_64x256"
model = ["tb/fakeram7_64x256.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside pins, each released through two-flop reset synchronizers of asynchronous-clear flops in both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_host.u_cfg.u_update_sync.d", "u_host.u_read.request_toggle", "u_host.u_read.ack_toggle", "u_host.u_coef.request_toggle", "u_host.u_coef.ack_toggle", "u_host.u_event.event_toggle", "u_host.u_event.event_seen", "u_host.u_event.status_level"]
reason = "handshake and event toggles, the event toggles' acknowledge and the registered status levels, each into a two-flop asrc_sync of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_host.cfg_engine_en", "u_host.cfg_stream_en", "u_host.cfg_lag", "u_host.cfg_timeout"]
reason = "configuration held on the APB side and captured in the core when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_host.u_read.request_index", "u_host.u_read.answer"]
reason = "snapshot index held while the request toggle crosses, and the answer held in the core while the acknowledge toggle crosses back"

[[crossing]]
scheme = "qualified"
from = ["u_host.coef_staging", "u_host.u_coef.request_write", "u_host.u_coef.request_address", "u_host.u_coef.word_refused", "coef_access_wdata"]
reason = "coefficient word and address held while the commit toggle crosses, and the macro word and refusal held in the core while the acknowledge crosses back"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are ignored"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the sixteen chains are put in after synthesis"

[[coverage.exclude]]
module = "asrc_comb"
text = ["scaled[27:23] == 5'b00000 || scaled[27:23] == 5'b11111"]
reason = "the comb's four output phases have positive taps that sum to 16 (1 + 12 + 3, 3 + 12 + 1, 6 + 10 and 10 + 6), every v is a 24-bit sample, and a stream's comb state is zero or was left by its earlier samples, so I3 >>> 4 stays in the 24-bit range and the clip cannot act"
