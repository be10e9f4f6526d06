Run 014: aged recovery hold and the top's timing
================================================

The stream balance of run 013 spread two to four loaded ports over both
walkers, but after a congestion of every destination with traffic going on
the block could lock into a state where no parked queue emptied. The top's
timing on run 013a's layout was also worse than on run 012a's. Both levels
were laid out again from synthesis on the mended RTL, with a flow that
mends the three worst kinds of top path and evens out scan_clk at the
partitions' pins (run 014a), and both levels went through their whole
sign-off.

Recovery after a congestion of every destination
------------------------------------------------

Cause. A port's parked queues get their share of the walkers round by
round, one run of each port in turn. With ten queues parked and line-rate
traffic going on, each got just under the 0.193 flits a cycle that arrived,
so none emptied, the rounds never shortened, and OCCUPANCY stayed below
BUFFER_HIGH, so no recovery hold started. Before the stream balance the
walkers' loads were uneven and some queues emptied first. The new bench run
recovery_late shows it from power-on at the rx and tx clock phases of index
7, on the RTL before the change::

   recovery_late, eight ports: cycles 18000 to 20000 after the congestion: forwarded 2730, drained 1900, carried 4630 of 4630 offered per 1,000 cycles, OCCUPANCY 1503 to 1521

Fix (commit c243e3b). Each partition counts core cycles in a free-running
12-bit counter. A queue that holds parked flits or untaken runs at level 15
from one wrap to the next is aged, and an aged queue takes the recovery
hold as if the buffer were high, 4,096 to 8,192 cycles after its level came
back. The hold stops its arrivals, so it empties at whatever share of the
walkers it gets, and the port forwards again. The park-order protocol
model takes the age as a free choice and finds no error in 5,022,942
states.

=============================================== ================ ================
recovery_late (+phase unset: index 7)           before c243e3b   c243e3b
=============================================== ================ ================
forwarded, 18,000 to 20,000 cycles              2,730            4,629
drained, same window                            1,900            0
OCCUPANCY at 20,000 cycles                      1,485            0
result                                          FAIL             PASS
=============================================== ================ ================

On the RTL before, the run passes at +phase=0 to 6; on c243e3b it passes at
every index, and over the eighteen inputs of run 014s (below) the ports
forward everything offered from a 2,000-cycle window between 2,000 and
8,000 cycles after the congestion on.

few_ports floors
----------------

The few_ports run's floors now allow for the walkers' meetings on one link
SRAM (review case S5), one cycle in eight: 1,138, 1,444 and 1,750 flits per
1,000 cycles with two, three and four loaded ports, and each stream at least
569 (one backlog) or 875 (two). A fourth case loads the neighbouring ports
0 to 3. The RTL before e77cf47 stays below each total (1,058, 1,228 and
1,394, run 013e).

Bench over eighteen inputs (runs 014s and 014t)
-----------------------------------------------

Run 014s repeats the workload, drain_streams, recovery_hold,
tail_park,few_ports and recovery_late,ring,lanes runs at ``+phase=0`` to
``7`` with ``+dest_offset=0``, at offsets 5, 9, 17, 21, 33 and 40 with phase
0, and at (3, 9), (3, 40), (6, 21) and (1, 33), on the RTL of c243e3b and
the bench of 143f369, each run as sign-off starts it::

   build/<out>/bench/obj/bench +verilator+seed+1 +test=recovery_late,ring,lanes +period_ns=0.7407 +phase=3 +dest_offset=9

================================================ ================ ===========
figure (per 1,000 cycles)                        range            own input
================================================ ================ ===========
workload, parks                                  4,069 to 4,245   4,189
workload, drains                                 1,780 to 1,847   1,782
drain_streams, one destination a port            1,910 to 1,944   1,934
drain_streams, two to four destinations          1,933 to 1,944   1,933
recovery_hold, forwarded 2,000 to 10,000         3,350 to 4,629   4,625
recovery_hold, carried 2,000 to 10,000           4,272 to 4,649   4,630
recovery_late, forwarded 18,000 to 20,000        4,629 to 4,631   4,629
few_ports, ports 0 and 1                         1,326 to 1,352   1,326
few_ports, ports 2, 3 and 6                      1,584 to 1,604   1,604
few_ports, ports 0, 3, 4 and 7                   1,872 to 1,896   1,884
few_ports, ports 0 to 3                          1,756 to 1,794   1,784
================================================ ================ ===========

Every run passes at every input but tail_park,few_ports at phases 2, 3, 4,
6 and 7, where in the ports 0 to 3 case drain1 carries 864 to 870 against
its share of 875: the second backlog moves across in the window's first 50
cycles (8 and then 16 to 18 flits in its first two 25-cycle slices). The
recovery_hold run's lowest forwarded figure went from 2,696 (run 013s) to
3,350, at phase 7, where the queues are now taken into the hold by their
age.

