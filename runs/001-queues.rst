001: queues per port against the partition's size
===================================================

The plan sets ``QUEUES`` after the first synthesis to the legal value whose
partition comes nearest 36,000 cells as placed. We synthesized the partition
at 64, 48, 32 and 16 queues (``make queues``), then placed it at full size
at the values around the target. Placed counts are the synthesized cells
plus scan lockup latches, port buffers and the buffers and resizing of
placement repair, without taps. Slack is at SS in functional mode, with
ideal clocks, 5% OCV and the SDC's uncertainty.

====== ================= ============= ========= ==========
QUEUES synthesized cells placed cells  WNS (ps)  TNS (ps)
====== ================= ============= ========= ==========
64     41,196            46,954        +22.9     0
48     32,995            36,817        +25.0     0
47                       36,687        -77.5     -121
46     31,997            35,990        -79.0     -91
44     31,080            34,984        -77.5     -174
40     29,000            32,496        -77.5     -118
32     24,975
16     17,337
====== ================= ============= ========= ==========

Placement adds about 13% to the synthesized count, most of it the 1,016
port buffers and the repair of the flit buses. 46 queues come nearest the
target (35,990). 48 queues give 36,817 cells and are the nearest power of
two.

The negative slack at 40 to 47 queues is not in the queue logic. The worst
path runs from a scan lockup latch, clocked by the transmit clock, to the SI
pin of a core flop where chain 0 crosses between the two trees::

   -79.0 scan_lockup_0_0/CLK -> u_decide.flit_data[26]$_DFF_P_/SI
   -11.4 u_decide.flit_data[229]$_DFF_P_/CLK -> flit_data[229]

The functional constraints bound rx to core, core to rx and core to tx, but
not tx to core, so the lockup's path is timed as a synchronous one between
two unrelated clocks. Which chain crosses which trees follows from the
placement, so this path appears at some values and not at others. The
functional worst slack at 46 queues is -11.4 ps, inside the plan's -37 ps.

An earlier RTL (before the bucket and queue-count rework) gave 35,091
synthesized and 39,535 placed cells at 64 queues, 31,930 at 48 and 36,088
at 56.

Not checked: hold, clock tree, routing. The default stays at 64 in the RTL.
