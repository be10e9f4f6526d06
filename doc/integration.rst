Magnesite-CCU integration notes
===============================

Magnesite-CCU is delivered as one hard block, ``ccu_top``, with its eight
``ccu_port`` partitions inside. The die is 572.3 x 357.5 um. The PCS ports
sit on the south edge under their partitions, with the scan inputs and
outputs of each partition's chains, the crossbar egress, drain streams,
congestion vector and core clock and reset on the north edge, and the
register ring, the scan controls and the top's own chains on the west edge. The
switch carries eight instances, one for each group of eight ports. The ports
and their timing budgets are given in *Magnesite-CCU interface*, section
Top-level ports.

Crossbar ordering
-----------------

The block keeps the arrival order of every destination's flits from one port
only up to the point where the crossbar takes them. A port's flits for one
destination can leave on ``xbarN``, ``drain0`` or ``drain1``, and the block
never presents a flit on one of them before every earlier flit of that port
and destination has been taken on another. The crossbar must keep the order,
for one destination, of the flits it has taken from ``xbarN``, ``drain0`` and
``drain1``.

For example, flit A of port 3 for destination 17 is taken on ``drain1`` in
cycle 100, and the next flit B of port 3 for destination 17 is taken on
``xbar3`` in cycle 104. The crossbar must deliver A to destination 17 before
B, even if its path from ``drain1`` is busier than its path from ``xbar3``.

The drain streams carry parked flits of all eight ports, routed by the
destination in sideband bits [5:0]. A flit is taken in a cycle in which valid
and ready are both high, and a valid output holds its flit until then.

PCS link credits
----------------

The PCS sends a flit only against a link credit. After both the rx and the tx
reset of a port have ended, the PCS holds 16 credits, one per entry of the
port's receive FIFO. Credits come back on ``pcsN_tx_credit_valid`` and
``pcsN_tx_credit_count`` (1 to 16 in one tx cycle). A flit sent without a
credit can be lost.

A tx reset alone drops the credits of the flits that leave the FIFO during
it, so a tx reset must be treated as a link restart. The PCS then resets rx
and tx together and starts again from 16 credits.

The depth of 16 covers the block's own share of the credit round trip, about
11.9 ns, and leaves the PCS about 8 of its cycles from seeing a credit to
presenting the next flit at the block's pins. A slower PCS still works, but
the port then runs below line rate.

Congestion vector and lane state
--------------------------------

``cong_vec[63:0]`` comes from switch egress, one bit per destination of the
whole switch, 1 meaning congested. A change reaches every throttle within
6 core cycles. ``pcsN_rx_lanes`` reports four lanes, two, one or link down,
and caps the rate of this CCU's own destinations.

Register ring
-------------

Each frame is four bytes on consecutive ring cycles (header with operation
and hop count, address, data high byte, data low byte), as given in
*Magnesite-CCU interface*, section Registers. The ring controller sends a
frame only after the previous one has been answered.

CCU_ID resets to 0 in every instance. Software must write each instance's
CCU_ID over the ring after core reset, because the lane-state caps apply to
destinations 8 x CCU_ID to 8 x CCU_ID + 7.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - clock
     - frequency
     - source
   * - core_clk
     - 1.35 GHz
     - switch PLL
   * - pcsN_rx_clk
     - 1.0 GHz ±100 ppm
     - recovered clock of PCS port N
   * - pcsN_tx_clk
     - 1.0 GHz
     - SerDes transmit PLL of port N
   * - ring_clk
     - 100 MHz
     - register ring
   * - scan_clk
     - 100 MHz
     - tester, shift only

Every functional clock is asynchronous to every other, including the tx
clocks of different ports. The port budgets count from the mean clock arrival
at the block's registers. The block's insertion delay is within 650 ps for
core_clk and 380 ps for the rx and tx clocks, and the chip's tree must be
balanced to the figures in the block's Liberty view.

Resets
------

