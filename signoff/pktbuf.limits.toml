kind = "block"
kit = "asap7"
cells = 45000

[timing]
max_delay_ns = 4.0

[[timing.clock]]
name = "clk_core"
period_ns = 1.4
uncertainty_ns = [0.01, 0.02]
modes = ["func"]

[[timing.clock]]
name = "clk_in"
period_ns = 1.09
uncertainty_ns = [0.01, 0.02]
modes = ["func"]

[[timing.clock]]
name = "clk_eg"
period_ns = 1.2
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
name = "in_ready*"
output_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 40]
modes = ["shift"]

[[crossing]]
scheme = "reset"
from = ["rst_in_n", "rst_core_n", "rst_eg_n"]
modes = ["func"]
reason = "each domain's reset is asynchronous and has its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_egress[*].u_fifo.flush", "g_egress[*].u_fifo.flush_ack", "g_egress[*].u_fifo.flush_request", "g_egress[*].u_fifo.read_busy", "g_egress[*].u_fifo.read_gray", "g_egress[*].u_fifo.write_gray", "g_ingress[*].u_fifo.flush", "g_ingress[*].u_fifo.flush_ack", "g_ingress[*].u_fifo.flush_request", "g_ingress[*].u_fifo.read_busy", "g_ingress[*].u_fifo.read_gray", "g_ingress[*].u_fifo.write_gray", "g_egress[1].u_fifo.read_binary[3]", "g_ingress[1].u_fifo.write_binary[3]"]
reason = "Gray-coded FIFO pointers, the flush handshake and the read side's busy bit, each through a two-stage sync2; synthesis merged two pointers' top Gray bits with their binary twins"

[[crossing]]
scheme = "qualified"
from = ["g_egress[*].u_fifo.memory"]
to = ["g_egress[*].u_port.in_packet", "g_egress[*].u_port.stage_data", "g_egress[*].u_port.stage_last", "g_egress[*].u_port.stage_queue"]
reason = "egress FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the last flop of each scan chain, of whatever domain, drives its scan-out port; the port is read only in shift mode, so in functional mode its value crosses into no register"

[[crossing]]
scheme = "qualified"
from = ["g_ingress[*].u_fifo.memory"]
reason = "ingress FIFO words, read only where the synchronized write pointer shows them written"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/pktbuf/model/fakeram7_256x32.sv"]