Run 014t uses a scratch copy of the bench, not committed, with two changes
to measure what the bench's own inputs do not cover. In drain_streams'
two-to-four case, a plusarg replaces the destinations: the workload run's
8N + 3 and 8N + 6 (step 3, two a port) at the eighteen inputs gave 1,915 to
1,940 flits per 1,000 cycles, and ten placements of b, b + 7, b + 14 and
b + 21 (2 + N mod 3 a port, b = (37s + 23N + (11sN mod 17)) mod 64 for
seed s = 1 to 10) gave 1,924 to 1,953. A fifth few_ports case with the
neighbouring ports 0, 1 and 2 (destinations 13, 21 and 29) gave 1,532 to
1,586 at the eight phases, above its floor of 1,444.

The top's timing
----------------

Run 013a finished the top at -175.9 ps. Read with their cells' places, its
worst paths had three causes that the flow could mend, each now in the flow
(commits 598754a, d8e5c20 and 7029cec):

- drain1_ready into walker 1's output clock gate. Sizing had made the gate
  an ICGx8DC at LVT, with 80 to 98 ps of setup on its enable against 34 to
  40 ps for the plain SLVT gates. After the clock tree and in the ECO,
  every clock gate whose enable misses setup takes ICGx5 at SLVT. With the
  new placement the path reads -25.2 ps after the clock tree, where it read
  -204.4 ps.
- the park queues' data into the data SRAMs' write inputs. Hold repair on
  placement estimates had put two or three delay cells in a row on them, up
  to 270 ps at SS, where the extracted wires leave 70 ps and more of hold
  slack. Before each of its two rounds the ECO now takes such cells out of
  paths that miss setup, one at a time while hold keeps 10 ps (1,032 and
  145 cells on run 014g), and hold repair puts back only what is needed.
- the cong_vec inputs into their registers (-128 ps): placement had drawn
  the registers up to 120 um away, and they now stand beside their pins'
  buffers in the centre column, as the floorplan meant; their loads have
  over 400 ps in hand.

Synthesis runs at high effort, where the top's estimate misses the clock by
43 ps against 101 ps. A trial that put each write crossbar's registers in a
region under its bank's data SRAMs drew the data SRAMs' address paths back
and forth (-103 ps placed) and was dropped; a trial of the layout tool's own
routed repair in place of the ECO's second round gave the same -120.7 ps.

scan_clk at the partitions' pins. The clock tree stage delays scan_clk in
front of each rx and tx multiplexer until the pins meet the partition's
core_clk pin on placement estimates; on the routed wires of run 014a they
stood up to 36 ps apart again, so each ECO round now adds or takes out
delay buffers on the extracted wires. Reading the flat shift timing of run
014a showed a fault in that delay since run 009: synthesis builds each
multiplexer as one OA222 with scan_clk on two inputs, and the delay stood
in front of one of them only. The pin could rise up to 160 ps early
whenever the functional clock was high, and flat shift hold missed by 83,
77 and 75 ps at SS, TT and FF at 1,087 to 2,072 ends inside the
partitions. Both inputs now take the delayed clock (run 014g, the
placement of run 014a, the clock tree onward again)::

   u_port_7/u_rx_fifo.g_entry[15].word[176] -> u_port_7/u_decide.flit_data[176]   -77.4  shift_TT  (run 014a)
   drain1_ready -> u_parking.u_drain.g_walker[1].fifo_count[2]                     -8.2  shift_SS  (run 014g)

Layouts (runs 014a and 014g)
----------------------------

The flow at eight threads from synthesis (run 014a; seven threads for its
clock tree onward, which gives the same result), and for the top again from
its clock tree with both scan inputs delayed (run 014g). A rebuild of run
014a's synthesis and placement at eight threads gave the same placed DEF.

========================================= ============ ============ ============
figure                                    013a         014a         014g
========================================= ============ ============ ============
partition synthesized cells               32,615       32,140       (014a)
partition outline (um)                    60.048 x     60.480 x     (014a)
                                          136.080      135.540
partition finished setup / hold (flow)    +3.4 / +1.8  +6.6 / +1.1  (014a)
partition finished cells                  41,687       40,961       (014a)
top synthesized cells                     99,465       98,683       98,683
top die (um)                              572.292 x    575.748 x    575.748 x
                                          357.510      359.670      359.670
top placed setup, SS                      -57.8 ps     -18.4 ps     -18.4 ps
top setup / hold after the clock tree     -204.4 /     -88.6 /      -87.1 /
                                          -49.4 ps     -66.0 ps     -63.0 ps
top finished setup / hold (flow)          -175.9 /     -120.1 /     -121.4 /
                                          -6.5 ps      -6.8 ps      -9.2 ps
top finished cells                        174,955      168,595      166,781
router violations (both levels)           0            0            0
========================================= ============ ============ ============

