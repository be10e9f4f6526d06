011: chain pins under the partitions, chains reordered behind the tree, and the top's sign-off on run 010c
==========================================================================================================

Run 010 left the top at -67.8 ps placed against the specification's
-37 ps, with 10.48% of its cell area in hold buffers against 7%, and its
sign-off not run whole on a current layout. Run 011 ran that sign-off on
run 010c's layout, the flat timing on the same netlists, and trials of the
top's floorplan, clock-tree stage and ECO. The trials ran in scratch copies
of the repository at commit a8b30a8 with the changes named, from run 010c's
synthesis and partition views. Runs 011a to 011i are the rows of
``runs/runs.csv``.

Chain pins under their partitions (runs 011c and 011d)
------------------------------------------------------

Each partition's eight chains run straight from its north-edge scan pins to
top ports. With all scan ports on the west edge, the chain ends of the far
partitions ran up to 545 um across the die and missed the one-period bound
that the functional constraints put on ``scan_out`` (-58.0 ps for
``scan_out[62]`` from ``u_port_7``, run 010c). The pins of
``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]`` now stand on the south edge
under partition N, found by their connection to the partition, and the scan
controls and the top's own chains stay on the west edge. The floorplan
check's pin-side rule follows, with a bad input that moves ``scan_out[62]``
back to the west edge.

====================================== ============ ============ ============
top, placed, SS                        010c         011c         011d
====================================== ============ ============ ============
placement seed                         1            1            2
WNS                                    -67.8 ps     -19.8 ps     -38.2 ps
TNS                                    -5,890.5 ps  -198.5 ps    -1,937.9 ps
failing ends in the placement report   47           3            28
worst ``scan_out`` slack               -58.0 ps     +146.2 ps    +149.6 ps
====================================== ============ ============ ============

The worst paths of 011c are the walkers' hop from one link SRAM to the
next (-19.8 ps) and the link queue's lookahead into a link SRAM (-12.7 ps),
the same paths as in 010c, 48 ps better. The scan ports alone do not
explain that gain. The second draw (011d, placement seed 2, a trial only)
lands at -38.2 ps on the same paths, so the draw moves this placement by
about 18 ps and the committed flow's draw meets the -37 ps with 17 ps in
hand.

Chains reordered by clock leaf (runs 011f to 011h)
--------------------------------------------------

On run 010c's finished layout 33,069 of the top's 36,648 chain links joined
flops under different leaf buffers, and 31,768 of the top's 43,003 hold
buffers sat on scan inputs. Stitched by location before the tree exists,
the chains cannot know the leaves. ``flow/common/scan_reorder.tcl`` now
runs in the top's clock-tree stage, after the trees and before repair:
each run of flops between lockup latches is regrouped by the net at the
flops' clock pins, groups in the order of their first flops, and the run
keeps its first and last flops, so the lockups, the crossings between trees
and the chain ends stay where the stitch put them.

============================================= ========== ========== ==========
clock-tree stage of the top                   010c       011f       011g
============================================= ========== ========== ==========
placement                                     010c       010c       011c
leaf changes along the chains, before / after --         32,875 /   33,049 /
                                                         3,748      4,169
hold buffers inserted by the stage            27,709     8,340      8,255
cells after the stage                         173,486    153,701    154,711
WNS after the stage                           -135.2 ps  -134.0 ps  -85.2 ps
============================================= ========== ========== ==========

The same placement without the reorder (run 011h) inserted 27,491 hold
buffers at the stage. The scan flush passes all 72 chains on the routed
netlist of 011g, written from its routed database, as CI now does when no
final netlist exists.

A second ECO round (run 011i)
-----------------------------

Run 011g finished at -240.1 ps. Its ECO repaired setup to -80.5 ps and then
put 11,162 hold buffers in, some of them weak delay cells in front of the
data SRAMs' write inputs on long wires (a HB1xp67 driving 13 fF at 300 ps
slew into ``u_bank_4.u_data_hi``), and the reroute left those paths over
100 ps worse. The ECO now runs a second round on the rerouted wires: setup
by sizing and buffering with the hold buffers kept, hold once more, and a
reroute of the changed nets. From 011g's routed database:

====================================== ============ ============ ============ ============
top, finished, flow's last session     010c         011f         011g         011i
====================================== ============ ============ ============ ============
chain pins under the partitions        no           no           yes          yes
chains reordered                       no           yes          yes          yes
second ECO round                       no           no           no           yes
setup WNS, SS                          -101.6 ps    -123.6 ps    -240.1 ps    -76.8 ps
setup TNS                              -145,357 ps  -175,143 ps  -212,704 ps  -164,711 ps
hold WHS, SS and FF, both modes        -39.4 ps     -14.3 ps     -30.0 ps     -35.9 ps
cells                                  188,782      166,239      165,902      169,337
router violations after ECO            0            0            0            0
====================================== ============ ============ ============ ============

