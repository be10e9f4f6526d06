Run 013: stream balance at the top
==================================

The stream choice of run 012 spread the backlogs over both walkers when all
eight ports were loaded, but two to four loaded ports moved between the
streams together, so one walker idled about half of the time. The balance
now sits at the top, which sees both walkers. Both levels were laid out
again on the mended RTL (run 013a), the partition went through its whole
sign-off (run 013b), and the bench's figures were measured over eighteen
inputs of each workload (run 013s).

Cause
-----

Each partition marked a stream busy when the credit of its own last run
came back 7 cycles or more after ``run_valid``, held back its queues bound
to that stream until their runs were taken, and sent its next run on the
other stream. With ports 0 and 1 each sending to one destination, both
ports' runs waited behind each other's 16-flit runs on walker 0, both saw
the long wait in the same few cycles, and both moved to walker 1, where
they waited behind each other again. The partitions are identical, so the
same rule applied to the same event moved them in step. The few_ports run
(two, three and four loaded ports, 500 cycles once every level is back at
15) shows it in 25-cycle slices::

   few_ports, ports 0 1: drain0 by 25 cycles: 16 25 9 0 12 25 25 2 0 19 ...
   few_ports, ports 0 1: drain1 by 25 cycles: 0 0 21 25 18 0 3 25 25 11 ...

Fix
---

The top now decides which port moves (commit e77cf47). Walker K counts
the ports whose runs it has taken in the last 128 cycles. When it starts a
run at the end of its previous run, so that the run waited for it, and it
counts two ports more than the other walker, or the other walker has had no
run for 32 cycles, the top returns that port's credit with the new pin
``run_move``. The port holds back its queues bound to that stream until
their runs are taken and sends its next free run on the other stream, as
before, so the order rule is unchanged. The moved port's count goes to the
other walker at once, and no other port is asked until the counts are
registered again (two cycles), or for 48 cycles on the idle rule. The
partition lost its mailbox-wait counter and gained one input, which joins
its core inputs in both modes' constraints and in the sign-off port
budgets.

Shorter idle thresholds (3 and 7 cycles, with holds of 16 and 24) were
tried in scratch copies to see whether moving the lone backlog's partner
in its idle gaps helps three ports. They gave 1,572 to 1,604 with three
ports, the same as 31 cycles, and were not kept.

Bench (runs 013e and 013s)
--------------------------

Flits per 1,000 core cycles, seed 1, over the eight phases ``+phase=0`` to
``7`` of the rx and tx clocks, on the RTL before (9898a55, with the bench
of 45310b4) and after (e77cf47):

=============================================== ================ ================
bench case                                      before           after
=============================================== ================ ================
few_ports, two ports                            1,050 to 1,058   1,326 to 1,352
few_ports, three ports                          1,216 to 1,256   1,584 to 1,604
few_ports, four ports                           1,394 to 1,446   1,872 to 1,896
drain_streams, one destination a port           1,913 to 1,958   1,910 to 1,944
drain_streams, two to four destinations         1,926 to 1,950   1,933 to 1,944
=============================================== ================ ================