The top's worst setup ends on run 014g are the link loop's::

   u_parking.u_link_queue.look_low -> u_parking.u_bank_2.u_link.u_ram/addr_in   -121.4  func_SS
   u_parking.u_link_queue.look_low -> u_parking.u_bank_1.u_link.u_ram/addr_in   -116.7  func_SS
   u_parking.u_link_queue.look_low -> u_parking.u_bank_3.u_link.u_ram/addr_in   -111.7  func_SS

The link loop reads -72 ps after the clock tree and loses about 50 ps to
the routed wires between the centre column and the band; the data SRAMs'
write inputs now miss by up to 76.1 ps, and their clock pins lead their
bank registers by up to 90 ps.

Measurements (runs 014c and 014i)
---------------------------------

``make scripts`` on run 014a's partition and run 014g's top
(``runs/014i-scripts.txt``; run 014c read run 014a's top the same way):

============================================= ================ ================ ================
figure                                        013c             014c (014a)      014i (014g)
============================================= ================ ================ ================
top core_clk skew across the hierarchy, SS    152.4 ps         140.7 ps         137.2 ps
same, TT and FF                               97.5, 75.9 ps    91.7, 64.7 ps    92.7, 68.6 ps
top SRAM clock lead over bank registers, SS   117.8 ps         91.6 ps          90.0 ps
scan_clk at a partition's three pins, SS      49.0 ps          22.3 ps          20.6 ps
same, TT and FF                               18.3, 18.1 ps    18.1, 18.7 ps    18.8, 15.0 ps
top hold buffers, share of cell area          6.54%            5.78%            5.19%
partition hold buffers                        5.78%            5.46%            5.46%
============================================= ================ ================ ================

Sign-off
--------

The partition's whole sign-off on run 014a's layout (run 014b,
``runs/014b-signoff-ccu_port.txt``) passed 26 checks, among them slack
(setup +13.3 ps at SS, hold +5.2 ps at FF), electrical, routing, DRC, LVS,
IR (0.33%, 2.31 mV), bench, gatesim (24 of 24), coverage (lines and
branches 100%) and mutants (96.7% and 95%), and failed the record of
figures alone: power and wire length moved by more than 2% from the
figures recorded after run 013b. ``runs/signoff.csv`` now holds run 014b's
figures. A second whole run, to be compared with them and on the bench of
3ce951f, was stopped to give the top's run memory.

The top's whole run on run 014g's layout (run 014h, three jobs, started
beside the partition's and a CI run) passed lock, design, size, structure,
equivalence, rtl and bench, and then the machine ran out of memory and the
kernel stopped its main process, at 15.5 GB. Its layout and timing checks
then ran on their own (run 014m, four jobs,
``runs/014m-signoff-ccu_top.txt``): crossings, placement and grid pass, and routing, DRC, LVS, IR, slack, electrical, clocks and the constraint checks had not reported when this commit was made. Gatesim did not run at the
top on this layout.

CI on commit 6b4a5f4 ran the mutant and coverage checks at both levels:
lines and branches 100% at both, and mutants 96.7% and 95% at the
partition, 96.7% and 80% at the top. The partition's control survivor 101
(queue 39 records the opposite of its run's stream) survived there too;
the order run of 3ce951f, which gives every queue number a second run
while its first is untaken, catches that change made by hand, with this
first error::

   ERROR at 4111.626 ns: drain1: port 7 destination 39 gave seq 1148 side fb27, expected seq 1145 side 2627

At the top, CI's run left five survivors. 109 changes a case that the
coverage exclusion of ``port_voq`` shows unreachable, and 6 the branch of a
compare that can never pick it at 46 queues. 99 keeps bank 0's read-valid
register out of core reset; it copies a register that the reset clears,
and the reset lasts at least 27 core cycles (reasoned, not simulated). 103
resets a level cap to 11, which lasts one cycle after the reset; the
resets run of 4326bd8 reads LEVEL across the end of a core reset and fails
on that change made by hand::

   ERROR at 5306.300 ns: LEVEL of destination 40 read across the end of a core reset gives 11, expected the reset level 15 (step 6, release 46.296 ns after the frame's first edge)

94, walker 1's round-robin turn moving in cycles without a start, shows
only with three or more ports waiting on walker 1 at once, and has no test
yet.

On the bench of 4326bd8 (run 014n, a clean clone, the sign-off's checks
one at a time) bench and coverage pass at both levels (lines and branches
100%), and the partition's mutant check catches 29 of 30 mutants and 20 of
20 control mutants: 101 is caught, and 10 (the clock of rx FIFO entry 9's
gate inverted) survives as before. The top's mutant check was stopped to
free memory for the top's sign-off.

Not done
--------

The top's setup is not closed (-121.4 ps, the link loop), nor its hold at
the finish (-9.2 ps), and the finished and flat setup figures are not back
at run 012a's. scan_clk at FF (15.0 ps) is not back at run 012a's 6.6 ps.
The top has no whole sign-off verdict on this layout and no gatesim run.
The top's mutant check has not run on the benches of 3ce951f and later. The
hand-off views were rebuilt on runs 014a and 014g by ``make handoff``; they
were not checked beyond the build.
