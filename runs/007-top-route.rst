007: the top's routed floorplan, pin access and first detailed route
====================================================================

We took the top from the overflowing global route of run 006 to a detailed
route, on the RTL of ded95f3 and the flow of the commits named below. The
partition is the one of run 006 (its flow is unchanged, and its rebuilt
layout gives the same figures: WNS +7.1 ps, WHS -1.5 ps on the finished
layout); only its abstract changed. Each step below was judged at placement
or global route before the next went in.

The band (commit e37a5d5)
-------------------------

Run 006 ended with the data SRAMs' 8 um pin channels overflowing, and with
14 um channels moving the overflow into a narrowed centre column. The top's
floorplan now takes its band and channel figures from
``flow/ccu_top/band.tcl``: 14 um data channels, 8 um link channels,
partition channels of 12 um at most (the specification's bound), the outer
SRAM pairs at their halo from the core edges, and the ring and scan pins on
the west edge below the band. The outline is derived at 1.6:1 round that
row, and the centre column keeps 116.7 um.

The first global-route trial of that floorplan still had a hot spot in the
centre column, and its congested nets were north port nets running sideways
over the SRAMs on M6. Legalization had put the buffers of north pins that
stand above an SRAM, a halo or a pin channel into the centre column or the
edge gaps, since no row lies under such a pin. The placement now moves those
buffers (2,150 of them) to the highest row under the band at their pin's x,
and their nets climb over the SRAMs on M5 and M7.

================================= ================ ================ ================
overflowing gcells (tracks short) run h (8 um)     run i (14 um)    run 007, placed
================================= ================ ================ ================
SRAM band, beside the centre      8,927 (37,294)   686 (2,336)      0 (0)
SRAM band, centre column          1,617 (4,767)    11,101 (62,414)  3 (3)
logic band, beside the centre     327 (799)        460 (1,019)      0 (0)
logic band, centre column         304 (591)        6,044 (26,095)   6 (6)
partition row                     0 (0)            129 (166)        0 (0)
================================= ================ ================ ================

The run 007 column is ``make ccu_top.groute-trial`` on the placed top of the
final floorplan below (commit dd53870). The top's floorplan utilization by
the plan's rule falls to 46.6% against the 66% target (55.0% without the
channels and the south strip), since the 1.6:1 outline round the wider row
adds logic band; the floorplan check lists that miss.

Hold cells at the clock tree (commit 102c215)
---------------------------------------------

After the top's clock tree, hold repair padded the partitions' rx pins and
the scan chains' SI inputs with BUFx2 and BUFx4: 35,768 hold buffers, 25,562
of them before SI pins and 6,784 before partition rx_data pins, with WHS
still at -110.9 ps. The rx pins need the partition's rx hold (about 134 ps
at SS in its view) plus the top's rx insertion (123 ps) against the
100 ps minimum input delay. The kit's delay cells HB1xp67 to HB4xp67 give
several times a BUFx2's delay for their area, and the platform's dont-use
pattern for weak cells barred them. With them let back in at the top's
clock tree stage, WHS after the tree is -16.8 ps with 29,530 hold buffers.

Repair on global routes
-----------------------

The common route stage repairs on the global routes' estimates before the
detailed route. On the top, one repair_design call there inserted 287,526
buffers and grew the cell area by 21.7%, and setup went from -486.3 ps to
-6,733.4 ps. The router's repair buffers nets over and into hardened blocks
against switching neighbours, which no limit of the specification asks for,
and on the top every net that detours round the centre counts. The top's
route stage (``flow/ccu_top/route.tcl``) now goes from the global to the
detailed route without repair, and its ECO repairs on extracted wires with
that buffering turned off (hook ``repair_settings``, commit 6c054e7).

On the global routes the worst setup paths ran from a park queue's head
register to a far bank's data SRAM: the gated head-register clock arrived
175 ps later than the clock tree stage had estimated and the data wire
took 347 ps more, since the routes detour round the centre (load of
10.3 fF on the first stage at the clock tree, 40.1 fF on the global
route).

Pin access (commit dd53870)
---------------------------

The first detailed route stopped before routing: no pin of the partitions
had an access point (9,912 pins, DRT-0073). Two faults stood in the way:

