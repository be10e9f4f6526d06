005: parking buffer RTL against the top's placed slack
=====================================================

Run 004h left the top at -223.2 ps, and every path worse than -60 ps was in
the parking buffer. Most of it was in the RTL. The link-write lookup (the
written bit of the location a walker has just read) decided the hop, and the
hop then went through the request select, the walker priority, the index
select and the bank's address select before the link SRAM pins, 18 gates in
all. The link word itself took the same way. The occupancy adder took the
eight write registers and the frees from across the band, and the far data
read (bank 0, about 230 um from the walkers) was selected by a 3-bit bank
register fanned out over 282 bits::

   0.0    ^ u_parking.u_link_queue.look_low[99]/CLK
   352.5  ^ lookup of the written bit (7 gates, 2 buffers)
   445.3  ^ hop of walker 0 (3 gates, 1 buffer)
   881.0  v u_parking.u_bank_1.u_link.u_ram/addr_in (8 gates, 6 buffers)
   -223.2   slack (VIOLATED)

Runs a to h are at SS in functional mode with ideal clocks and estimated
wires, on the floorplan of run 004c and the placement settings of run 004h.
The flow repeats exactly: run a on the RTL of 6e51a19 gives run 004h's
figures to the tenth of a picosecond.

Changes
-------

Run b splits each walker's request in two. A walker whose read has come back
asks for one bank, the next location's or the next run's head, and the hop
only enables that request at the very end. A walker without a read back asks
from registers. The index no longer depends on the hop, because without the
hop there is no request. The meeting of the two walkers on one link SRAM is
worked out for all four pairs of hop outcomes, and the hops select last. The
lookup and data-read registers load in every cycle and are qualified by their
valid bits, so the late request is no longer their enable. The occupancy adder
counts the parks from a copy of the grants kept in the allocator and the frees
from a two-bit count that the drain registers. Each bank registers which
walker its data read is for, and the walkers OR the gated data of the eight
banks. The lookup went from -223.2 to -123.5 ps, the link loop from -201.0 to
-87.6 ps and the occupancy out of the worst 50, but the far data read grew to
-223.6 ps, all of it wire::

   239.8  v u_parking.u_bank_0.u_data_lo.u_ram/rd_out[59]
   677.3  v 12 buffers, 601 um of wire for 228 um of distance
   919.5  v u_parking.u_drain.g_walker[0].out_flit[59]/D (3 gates)
   -223.6   slack (VIOLATED)

Run d registers the read data under each bank, and the walker takes it a
cycle later. The drain loop grows to 7 cycles, so each stream's output buffer
gets a seventh entry and still carries a flit a cycle (finding C6 of the
design review, and the interface and plan are changed with it). Each bank now
also gets both walkers' requests and the priority, and picks its own address.
The outline grows with the top's area
(2,605 synthesized cells more, mostly the 2,048 data registers), from 489.1 x
305.7 to 492.6 x 307.8 um, and run c places the partition again on it at
+25.9 ps. The data read is met on both sides of the new register (+3.0 ps from
the SRAM, +119.9 ps to the walker), and the occupancy is at -2.3 ps. The hop
paths moved with the new placement, the lookup to -137.3 ps and the link loop
to -114.2 ps.

Run e registered the park count once more before the occupancy adder. The copy
of the grants still landed 217 um from the allocator, and the placement moved
enough to put the link loop at -156.4 ps, so that change was dropped. Run f
looked up each walker's written bit from decoded copies of its own pointer,
in place of the eight lookups by bank and the select by the walker's bank. Each
walker's low half then drives 2,048 gates, its buffers take 258 to 290 ps, and
the hop reached the link address at -175.0 ps, so that was dropped too.

Run g goes back to run d and shortens both ends of the lookup and the link
word. Each bank keeps the decoded low half of its lookup address four times,
one copy for every four rows of written bits, so a copy drives 4 rows
instead of 16. The walker's enable for the next location's bank (a read back,
room, not the last hop) is folded into the one-hot select of the link word's
source bank, which comes from registers, so it no longer follows the decode
of the link word. The link loop went from -114.2 to -62.7 ps, the lookup from
-137.3 to -119.6 ps and TNS from -37.4 to -25.1 ns, for 384 flops more.

