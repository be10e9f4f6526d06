008: an outline whose logic band routes, and the partition signed off
======================================================================

Run 007 ended with a top whose detailed route diverged (608,725 router
violations): its 76.7 um logic band lacked 126,539 tracks at global route
with a fifth of the tracks held back for pin access and vias (review row
C11). Run 008 tried a taller logic band and a lower cell density at the
band's upper edge, each judged at global route before the next went in, and
took the result through the whole flow. It also mended the gate-level bench
and the top's shift constraints, and brought the partition to a full
sign-off pass.

The runs below are named 008a to 008f in ``runs/runs.csv``. The trials
(008b and 008c) ran in scratch copies of the repository with the flow of
commit 8e8d3f9 and the settings named; 008d and later are the flow of the
commits named.

The gate-level bench (commit e83463c)
-------------------------------------

The gate-level bench of runs 006c and 007 failed every run at time 0 or in
the reset's first edges, in ``a_pick_one_hot`` (``port_drain``) and in the
congestion check of ``top_backpressure``: sign-off starts the netlists from
random and all-ones states, the synchronised resets start at a random value,
and the checks judged state that no reset had yet touched. Each module with
assertions now keeps a simulation-only flag, set when its reset is seen low
at a clock edge, and its checks wait for it. Synthesis of both levels gives
byte-identical netlists. The partition's full sign-off on its layout of run
006c then passed (run 008a, ``runs/008a-signoff-ccu_port.txt``).

A taller logic band (trial 008b)
--------------------------------

The partition's outline is searched so that the top comes out at 1.6:1; a
wider, shorter partition widens the row and with it the whole die, and the
height that this adds goes to the logic band. With a least logic band of
108 um at the plan's channels, the partition becomes 60.048 x 135.540 um
(its core area unchanged at 7,929 um2) and the top 572.292 x 357.510 um,
with a 125.82 um band.

====================================== ============== ============== ==============
global route, a fifth of tracks held   run 007        008b           008c
back: tracks lacking                   76.7 um band   125.8 um band  125.8 um band,
                                                                     upper strip
====================================== ============== ============== ==============
SRAM band, beside the centre           about 4,000    2,863          49
SRAM band, centre column               26,208         5,044          35
logic band, beside the centre          30,220         8,809          121
logic band, centre column              65,651         15,922         111
all                                    126,539        32,638         316
====================================== ============== ============== ==============

In 008b the detailed route, with its thirty-minute limit, ended with 21,341
violations after five rounds (run 007: 608,725). About 18,000 of them, and
the global route's overflow, lay along the band's upper edge (y 240 to
280 um) under the inner data pairs and the centre column, where the wires
from the SRAMs' pin channels and to the drain pins meet; the cells there
stood at 50% to 61% density, against 40% to 47% in the band below. Another
2,340 were M5 spacing violations at the partitions' north edges (below).

Before that route could start, 85 of the top's north pins had no access
point (DRT-0073): the pin placer ran before the power grid, and on the new
outline those pins lay under the M7 strap pairs, which reach the die edge.
The pin placement now leaves out each strap pair's span (commit 1900937).

The band's upper strip (trial 008c)
-----------------------------------

A partial placement blockage now holds the band's upper 24 um, under the
inner data pairs and the centre column, to 35% cell density during global
placement; it is taken out before legalization, which refuses the fixed taps
under it. At global route the top then lacks 316 tracks (table above).
Placed setup moved from -98.6 ps to -177.2 ps, since cells moved away from
the SRAMs. The same strip on run 007's outline still lacked 58,039 tracks or
more (the congestion report stops at 20,000 gcells), so the taller band is
needed as well (commit c73a51d).

The cost is area: the die grows from 169,204 um2 to 204,601 um2 (plus 21%),
and the top's utilization by the plan's rule falls further below its 66%
target (figures in the table at the end). The architecture's own remedies,
bank registers fed under their banks and park queues placed by bank, would
need fewer tracks and stay open (review row C11).

The flow on the new outline (runs 008d and 008e)
------------------------------------------------

