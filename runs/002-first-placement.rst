002: first placement of both levels
===================================

Both levels were synthesized, floorplanned and placed at full size with 64
queues. The partition was placed first, and the top with the eight
partitions as hard macros from the partition's abstract and SS timing view.
Slack is at SS in functional mode, with ideal clocks, 5% OCV and the SDC's
uncertainty, on estimated wires.

Outline
-------

The plan's 432 x 270 um assumed about 37,000 cells in the top. The top
synthesizes to 94,878 cells (32,972 registers, 15,500 um2 of standard
cells), because the egress buffers, park queues, link-write queues and
drain buffers that the plan sizes hold about 25,000 bits in flops. The
floorplan therefore derives the outline from both levels' measured areas
(``flow/common/plan.tcl``): the partition core at 72%, and the logic band
tall enough for the top's cells and SRAMs at 66% of the area outside the
channels and the south strip, with the die at 1.6:1.

=================== ================ ================
                    plan             this run
=================== ================ ================
partition           46 x 160 um      56.16 x 177.66 um
logic band          18 um            46.98 um
top                 432 x 270 um     513.32 x 320.79 um
top utilization     66%              56.4% (plan's definition), 66.7% without channels and strip
=================== ================ ================

Partition
---------

Placed with 46,954 cells and 76.5% utilization, worst slack +22.9 ps. The
eight chains hold 1,335 flops each, with 10 lockup latches.

Top
---

The first top run left the channels between partitions and the south strip
open. The placer filled them with logic: the allocator's cells spread from
the south strip to the SRAM band (y from 5.7 to 210 um), and the worst
paths ran 2 to 8 times their distance in wire. We then kept global
placement out of the channels and the strip and sized the band to hold the
logic instead.

=== ============================= ============== ========== =========== ============
run channels and strip             top RTL        WNS (ps)   TNS (ns)    placed cells
=== ============================= ============== ========== =========== ============
a   open, band 29.2 um            before 812ef7f -824.1     -2,076      144,909
b   25% and 50% density, 50.8 um  812ef7f        -1,440.8   -4,763      138,736
c   soft blockages, 50.8 um       812ef7f        -444.6     -349        157,136
d   soft blockages, 47.0 um       94f5f77        -492.7     -296        152,194
=== ============================= ============== ========== =========== ============

Run b failed its placement check, because the partial blockages covered the
channel taps, and its repair stopped early. Runs c and d pass the floorplan
check and sign-off's early run.

The worst paths of run d are in the parking buffer, and no placement closes
them. The walker's hop reads a link SRAM and drives the address of any
bank's link SRAM in the same cycle, across up to 412 um::

   239.8  239.8 v u_parking.u_bank_1.u_link.u_ram/rd_out[18] (fakeram7_256x32)
    ...   7 repeaters to the walker in the centre column
   54.6   637.2 v _103971_/Y (AO332x2_ASAP7_75t_SL)
    ...   select, 6 gates
   40.2  1147.8 v max_length36858/Y (BUFx8_ASAP7_75t_SL)
   13.6  1161.4 v u_parking.u_bank_5.u_link.u_ram/addr_in[2] (fakeram7_256x32)
                -492.7   slack (VIOLATED)

================================================== =================================================== ========== ========
start                                              end                                                 slack (ps) gates
================================================== =================================================== ========== ========
u_parking.u_bank_1.u_link.u_ram/rd_out             u_parking.u_bank_5.u_link.u_ram/addr_in             -492.7     7
u_parking.u_bank_1.u_link.u_ram/rd_out             u_parking.u_link_queue.look_low                     -376.9     6
u_parking.u_bank_1.u_link.u_ram/rd_out             u_parking.u_bank_7.follow_index                     -327.2     6
u_parking.u_park_queue_3.read_pointer              u_parking.u_write_xbar_4.write_data                 -321.2     7
u_parking.u_bank_0.u_link.u_ram/rd_out             u_parking.u_bank_5.u_link.u_ram/ce_in               -320.3     9
u_parking.u_park_queue_1.head_linked               u_parking.u_park_queue_1.park_ret_loc               -283.5     12
================================================== =================================================== ========== ========

The heat map of the placement (``002-top-placement.png``) shows the centre
column and the band below it over full: both walkers read all eight banks,
so 4,096 read-data wires meet there.

Not checked: hold, clock trees, routing and congestion; the partition's
views are from its placed database with ideal clocks. The scan outputs of
partitions far from the west edge met the 740.7 ps bound on ``scan_out``
only after repair (run b missed it by 343 ps at ``scan_out[56]``, 480 um
from its pin).