Run h tried to take the bank's late walker select off the 80 lookup
registers of run g: each bank registered both walkers' decoded indices and,
apart, which walker read it, and picked after the registers. That one
register then drove 80 selects at the start of the lookup, the lookup
reached the link address at -169.1 ps and WNS went to -181.3 ps, so it was
dropped.

=== ==================== ======== ======== ======== ======== ======== ========= ========
run RTL                  WNS (ps) TNS (ns) lookup   link     far data occupancy placed
                                           to link  loop     read               cells
                                           address
=== ==================== ======== ======== ======== ======== ======== ========= ========
a   6e51a19              -223.2   -87.8    -223.2   -201.0   -169.1   -176.4    139,386
b   requests split       -223.6   -75.1    -123.5   -87.6    -223.6   above -60 139,716
d   data register        -137.3   -37.4    -137.3   -114.2   +3.0     -2.3      140,572
e   d with a count stage -156.4   -56.7    -115.0   -156.4   above -60 above -60 141,435
f   d with walker lookup -175.0   -77.9    -175.0                               142,845
g   d with copies and    -119.6   -25.1    -119.6   -62.7    -22.0    -14.7     141,745
    source enable
h   g with the walker    -181.3   -57.0    -169.1                               143,090
    registered apart
=== ==================== ======== ======== ======== ======== ======== ========= ========

Run c is the partition (+25.9 ps, 35,923 cells) and is in the run table.

What is left
------------

Run g misses the specification's trial goal of -37 ps by 83 ps. The worst
paths are the lookup into the link address, the allocator's grant into the
link-write reservations and the park queues, the write data of the outer
banks and the hop's consumers in the walkers:

================================================ ================================================ ==========
start                                            end                                              slack (ps)
================================================ ================================================ ==========
u_parking.u_link_queue.written                   u_parking.u_bank_N.u_link.u_ram/addr_in          -119.6
u_parking.u_park_queue_7.head_linked             u_parking.u_link_queue.g_port[6].room            -100.6
u_parking.u_park_queue_7.head_linked             u_parking.u_alloc.park_banks                     -95.1
u_parking.u_park_queue_7.head_linked             u_parking.u_park_queue_7.head_linked             -89.2
u_parking.u_park_queue_7.head_hold               u_parking.u_bank_N.u_data_lo.u_ram/wd_in         -84.6
u_parking.u_link_queue.written                   u_parking.u_drain.g_walker[1].used               -82.2
u_egress_0.read_pointer                          u_egress_0.xbar_data                             -67.7
u_parking.u_link_queue.written                   u_parking.u_drain.run_credit                     -67.5
================================================ ================================================ ==========

The lookup path of run g has 15 gates and 6 buffers. Seven gates are the
lookup itself, two of them RVT cells of 48 and 75 ps. After the hop the
request reaches the eight banks through two buffers and an inverter, and it
ends in two more buffers between the bank's address gate and the SRAM pin.
The link loop has 12 gates and 5 buffers. Rows between the facing link
columns (run 004e), which would put the address gates at the pins, are the
next trial for both. The allocator's matching takes 11 to 14 gates from the
park queue heads to the registers that take its grants, and 190 to 270 ps
of buffers across the band to the link-write reservations, the park queues
and the grant copy, and the write data of the outer banks is wire-bound.
Neither is touched here.

On the RTL of runs d and g the bench passes at both levels (drained flits
1,782 per 1,000 cycles against 1,784 before, the extra cycle at the ends of
the measuring window), the mutant check catches 29 of 30 and 16 of 20, and
the four-state run passes. The equivalence checker proves each run's placed
netlist equal to its RTL, and sign-off's early run on each placed DEF has
nothing failing. Hold, clock trees and routing are not checked, seeds were
not varied, and the protocol models were not run again, because no stall or
bypass changed.
