004: link SRAMs together in the centre column
=============================================

The top placed at -398.2 ps in run 003, on the walker's hop. A hop reads the
link SRAM of one bank and, in the same cycle, drives the address and enable of
any bank's link SRAM through the 8:1 select and the walker logic. With each
link SRAM beside its own bank, the path crossed up to 394 um of band, and 15
buffers took 437 ps of it::

   239.8  239.8 v u_parking.u_bank_7.u_link.u_ram/rd_out (fakeram7_256x32)
   ...    8 gates, 15 buffers, 666 um of wire for 394 um of distance
   -398.2   slack at u_parking.u_bank_1.u_link.u_ram/addr_in[6]

The hop stays a one-cycle SRAM-to-SRAM path, so we moved the SRAMs instead.
Runs a to f are on the top RTL of 6ed23e9 with the partition of run 003b,
at SS in functional mode, with ideal clocks and estimated wires. The outline
stays 489.132 x 305.670 um with a 56.16 um logic band.

Runs
----

In run a the eight link SRAMs stand in four columns at the centre of the band,
banks 2c and 2c+1 in column c. The columns face each other in pairs across
8 um pin channels (MY to the west, R0 to the east), with 20 um of rows
between the pairs for the clock trunk. The data pairs keep their places above
their partitions and are pushed out only where they would meet the cluster.
The link loop improved to -268.5 ps, but the heat map showed the logic band
under the centre over full. The walkers, the 2,048 written bits, the
link-write lookup and the drain buffers all want the centre, and each bank's
address select and ``follow_index`` ended 50 to 100 um west or east of the
cluster.

Run b added a placement region under the cluster for the loop's registers
(written bits, lookup, stage, walker state and ``follow_index``). The placer
places a region's cells on their own, apart from their loads outside it, and
keeps all other cells out of it. The walker's ``hop_bank`` reached its slot
registers through 52 buffers, and we dropped the region.

Run c packs the data pairs outward instead. The outer pairs stand 8 um inside
the core edges and the inner pairs back to back with them, so the band's
spare width goes to the centre column (121.5 um), with 26 um of band on each
side of the cluster. The heat map no longer shows the centre full, and the
placement needs 1,600 um2 fewer buffers and gates.

Run d put the whole centre column between the two pairs of columns (66 um)
instead. That spread the cluster and left the loop at -263.6 ps, so run c is
kept.

Run e left 20 um of rows between the facing link columns in place of the 8 um
pin channels, so that the select logic can stand between the pins at the
SRAMs' height. It is the best of these runs, but it leaves the link pins only
their 2 um halo for access, which is not checked before routing. Run f kept
4 um of each side free for the pins and failed the placement check. We keep
the pin channels of run c and will try run e again once the top routes.

=== ====================================== ========== =========== ========== ============
run floorplan                              WNS (ps)   TNS (ns)    link loop  placed cells
=== ====================================== ========== =========== ========== ============
003 link SRAM with its bank                -398.2     -224.6      -398.2     150,900
a   cluster, data pairs above partitions   -297.8     -220.9      -268.5     152,077
b   a with a region for the loop           -1,166.9   -2,015.9               141,917
c   cluster, data pairs packed outward     -256.8     -177.6      -167.5     138,252
d   c with a 66 um gap in the cluster      -384.5     -226.4      -263.6
e   c with rows between facing columns     -248.2     -131.7      -146.1     139,076
f   e with 4 um pin strips                 -268.9     -178.4                 failed check
=== ====================================== ========== =========== ========== ============

The link loop column is the worst path from any link SRAM's read data to any
link SRAM's address. Run c's floorplan check reads 56.5% utilization by the
plan's definition (65.4% without the channels and the south strip), and 62.3%
once placed.

Worst paths of run c
--------------------

The link loop now stays near the cluster on its way in and leaves it only for
the bank's address select::

   239.8  239.8 v u_parking.u_bank_1.u_link.u_ram/rd_out[24] (fakeram7_256x32)
    33.0  305.8 v rebuffer60285/Y (BUFx3_ASAP7_75t_SL)
   ...    select and walker logic at x 207 to 237 um, 9 gates
    47.9  590.1 ^ _158849_/Y (AO21x1_ASAP7_75t_R)
   ...    bank select at x 252 to 296 um, 2 gates
    47.5  821.3 v rebuffer51797/Y (BUFx5_ASAP7_75t_SL)
    14.9  836.2 v u_parking.u_bank_7.u_link.u_ram/addr_in[4] (fakeram7_256x32)
                -167.5   slack (VIOLATED)

