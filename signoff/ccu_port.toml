include = "signoff/ccu_port.limits.toml"
design = "designs/ccu_port.json"

# In shift, scan_clk comes from the top onto all three clock pins; the
# constraints give each pin a clock of its own, of one phase
related_clocks = [["scan_clk", "scan_clk_rx", "scan_clk_tx"]]

# SRAMs of the parking buffer, simulated by their own models

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# function

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[coverage.exclude]]
module = "port_voq"
text = ["3'b011: untaken <= untaken_down2;"]
reason = "both streams never report runs of one queue as taken in the same cycle, because every untaken run of a queue is on one stream and a run on the other stream waits until the count is zero"

[[coverage.exclude]]
module = "port_throttle"
text = ["slot[3] < slot[2] ? slot[3] : slot[2]", "lower_23 < lower_01 ? lower_23 : lower_01"]
reason = "with QUEUES at its hardened value of 46, slots 2 and 3 have no destination (d + 92 is above 63) and hold 15, so neither compare can pick its first operand"

# implementation

[files]
synth = "build/ccu_port/synth.v"
def = "build/ccu_port/final.def"
gds = "build/ccu_port/final.gds"

# timing: setup at SS, hold at SS, TT and FF, in both modes

[[mode]]
name = "func"
sdc = ["constraints/ccu_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_port.shift.sdc"]

# port budgets, from the mean clock arrival at the partition's registers (derived in the functional SDC)

[[timing.port]]
name = ["rx_valid", "rx_data*", "rx_side*", "rx_lanes*"]
modes = ["func"]
input_ns = [0.100, 0.520]          # the top's 450 ps plus its port buffer and south strip wire

[[timing.port]]
name = ["tx_credit*"]
modes = ["func"]
output_ns = [0.0, 0.540]           # the top's 500 ps plus its port buffer and wire

[[timing.port]]
name = ["core_rst_n", "park_ret_*", "park_credit", "run_credit", "run_move", "egress_done_*", "run_end*", "run_accept*", "rate_level*", "buffer_high"]
modes = ["func"]
input_ns = [0.0, 0.500]            # from top registers; 240.7 ps stay inside, for setup and shift hold

[[timing.port]]
name = ["lanes*", "flit_*", "link_*", "run_valid", "run_queue*", "run_head*", "run_length*", "run_stream", "run_tail*"]
modes = ["func"]
output_ns = [0.0, 0.500]           # to top registers; 218.7 ps stay inside

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# scan added by the flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added after synthesis; scan_en low is functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clock trees and where it leaves the partition"

# clock domain crossings

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw receive and transmit resets from the PCS, each released through a ccu_reset_sync in every domain it clears"

[[crossing]]
scheme = "other"
from = ["rx_rst_n", "tx_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds the raw resets inactive and scan_mode holds every synchronised reset inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray*"]
reason = "receive FIFO write pointer, Gray coded, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.g_entry*"]
reason = "FIFO entries are read in the core domain only below the synchronised write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_sync.request"]
reason = "lane state handshake request, a level, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_lane_sync.held"]
reason = "lane state copy, held until the acknowledge returns, taken when the synchronised request toggles"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_sync.acknowledge"]
reason = "lane state handshake acknowledge, a level, back into rx_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit.pop_gray*"]
reason = "FIFO pop count, Gray coded, into tx_clk for the credit return"