On 011i the worst setup path is the ring node's one-period crossing bound
(``u_ring.request_data[10]`` to ``core_response[10]``, -76.8 ps), then the
park queues' held data into the data SRAMs' write inputs (-75.1 ps), the
drain ready input into a walker's output gate and the link SRAMs. The
worst hold is at the congestion input registers (-35.9 ps).

Run 011h (chain pins only, one ECO round) ended at -112.8 ps and -11.9 ps
with 189,992 cells. The finished slack moves by tens of picoseconds between
layouts that differ only in their draw, so the ECO's second round, not the
reorder, is what the finished figures credit. Hold buffers on 011g's
finished layout are 5.12% of the cell area (19,446, 1,331.0 um2) by
``make scripts``, and on 011i's 5.86% (22,881, 1,535.4 um2). Run 011i's
clock reports (``runs/011i-scripts.txt``) put core_clk skew across the
hierarchy at 164.6 ps at SS, 106.7 ps at TT and 80.6 ps at FF (174.0,
131.3 and 110.4 ps on 010c), and the SRAM clock pins 147.3 ps ahead of
their bank registers at SS (156.3 ps on 010c).

Useful skew in the core tree (run 011e, stopped)
------------------------------------------------

The registers at the core-clock ports and the clock gate that the drain's
ready input enables get their clock 96 to 215 ps before the mean arrival
that the port budgets count from. A trial gave the tree builder 74 ps of
useful skew. Its tree and its first repair step were those of 010c to the
last figure: the builder keeps back 42 ps for what legalization and routing
add, which takes up the whole 30 ps skew limit, so no skew is left to spend.
The trial was stopped. Raising the skew limit for it is left open.

The top's sign-off on run 010c (run 011a)
-----------------------------------------

The whole top configuration ran on run 010c's layout with the bench and RTL
of commit bf04600 (the assertion guard of 3a7d3c8), in five runs side by
side (``--only`` groups: gatesim; routing, antenna, slack and electrical;
power, IR, corners, parasitics and clocks; placement, macros, grid, sdc,
constrained, exceptions, levels and goals; DRC), each with its own output
folder. ``runs/011a-signoff-ccu_top.txt`` holds what each had reported when
the CI run of this record's commit started, and the runs were stopped
there; checks that had not reported are named in it.

Flat timing on run 010c (run 011b)
----------------------------------

``make flat-timing`` on run 010c's netlists and parasitics, the partition's
once per copy:

====== ====== ======== ============ ============ ========
mode   corner check    WNS          TNS          failing
====== ====== ======== ============ ============ ========
func   SS     setup    -96.7 ps     -139,569 ps  3,641
func   SS     hold     +9.6 ps      0            0
func   TT     hold     -16.1 ps     -840 ps      240
func   FF     hold     -39.9 ps     -14,977 ps   1,869
shift  SS     setup    +213.8 ps    0            0
shift  SS     hold     -149.5 ps    -133,399 ps  3,213
shift  TT     hold     -120.7 ps    -159,478 ps  4,289
shift  FF     hold     -104.7 ps    -197,034 ps  6,363
====== ====== ======== ============ ============ ========

The functional setup worst is the top's own (the walker output gate's
enable from ``drain0_ready``), and functional hold fails at the top's
registers (worst ``u_bank_7.data_hold[177]`` SI at FF). Shift hold fails
mostly inside the partitions (3,165 of 3,213 ends at SS, 4,430 of 6,363 at
FF; worst ``u_port_0/u_rx_fifo.head_queue[0]`` at SS and
``u_port_0/u_decide.flit_data[2]`` at FF), on paths between a partition's
rx and core trees, where the top's pin spread and the on-chip variation of
its long trees exceed the partition's 30 ps margin. These are worse than
run 009f's (-74.7 ps at FF) although the clock report puts the three pins
of every partition within 26.5 ps at SS: the report compares mean
arrivals, and the flat run derates the top's trees by 5% each way, which is
not yet diagnosed path by path. Flat timing was not run on 011i.

Review of the changes
---------------------

The chain-pin move and the reorder change the plan, and were reviewed from
the requirements and the plan alone (review rows C18 and C19). No fault was
found in pin room, routing, shift budgets or the reorder's structure. The
port tables of the plan, the interface and the integration notes were
brought in line.

Not run
-------

* the top's sign-off on run 011i's layout, and its LVS and DRC on any
  layout since 010c; the committed flow's finished figures are those of
  the flow's last session and ``make scripts`` on 011i;
* flat timing on 011i;
* a reorder of the partition's chains (its hold buffers are 5.53%);
* more than two placement draws of the new floorplan.
