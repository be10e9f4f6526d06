Run 012: drain streams, recovery hold and shift clocks
======================================================

Two faults of the partition's RTL cost the block most of its throughput
under loads that the requirements name, and the shift constraints left the
registers behind every clock gate without a clock. Both levels were laid out
again on the mended RTL and constraints (run 012a), and the sign-off and the
project's measurements ran on that layout.

Drain streams
-------------

With every port at line rate to one destination of its own, each queue
always had an untaken run when its next run was granted, because the grant
comes at the previous run's ``run_end``, before its last flit is taken. The
queue so kept the stream of its first run, which was 0 in every partition:
drain1 never rose, and the block drained 1,000 flits per 1,000 cycles with
the buffer full. A port now watches how long the run credit of its last run
took to come back. At 7 cycles or more after ``run_valid`` (3 with the
walker free) the stream counts as busy, a queue bound to it waits until its
runs are taken, and its next run goes on the other stream. The order rule
is unchanged.

Recovery hold
-------------

After a congestion with traffic going on, the hold dropped as soon as the
walkers took OCCUPANCY below BUFFER_HIGH, a cycle or two later, and the held
flit parked behind its queue's untaken runs. No queue ever emptied. The
hold, once taken, now lasts until the queue has no parked flit and no run
not yet reported taken, or until its level leaves 15. The interface's
decision list and the protocol model of the park order say the same, and
the model still finds no error (5,003,222 states).

Bench runs on the RTL before and after the change (run 012e), seed 1:

======================================== ================== ==================
bench run                                before (d5a0873)   after (66287a4)
======================================== ================== ==================
drain_streams, one destination a port    1,000 (drain1 0)   1,958 (980 + 978)
drain_streams, two to four destinations  1,948              1,936
recovery_hold, forwarded 2,000-10,000    0 of 4,630         4,516 (97%)
recovery_hold, carried 2,000-10,000      1,933 (41%)        4,632 (100%)
recovery_hold, one port alone            never empties      empty in 460 cycles
verdict                                  FAIL (2 and 11)    PASS
======================================== ================== ==================

Figures are flits per 1,000 core cycles. The drain figures are taken over
1,000 cycles once OCCUPANCY has reached 2,000. The workload run gives the
same 4,189 parks and 1,782 drains per 1,000 cycles as before, because with
two destinations a port the ports already alternated. In the recovery_hold
run the queues are not all held at once: a queue not yet held parks behind
its backlog while the buffer is below BUFFER_HIGH, so the block reaches
the full offered load in the third 2,000-cycle window, not the second.

Shift clocks
------------

Case analysis 1 on the ``scan_en`` port reached the SE pin of every clock
gate, and with SE constant the gate's Liberty model keeps only its falling
arc to GCLK. Every rising-edge register behind a gate then had no clock in
shift. The shift constraints now hold the scan flops' SE pins high and time
``scan_en`` as a core input into the gates. The clock reports read 0 clock
pins without a rising edge in shift at both levels (they read 4,352 in each
partition and 25,636 at the top before). Hold repair in shift now covers
those registers. The partition's hold buffers went from 5.53% (run 010c) to
5.94% of its cell area, and the top's from 5.86% (run 011i) to 7.51%
(31,481 buffers, 2,031.0 um2), over the 7% limit. The top's ECO put 13,143
and 9,882 hold buffers on 1,846 and 552 failing ends in its two rounds;
those ends have not been read path by path.

=============================================== =========== ===========
clock report, run 012c                          before      after
=============================================== =========== ===========
partition clock pins without a rising edge      4,352       0
top clock pins without a rising edge, shift     25,636      0
top core_clk skew across the hierarchy, SS      164.6 ps    158.6 ps
top SRAM clock lead over bank registers, SS     147.3 ps    135.7 ps
scan_clk at a partition's three pins, SS        26.5 ps     34.4 ps
=============================================== =========== ===========

The "before" column is run 011i at the top (run 010c for the partition, and
for the scan_clk figure, which 011i did not measure at SS).

Layout (run 012a)
-----------------

The flow of commit 89226bb (RTL of 66287a4), eight threads, both levels
from synthesis. The partition grew by 460 synthesized cells, and its
outline by 0.4 um.

========================================= ============ ============
figure                                    ccu_port     ccu_top
========================================= ============ ============
synthesized cells                         32,480       98,744
placed setup WNS, SS                      +29.2 ps     -33.2 ps
after the clock tree, setup / hold        -            -124.3 / -72.0 ps
finished setup WNS, SS (flow)             +10.6 ps     -86.7 ps
finished hold WHS (flow)                  +3.3 ps      -24.6 ps
finished cells                            41,577       176,583
router violations                         0            0
========================================= ============ ============

The top's worst setup paths are the drain ready inputs into the walkers'
output gates (-86.7 ps), the congestion input registers (-86.6 ps), the
park queues' held data into the data SRAMs' write inputs (-84.6 ps) and
the link queue's lookahead into a link SRAM (-79.1 ps)::

   drain1_ready -> u_parking.u_drain.g_walker[1].u_out_gate.u_icg      -86.7  func_SS
   cong_vec[36] -> u_backpressure.cong_input[36]$_DFF_P_                -86.6  func_SS
   u_park_queue_4.head_hold[70] -> u_bank_2.u_data_lo.u_ram             -84.6  func_SS
   cong_vec[16] -> u_backpressure.cong_input[16]$_DFF_P_ (hold)         -24.6  shift_SS

Flat timing (run 012d)
----------------------

``make flat-timing`` on run 012a's netlists and parasitics: functional
setup -84.6 ps at SS (the top's own paths, 3,500 failing ends), functional
hold +18.7, +10.6 and +5.8 ps at SS, TT and FF, shift setup +170.2 ps, and
shift hold -14.4, -46.3 and -63.5 ps at SS, TT and FF (57, 947 and 2,048
failing ends, all but 9 inside the partitions). The shift misses are from
the rx FIFO entries to the core side's flit register and into the first
stage of the write pointer's synchroniser, paths that shift times only now
that the gates keep their clock arc. The partition's own shift sign-off
passes them with its 40 ps margin between its trees, so the spread of the
top's trees at a partition's pins in shift is larger than that margin. Run
011b read -149.5, -120.7 and -104.7 ps on run 010c's netlists.

Not done
--------

The top's timing was not closed by an ECO on this layout. The partition's
sign-off (run 012b) was killed by the kernel's out-of-memory killer while
four other runs shared the machine, after 19 of its groups had passed
(``runs/012b-signoff-ccu_port.txt``); clocks, constrained, sdc, exceptions,
gatesim, mutants and DRC did not report. Of the top's sign-off groups
started on this layout (run 012f), LVS was killed the same way, and slack
with electrical had not reported when the record was written. The IR
group's solver found 24.7 mV on VDD, 3.53% of 0.70 V, before the group
reached its verdict (VSS still solving). With the partition's 0.25% the
drop on VDD adds to 3.78% against 3%, a miss, on the grid that the flow
still builds::

   ccu_top VDD  Worstcase IR drop: 2.47e-02 V   Percentage drop: 3.53 %
   ccu_port VDD Worstcase IR drop: 1.77e-03 V   Percentage drop: 0.25 %
   ccu_port VSS Worstcase IR drop: 1.77e-03 V   Percentage drop: 0.25 %