Run 008d took both levels through the flow of commit f40b4ed. Its detailed
route ended with 4,508 violations and its ECO route with 4,184: 2,442 of
these were M5 spacing between the top's wires and the partitions' abstract
at their north edges. The router takes the abstract's obstruction as wide
metal, which needs 0.072 um on M5, and the notches round the pins left
0.036 um. The notches now take the widest spacing of the pin layer's
spacing table from the technology LEF (commit 73d07b5).

Run 008e, the flow of commit 73d07b5:

================================ ============== ============== ============== ==============
top, SS and FF, both modes       clock tree     detailed route ECO            finished
================================ ============== ============== ============== ==============
cells (no taps or fillers)       176,548        176,548        191,988        191,988
setup WNS                        -178.4 ps      -302.5 ps      -166.7 ps      -159.1 ps
hold WHS                         -78.3 ps       -119.8 ps      -62.6 ps       -25.0 ps
router violations                -              4              4              -
================================ ============== ============== ============== ==============

The detailed route closed to 4 violations in nine rounds, well within its
thirty minutes, and the ECO route kept 4: each is M4 spacing beside the same
pin of a link SRAM of an even bank (banks 0, 2, 4 and 6, at y 311.42 um).
The route column times the detailed routes on estimated parasitics, the ECO
column its own extraction after repair (before: WNS -255.9 ps, WHS
-46.1 ps), and the finished column a fresh session on the extracted layout
with fill. The ECO inserted 14,522 hold buffers.

The shift constraints (commit 8e8d3f9)
--------------------------------------

The top's shift constraints bounded the paths between its clock trees by the
10 ns shift period, which the early sign-off refused against the
specification's 740.7 ps bound on crossings. The trees all carry scan_clk
behind their multiplexers, so they are now timed as one clock with no
exception, as the partition's three shift clocks are; the early sign-off's
sdc check then passes (40 of 40 items, run 008d). The kit's scan flops time
their D pins in shift too, so the functional paths between trees now get
hold repair: on run 007's layout 1,961 ends missed hold in shift at FF
(worst -166.7 ps, from the ring tree into the core tree).

The partition
-------------

The partition's flow is unchanged; its outline is the new one. Its finished
layout: 39,458 cells, WNS +9.1 ps and WHS -1.5 ps in the flow's last session.
Its full sign-off (run 008f, ``runs/008f-signoff-ccu_port.txt``) reads setup
+17.9 ps and hold +6.4 ps, and all checks pass but the record, whose power
(16.18 mW) and wire length (287,680 um) moved with the outline; the run with
``--record`` that renews them is described in the README's status.

The top's sign-off (run 008g)
-----------------------------

``signoff run signoff/ccu_top.toml --only`` every check but drc, ``-j 3``,
was started on the finished layout of run 008e; the DRC reads the whole
547 MB GDS a window at a time, which took about a minute a window on run
007, and was left out so that the other checks report sooner. By the time of
this record it had reported::

   PASS  lock, size, design, structure, equiv, coverage, bench, rtl,
         crossings, grid, placement
   OPEN  lvs          6 of 7 items passed
   N/A   frozen, rebuilt, antenna

LVS traces one short, net34135 to the inside of ``u_port_5`` (run 007: 1,738
shorts, VDD to VSS among them). Its cause is not yet traced; the widened
notches of the partition's abstract are one candidate, since the top's
router may now reach further into the partition's edge on M5. The gate-level
bench, macros, routing, power, IR, corners, parasitics, slack, clocks,
electrical, constraint, mutant and project checks had not reported, and are
not passes.

Not run or not met
------------------

* The top's DRC was not run on run 008's layout, and its sign-off run had
  not ended; the top has no verdict.
* Flat timing (``make flat-timing``) was not repeated on run 008's netlists.
* The partition's full sign-off on run 008's layout fails only its record
  (power and wire length moved with the outline); ``signoff run
  signoff/ccu_port.toml --record`` renews them.
* The top's hold buffers rose to 47,937 (11.62% of its cell area): the
  shift constraints now time the functional paths between the top's trees.
* Bank 3's data pair stands 72.1 um from its partition's centre, 0.1 um
  over the floorplan check's one partition pitch (listed open).
* The partial blockage of the band's upper strip and the 108 um least band
  were each set from one congestion map, not tuned: a smaller band with the
  strip was not tried.