The few_ports run fails on the RTL before in all three cases, and on the
mended RTL in the three-port case only (1,604 against its floor of 1,650 at
the bench's own input, run 013e). The walkers settle two backlogs and one.
The one with two loses 2 to 6% of its cycles to link SRAM meetings with
the other walker (24 flits in most 25-cycle slices), and a backlog alone
drains 0.65 to 0.68 flits a cycle, so the floor's 1.0 + 0.65 is not reached
at any phase. The miss is listed in ``signoff/pending``, and since coverage
and mutants need every run to pass, they do not measure on this RTL at
either level (listed too).

With all eight ports loaded the balance gives about what the old rule gave:
with one destination a port the range is 1,910 to 1,944 against 1,913 to
1,958, and at the bench's own input 1,934 against 1,958; with two to four
destinations 1,933 to 1,944 against 1,926 to 1,950. The eight ports settle
four and four on the walkers, and what is left is the walkers' meetings.

Run 013s repeats the workload, drain_streams, recovery_hold and few_ports
runs at ``+phase=0`` to ``7`` with ``+dest_offset=0``, at offsets 5, 9,
17, 21, 33 and 40 with phase 0, and at (3, 9), (3, 40), (6, 21) and
(1, 33). Each run is the bench binary that sign-off builds, started from the
project's root as sign-off starts it, with the two plusargs added, for
example::

   build/<out>/bench/obj/bench +verilator+seed+1 +test=workload +period_ns=0.7407 +phase=3 +dest_offset=9

================================================ ================ ===========
figure (per 1,000 cycles)                        range            0 / 0
================================================ ================ ===========
workload, parks                                  4,069 to 4,245   4,189
workload, drains                                 1,780 to 1,847   1,782
drain_streams, one destination a port            1,910 to 1,944   1,934
drain_streams, two to four destinations          1,933 to 1,944   1,933
recovery_hold, forwarded 2,000 to 10,000         2,696 to 4,629   4,625
recovery_hold, carried 2,000 to 10,000           4,272 to 4,649   4,630
================================================ ================ ===========

Only the workload run depends on the destination offset; the other three
give the same log at every offset. At phases 6 and 7 the recovery_hold run
still passes, but the queues that are not yet held park behind their
backlogs for longer and the buffer has not emptied by 10,000 cycles.

Layout (run 013a)
-----------------

The flow of commit 89226bb on the RTL of e77cf47, eight threads, both
levels from synthesis. The partition's outline is derived again from its
synthesized area and came out 0.43 um narrower and 0.54 um taller, so the
top is 3.5 um narrower, and banks 3 and 4 are back within one partition
pitch of their partitions (the floorplan check passes its SRAM band item).

========================================= ================== ==================
figure                                    ccu_port           ccu_top
========================================= ================== ==================
synthesized cells                         32,615             99,465
outline (um)                              60.048 x 136.080   572.292 x 357.510
placed setup WNS, SS                      +32.9 ps           -57.8 ps
after the clock tree, setup / hold        +8.9 / -7.1 ps     -204.4 / -49.4 ps
finished setup WNS, SS (flow)             +3.4 ps            -175.9 ps
finished hold WHS (flow)                  +1.8 ps            -6.5 ps
finished cells                            41,687             174,955
router violations                         0                  0
========================================= ================== ==================

The top's worst setup paths are the drain ready input into walker 1's
output gate and the park queues' held data into the data SRAMs' write
inputs::

   drain1_ready -> u_parking.u_drain.g_walker[1].u_out_gate.u_icg        -175.9  func_SS
   u_park_queue_3.head_hold[174] -> u_bank_1.u_data_hi.u_ram             -165.0  func_SS
   u_park_queue_4.head_hold[141] -> u_bank_6.u_data_hi.u_ram             -164.6  func_SS

Both were the top's worst on run 012a too (-86.7 and -84.6 ps). The placed
miss is the link queue's written bits and lookahead into the link SRAMs of
banks 5, 1 and 3, a path of about twenty logic levels (-33.2 ps on run
012a). None of these paths passes through the new balance logic, whose
only addition on a walker's start is one AND into a register beside
``run_credit``. The top's synthesis maps them differently on the new RTL,
and the changed outline moves the band. They are listed, not yet mended.

Measurements (run 013c)
-----------------------

``make scripts`` on run 013a's layouts:

============================================= ================ ================
figure                                        012c             013c
============================================= ================ ================
top core_clk skew across the hierarchy, SS    158.6 ps         152.4 ps
same, TT and FF                               120.8, 100.0 ps  97.5, 75.9 ps
top SRAM clock lead over bank registers, SS   135.7 ps         117.8 ps
scan_clk at a partition's three pins, SS      34.4 ps          49.0 ps
top hold buffers, share of cell area          7.51%            6.54%
partition hold buffers                        5.94%            5.78%
============================================= ================ ================

Sign-off
--------

The partition's whole sign-off on run 013a's layout (run 013b,
``runs/013b-signoff-ccu_port.txt``) reached its verdict: 23 checks pass,
among them slack (setup +11.3 ps at SS, hold +5.2 ps at FF), clocks,
constraints, electrical, routing, DRC, LVS and IR (0.34%, 2.40 mV), and
bench and gatesim are open only on the few_ports run. Coverage and mutants
end in an error, because their first step runs every bench run and the
few_ports run fails. Their pending rows were written while the run was
under way; a later ``--only mutants`` run reads the row and calls the check
open. The verdict is SIGNOFF FAIL.

The top's whole run (run 013f, two jobs, started beside the partition's)
had reported, when this record was last updated, lock, size, structure,
design, equivalence, rtl, crossings, grid, LVS and placement, all passing
(LVS on a current layout of the top for the first time since run 010c), bench
open on the few_ports run, and coverage and mutants in the same error as the
partition's. Gatesim was running; routing, slack, electrical, clocks,
constraints, power, IR and DRC had not reported.

Flat timing (run 013d, ``runs/013d-flat-timing.txt``) reads functional
setup -184.5 ps at SS (3,798 failing ends, 153 inside the partitions),
functional hold +15.6, +10.0 and +4.8 ps at SS, TT and FF, shift setup
+336.0 ps and shift hold +5.3, -30.7 and -50.1 ps (the rx FIFO entries into
the flit register inside the partitions, as on run 012d, where it read
-14.4, -46.3 and -63.5 ps).

Not done
--------

The top's timing was not closed: the placed goal is missed by 20.8 ps
and the finished setup by 175.9 ps, and the placed miss is listed so that
CI passes it. The 153 failing partition ends of the flat functional run
were not read. The three-port floor of the few_ports run is not met, and
with it coverage and mutants do not measure at either level. The top's
sign-off had not finished, and its IR drop on this layout was not read.
``make handoff`` rebuilt both levels' views on this layout, each corner
in a session of its own; they were not checked beyond the build.
