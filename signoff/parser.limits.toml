kind = "block"
kit = "asap7"
cells = 25000

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "clk_core"
period_ns = 1.15
uncertainty_ns = [0.01, 0.02]
modes = ["func"]

[[timing.clock]]
name = "clk_line"
period_ns = 0.75
uncertainty_ns = [0.01, 0.02]
modes = ["func"]

[[timing.clock]]
name = "scan_clk"
period_ns = 4.0
uncertainty_ns = [0.01, 0.02]
modes = ["shift"]

[[timing.port]]
name = "*"
input_pct = [5, 40]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = "in_ready"
output_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
modes = ["shift"]

[[crossing]]
scheme = "reset"
from = ["rst_line_n", "rst_core_n"]
modes = ["func"]
reason = "each domain's reset is asynchronous and has its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the last flop of each scan chain, of either domain, drives its scan-out port; the port is read only in shift mode, so in functional mode its value crosses into no register"

[[crossing]]
scheme = "synchroniser"
from = ["u_in_fifo.flush", "u_in_fifo.flush_ack", "u_in_fifo.flush_request", "u_in_fifo.read_busy", "u_in_fifo.read_gray", "u_in_fifo.write_gray", "u_desc_fifo.flush", "u_desc_fifo.flush_ack", "u_desc_fifo.flush_request", "u_desc_fifo.read_busy", "u_desc_fifo.read_gray", "u_desc_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, the flush handshake and the read side's busy bit, each through a two-stage sync2"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.memory"]
reason = "descriptor FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_in_fifo.memory"]
reason = "line FIFO words, read only where the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"
