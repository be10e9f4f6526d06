include = "signoff/ccu_top.limits.toml"
design = "design.json"

# The top is large: every tool of the sign-off gets three times its time-out
patience = 3

# SRAMs of the parking buffer, simulated by their own models

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# the port partition, hardened once and placed eight times

[[macro]]
name = "ccu_port"
lef = "build/ccu_port/ccu_port.lef"
gds = "build/ccu_port/final.gds"
lib = { SS = "$port_views/ccu_port_SS.lib", TT = "$port_views/ccu_port_TT.lib", FF = "$port_views/ccu_port_FF.lib" }

# the partition's timing views; an early run before the partition is placed may name others by -D
[vars]
port_views = "build/ccu_port"

# function

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[coverage.exclude]]
module = "ccu_clock_mux"
text = ["scan_mode ? scan_clk : func_clk"]
reason = "shift mode is covered by the scan shift simulation, not by the functional bench"

[[coverage.exclude]]
module = "port_voq"
text = ["3'b011: untaken <= untaken_down2;"]
reason = "both streams never report runs of one queue as taken in the same cycle, because every untaken run of a queue is on one stream and a run on the other stream waits until the count is zero"

[[coverage.exclude]]
module = "port_throttle"
text = ["slot[3] < slot[2] ? slot[3] : slot[2]", "lower_23 < lower_01 ? lower_23 : lower_01"]
reason = "with QUEUES at its hardened value of 46, slots 2 and 3 have no destination (d + 92 is above 63) and hold 15, so neither compare can pick its first operand"

[[coverage.exclude]]
module = "top_rate_loop"
text = ["if (first[i] && (sent[4 * i +: 4] != lower(cap[4 * i +: 4], cut_value[4 * i +: 4]))) begin"]
reason = "cut_sent is called only by the congestion latency assertion, and this arm is taken only when that check fails"

# implementation

[files]
synth = "build/ccu_top/synth.v"
def = "build/ccu_top/final.def"
gds = "build/ccu_top/final.gds"

# timing: setup at SS, hold at SS, TT and FF, in both modes

[[mode]]
name = "func"
sdc = ["constraints/ccu_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccu_top.shift.sdc"]

# scan added by the flow

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chain stitching and lockup latches are added after synthesis; scan_en low is functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes between clock trees and where it leaves the top"

# clock domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "raw core and ring resets, each released through a ccu_reset_sync at the top"

[[crossing]]
scheme = "other"
from = ["pcs*_rx_rst_n", "pcs*_tx_rst_n"]
modes = ["func"]
reason = "raw receive and transmit resets pass straight to the partition pins; the partitions synchronise them, and their own runs check that"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "pcs*_rx_rst_n", "pcs*_tx_rst_n"]
modes = ["shift"]
reason = "in shift the tester holds the raw resets inactive and scan_mode holds every synchronised reset inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "ring access request, a level of the four-phase handshake, into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_addr*", "u_ring.request_data*"]
reason = "ring access fields, held from before the request rises until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "ring access acknowledge, a level of the four-phase handshake, back into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.core_response*"]
reason = "response word, held while the acknowledge is high and taken on the synchronised acknowledge"

[[mutants.keep]]
module = "top_clock_root"
reason = "it holds only the clock multiplexers' scan_clk and scan_mode pins, which act in shift mode alone; the scan shift simulation covers them"