* the partition's abstract covered M1 to M5 with one obstruction each, over
  its own pin stubs on M3 and M5; ``scripts/abstract_pin_access.py`` now
  notches the obstruction of each pin layer round every pin;
* the partitions stood at x = 4.050 um plus multiples of 65.556 um, half an
  M3 pitch off the top's tracks, so every pin lay between two tracks. They
  now stand on the 144 nm grid that the M3 (36 nm) and M5 (48 nm) pitches
  share, with 11.952 um channels.

The next route found no access point on the link SRAMs' 4,832 pins: the
band stood 6 nm off the 48 nm M4 grid. It now stands on it. The floorplan
check's ``pin_tracks`` holds all 13,024 pins of partitions and SRAMs to a
track of their layer, and fails on a partition moved by 18 nm
(``tests/cases/check_floorplan/ccu_top/partition_off_track.tcl``).

The detailed route (commit 2048652)
-----------------------------------

With every pin reachable, the detailed route of the centre diverged::

   density 0.15 over:  447,531 violations after the first pass, 870,239 after the second
   density 0.05 over:  403,238 after the first pass, 752,168, 657,502, 608,725 after the next

The router gave up after three rounds, with 608,725 violations left
(DRT-9910: 172,708 nets meet in far more places than rounds can part). Its
report, counted by region with the boundaries of the floorplan::

   logic band, centre column     285,469      SRAM band, centre column   119,186
   logic band, beside the centre 184,630      SRAM band, beside it        18,065
   partition row                   1,135      south strip                    168

   shorts 231,247, end-of-line keep-out 175,873, end-of-line spacing 75,621,
   cut spacing 71,835, metal spacing 37,399, corner spacing 9,806, cut shorts 6,872
   M2 98,658, M3 103,932, M4 99,800, M5 87,665, M6 100,664, M7 39,227, vias 78,707

The whole logic band is short of tracks, its centre most, and the centre
column of the SRAM band; the partition row and the south strip are nearly
clean.
Holding back a fifth of the tracks for pin access and vias, as detailed
routing needs, the global route of the placed top lacks 126,539 tracks
(65,651 in the centre of the logic band, 30,220 beside it, 26,208 in the
centre column). The write crossbar takes every port's 256-bit head
register to the selects of the five banks of its window, and with the
egress and drain buses these wires meet in the centre: the top asks for
more tracks there than it has (review row C11). A lower placement density
(0.05 over the utilization instead of 0.15) cut the tracks over 115% by a
fifth at the same placed slack, and does not change that.

The rest of the flow ran on that route, as the flow of commit dadada2 does:

================================ ============== ============== ==============
top, SS and FF, both modes       detailed route ECO            finished
================================ ============== ============== ==============
cells (no taps or fillers)       164,951        181,739        181,739
setup WNS                        -529.2 ps      -520.0 ps      -520.0 ps
hold WHS                         -100.6 ps      -35.6 ps       -18.5 ps
router violations                608,725        633,690        -
utilization (plan's rule)        -              -              53.7%
================================ ============== ============== ==============

The route column times the detailed routes on estimated parasitics, the ECO
column its own extraction (before its repair: WNS -446.6 ps, WHS -39.6 ps),
and the finished column a fresh session on the extracted layout with fill.
The ECO's repair, with the crosstalk buffering off, inserted 619 buffers for
slew and load, 342 for setup and 16,159 for hold; its reroute of fifteen
minutes at most ended after two rounds. Fill and the GDS merge then ran as
at the partition (``build/ccu_top/final.gds``, 593 MB).

Sign-off of the top
-------------------

``signoff run signoff/ccu_top.toml --record -j 2`` was started in full on the
finished layout from 13:31, with ``patience = 3`` for the top's size. The
work on run 007 stopped before the run did, so its verdict was not reached:
these are the checks that it had reported by then, in its own words (excerpt in
``runs/007-signoff-ccu_top.txt``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 72 s
   PASS  structure    7 of 7 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 845 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 1624 s
   PASS  bench        33 of 33 items passed, 1948 s
   PASS  coverage     8 of 8 items passed, 1964 s
   PASS  crossings    9 of 9 items passed, 2020 s
   FAIL  gatesim      0 of 24 items passed, 2420 s
   FAIL  lvs          6 of 7 items passed, 2425 s
   PASS  placement    4 of 4 items passed, 2568 s
   PASS  grid         7 of 7 items passed, 3268 s
   PASS  macros       15 of 15 items passed, 7089 s
   PASS  power        20 of 20 items passed, 7606 s
   FAIL  electrical   1 of 13 items passed, 8881 s
   PASS  parasitics   3 of 3 items passed, 8897 s
   OPEN  slack        30 of 42 items passed, 8902 s
   PASS  corners      11 of 11 items passed, 8902 s

The slack check reads the ``ccu_top:slack`` row of ``signoff/pending`` and
counts its misses as open: setup WNS -446.8 ps at SS in functional mode
(8,021 of 80,333 ends, worst from ``u_park_queue_5.head_hold[16]`` to
``u_bank_3.u_data_lo`` write data), -152.3 ps at TT and -31.9 ps at FF;
output setup -259.7 ps at SS on the drain ports; hold -38.4 ps at FF
(1,882 ends, the worst on an SI input of a scan chain) and -0.7 ps at SS in
both modes. The top's static IR check had not reported; the solver's log
of its VDD net shows a worst-case drop of 27.3 mV (3.90% of 0.70 V, above
the specification's 3% for both levels together), and VSS was still being
solved. The partition's drop, from ``make ccu_port.ir`` on its unchanged
layout, is 0.33% on VDD and 0.26% on VSS, so the summed drop (``make
ir-drop``) could not be formed from a whole report of the top. The gate-level bench fails
at time 0 from every start on the partition's own assertion
``a_pick_one_hot`` in ``port_drain``, before the core reset has reached it.
LVS traces 1,738 shorts in the GDS, VDD to VSS among them, which is the
route's own count of shorts seen through the layout. The electrical check
finds slew over the limit at 184 pins at SS (worst 882 ps at a bank's read
register against 320 ps) and capacitance over the limit at 17 drivers.

By 17:10 the DRC had checked 272 of the 350 windows into which it cuts the
593 MB GDS (about a window a minute while other runs shared the machine),
the routing check had written its tiles but not its result, and the clock,
constraint, mutant and project checks had not reported. They are not
passes: they did not run to an end.

A second run, ``--only clocks,sdc,constrained,exceptions -j 1`` into
``build/signoff/ccu_top_timing``, was started beside it at 16:16 to have
those checks sooner. It had not reported any check by 17:10 either. Both runs
were stopped there.

Not run or not met
------------------

* The top's full sign-off run did not end, so the top has
  no verdict; its DRC, routing, clocks, sdc, constrained, exceptions,
  mutants, levels, goals, faults and record checks did not report, and the
  summed IR drop was not formed.
* The partition's full sign-off was not run again: its layout is the one
  of run 006c, rebuilt by the same flow to the same figures, and only its
  abstract changed; only its IR check was run again (``make ccu_port.ir``).

* The top's route does not close: 633,690 router violations remain after
  its ECO, and the sign-off's routing, DRC and LVS checks judge that layout
  as it is.
* The top's setup (WNS -520.0 ps at SS) and hold (WHS -18.5 ps) are not met
  on its finished layout, and its hold buffers take 11.61% of its cell area
  (44,659 buffers) against 7%.
* The top's clock tree is still the builder's own balancing with the
  partition pins as sinks, not the plan's merging of subtrees; core_clk
  skew across the hierarchy is 233.2 ps at SS, 151.6 ps at TT and 116.6 ps
  at FF against 120 ps, and the SRAM clock pins lead their bank registers
  by up to 168.0 ps at SS against 50 ps (``make ccu_top.clocks`` on the
  finished layout).
* Flat timing on the real netlists (``make flat-timing``) misses in
  functional mode by up to 771.8 ps (setup, SS) and 247.9 ps (hold, SS):
  its worst ends are the partitions' own synchroniser first stages
  (``u_credit.g_pop_sync[3].u_sync.stage1``) and the flops after their
  lockup latches (``u_decide.flit_data[249]``), which the partition's
  crossing and lockup exceptions cover at its own level but the top's
  constraints do not name inside each copy. In shift, setup and SS hold
  pass, and hold misses by 14.1 ps at TT and 35.6 ps at FF. Its three bad
  inputs fail as they should on these netlists.