Its 11 gates take 367 ps and its 6 buffers 214 ps. After the SRAM's 240 ps
launch, 50 ps setup and 22 ps uncertainty, the gates leave 62 ps for all the
wire and buffers, about 150 um of repeated wire on M5. A hop between two
north SRAMs already runs 130 to 150 um down to the logic band and back up, so
the loop closes only with its select logic at the SRAMs' height or with fewer
gates.

================================================ ================================================ ========== =====
start                                            end                                              slack (ps) gates
================================================ ================================================ ========== =====
u_parking.u_park_queue_0.head_linked             u_parking.u_write_xbar_1.write_data              -256.8     10
u_parking.u_park_queue_0.read_pointer            u_parking.u_write_xbar_0.write_data              -244.8     6
u_parking.u_link_queue.written                   u_parking.u_bank_7.u_link.u_ram/addr_in          -238.0     19
u_parking.u_drain.box_valid                      u_parking.u_drain.g_walker[0].picked             -226.2     17
u_parking.u_link_queue.look_low                  u_parking.u_bank_5.u_link.u_ram/addr_in          -216.2     15
u_parking.u_bank_7.u_data_hi.u_ram/rd_out        u_parking.u_drain.g_walker[0].out_flit           -200.6     3
u_parking.u_bank_1.u_link.u_ram/rd_out           u_parking.u_bank_7.u_link.u_ram/addr_in          -167.5     11
================================================ ================================================ ========== =====

On the RTL of 6e51a19
---------------------

The parking RTL then landed with registered park grants, registered park
head data and a registered drain run pick (6e51a19, 95,339 cells). Placed on
run c's floorplan (run g), the park-queue paths left the list, but the
written bits, the link-write lookup and every ``follow_index`` were placed
together 140 um east of the cluster, and the loop fell back to -264.1 ps.
The walkers' 3,960 flops, most of them slot data, had taken the centre
column's rows. Global placement spread all of this at a target density 0.06
over the utilization, so run h raises the target to 0.15 over it. The centre logic
then packs round the cluster.

=== ============================ ========== =========== ========== ============
run placement                    WNS (ps)   TNS (ns)    link loop  placed cells
=== ============================ ========== =========== ========== ============
g   run c on 6e51a19             -281.6     -114.1      -264.1     139,289
h   g at density 0.15 over       -223.2     -87.8       -201.0     139,386
=== ============================ ========== =========== ========== ============

The placement density of run h, with the centre column and the logic band
below it full and the band's ends left light:

.. image:: 004-link-cluster.png

Run h's worst paths:

================================================ ================================================ ========== =====
start                                            end                                              slack (ps) gates
================================================ ================================================ ========== =====
u_parking.u_link_queue.look_low                  u_parking.u_bank_1.u_link.u_ram/addr_in          -223.2     18
u_parking.u_link_queue.look_low                  u_parking.u_bank_7.u_link.u_ram/addr_in          -202.5     17
u_parking.u_bank_0.u_link.u_ram/rd_out           u_parking.u_bank_5.u_link.u_ram/addr_in          -201.0     13
u_parking.u_drain.free_valid                     u_parking.u_alloc.occupancy                      -176.4     13
u_parking.u_bank_0.u_data_lo.u_ram/rd_out        u_parking.u_drain.g_walker[0].out_flit           -169.1     3
u_parking.u_link_queue.written                   u_parking.u_link_queue.look_low                  -141.2     19
================================================ ================================================ ========== =====

What is left is mostly in the RTL. The link-write lookup into the hop has 17
to 19 gates and 400 to 470 ps of logic before any wire. The link loop itself
has 13 gates (356 ps) and 5 buffers (151 ps). The far data read (bank 0 to
the walker's slots, 252 um in 523 um of wire) grew when the data pairs were
packed outward.

Run h passes the floorplan check and sign-off's early run. Not checked:
hold, clock trees, routing and congestion. Seeds were not varied, and run
d's cell count was not kept.