``core_rst_n``, ``pcsN_rx_rst_n``, ``pcsN_tx_rst_n`` and ``ring_rst_n`` are
asynchronous and active low, and each is synchronised inside the block in its
own domain. The minimum length of each reset, what it clears and what the
other domains see are given in *Magnesite-CCU interface*, section Resets.
While a reset is in force the ports behind it take no transfer, and in the
first cycle after it ends they work normally. Parked flits are lost in a core
reset, while the receive FIFOs keep theirs.

Scan
----

The block has 72 scan chains. ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]``
belong to partition N and bits [71:64] to the top. ``scan_mode`` is static.
It is set before a test starts and held for the whole test, and with it high
scan_clk drives every domain and every synchronised reset is held inactive.
``scan_en`` shifts the chains and opens every clock gate. Shift runs at
100 MHz, and the scan ports have 4 ns budgets in and out. Lockup latches
stand wherever a chain crosses between clock trees, so the chains shift
safely from one scan_clk. The pins of ``scan_in[8N+7:8N]`` and
``scan_out[8N+7:8N]`` stand on the south edge under partition N, and
scan_clk, ``scan_mode``, ``scan_en`` and bits [71:64] on the west edge. The
top's eight chains hold 4,581 flops each.

Power
-----

The block's supply pins are M7 straps, to be fed by the chip grid from above.
The static IR-drop limit of 3% per rail is used in full inside the block,
1.0% in the partitions and 2.0% at the top, with sources placed where the
chip grid feeds the M7 straps. The SRAM band draws about 76 mW.

Hand-off views
--------------

The Makefile builds every view from the block's own checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - ``ccu_top`` with the eight partitions and the SRAMs merged
   * - LEF
     - abstract of ``ccu_top``, signal pins on their edges, M7 supply pins,
       obstructions up to M7
   * - Liberty
     - timing view of ``ccu_top`` at each corner: SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - netlist
     - routed Verilog of ``ccu_top`` and ``ccu_port``, with the stitched scan
       chains
   * - SPEF
     - extracted parasitics of the top and of the partition at each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

Timing through the SRAMs rests on their abstract, typical-only views, so
those arcs in the Liberty view are estimates.

Each corner's timing view is written from the finished layout in a session
of its own, with the partitions' views of the same corner. The views are
written from the functional constraints without the driving cell on the
inputs (``constraints/ccu_top.views.sdc``), so their arcs count from the pins
and the chip's own drivers apply. Exceptions given with -to or -through are
not carried into the views, which can therefore be tighter than the layout
at the scan outputs, whose bound is one core period, and at the raw receive
and transmit resets, which are bounded at the partition pins and released
by the partitions' own synchronisers.

Hold buffers and clock figures
------------------------------

These figures come from the routed layouts of runs 014a (partition) and
014g (top), read by the project's clock and hold-buffer reports (run 014i). The hold-buffer area is
one figure a level, because one netlist serves every corner. For the
partition, latency is from its ``core_clk`` pin to its registers (the
mean, with the latest in brackets) and skew is over its registers. For the
top, latency is from the ``core_clk`` port to the eight partition pins and
skew is the spread between those pins.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 26 24

   * - level
     - corner
     - hold-buffer area (% of cells, limit 7)
     - core_clk latency at partition pins
     - skew at partition pins
   * - ``ccu_port``
     - SS
     - 5.46% (4,577 buffers)
     - 183.8 ps (191.3 ps)
     - 17.9 ps
   * - ``ccu_port``
     - TT
     - 5.46%
     - 134.2 ps (138.7 ps)
     - 9.6 ps
   * - ``ccu_port``
     - FF
     - 5.46%
     - 106.6 ps (110.2 ps)
     - 6.6 ps
   * - ``ccu_top``
     - SS
     - 5.19% (20,371 buffers)
     - 300.8 to 328.4 ps
     - 27.6 ps
   * - ``ccu_top``
     - TT
     - 5.19%
     - 227.3 to 247.1 ps
     - 19.8 ps
   * - ``ccu_top``
     - FF
     - 5.19%
     - 185.1 to 202.0 ps
     - 16.9 ps
