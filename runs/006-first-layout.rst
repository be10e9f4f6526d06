006: clock trees, routing and the first sign-off
================================================

We took both levels on from placement, on the RTL of ded95f3 (the frozen RTL)
and the flow of this commit: clock trees, repair in both modes at SS and FF,
global and detailed routing, an ECO on extracted wires, fill and GDS. The
partition went the whole way and through a full sign-off run. The top went
through its clock tree, and its global route overflows.

Partition
---------

The first trees (run a) came out clean (core_clk 104 to 109 ps at SS, rx_clk
91 to 96 ps), but hold repair in shift could not finish. The shift
constraints then had one clock on the three clock pins with 40 ps of hold
uncertainty, so every one of the 9,000 chain links needed padding. Repair
stopped with 5,551 hold buffers (7.4% of cell area) and
WHS still at -87 ps. Run b gave each pin a clock of its own, related, with the
extra 30 ps only between them, which is what the top's 30 ps match at the
pins allows. Chain links within a tree then need nothing for the spread::

   run a  Found 10362 endpoints with hold violations ... Inserted 5551 hold buffers
   run b  Found 1722 endpoints with hold violations  ... Inserted 2905 hold buffers

Three flow faults turned up on the way to a clean extracted reading.

* The constraints read the mean clock arrival when they are read. Read before
  any wires were estimated, they picked a reference register that was early
  once the wires were extracted, and inputs with a minimum delay of zero
  missed hold by up to 45 ps in a fresh session. Stages now estimate or
  extract first and read the constraints after, and extraction brings its
  parasitics to timing at once.
* Repair took out port buffers and the hold buffers behind them on six
  inputs, which also broke sign-off's rule of a buffer at every port. Port
  buffers are now dont_touch.
* Hold repair in the routed ECO does not pad an input that a fresh reading
  shows short of hold. The ECO pads those by hand, 228 buffers at 186
  registers, and then runs two rounds of repair with a reroute each.

The hold delay cells (HB*xp67) were tried and dropped: they give four times
their FF delay at SS, so padding for FF hold on the core inputs cost more
setup at SS than the inputs have.

================================ ============ ============ ============ ============
partition, SS and FF, both modes clock tree   routed       ECO          finished
================================ ============ ============ ============ ============
cells (no taps or fillers)       39,464       40,463       41,743       41,743
setup WNS                        +16.2 ps     +10.4 ps     +6.2 ps      +7.1 ps
hold WHS                         -7.5 ps      +5.0 ps      +5.1 ps      -1.5 ps
utilization                      80.7%        -            83.2%        83.2%
================================ ============ ============ ============ ============

The clock tree and routed columns are on estimated wires, the ECO column on
the ECO's own extraction, and the finished column a fresh session on the
extracted layout with fill. Sign-off reads the finished layout in full (run c below).

Top
---

The top's core_clk tree takes each partition clock pin as a sink. In shift,
scan_clk gets a tree of its own from its port buffer to the eighteen clock
multiplexers; before that its one port buffer drove all of them, and the core
multiplexer's output came 1,021 ps late in shift. The shift constraints give
each tree a clock at its multiplexer, because the trees are never balanced
to each other in shift, and paths between them are bounded by the shift
period with their hold left to the lockup latches. Synthesis keeps each
multiplexer as a module of its own so that the constraints can name it. The
early sign-off refuses that bound (``set_max_delay: 10 (at most 0.7407)``),
and a trial with one core period in its place left paths at -4,185 ps after
the clock tree, not yet traced, so the shift period stays and the miss is
listed.

The SRAM clock pins were first taken off the tree and hung by hand on the
leaf nets beside their banks. Run d tapped the input net of the nearest leaf
buffer, and the SRAMs came 270 ps after their bank registers (hold -329 ps at
SS into the data SRAMs). Run e gave each SRAM a buffer of its own at its pin,
and the bank 0 and bank 7 link SRAMs then stood 190 ps apart, which the
walker's one-cycle hop between them cannot take (setup -182.5 ps into the
SRAMs before repair). Run f leaves the SRAMs on
the builder's tree: hold into the SRAMs is -20 ps at FF before repair, and
the clock report measures how early they are.

================================ ============ ============
top, SS and FF, both modes       placed       clock tree
================================ ============ ============
cells (no taps or fillers)       136,808      178,432
setup WNS                        -141.7 ps    -154.6 ps
setup TNS                        -6.7 ns      -59.4 ns
hold WHS                         n/a          -80.1 ps
utilization                      62.7%        67.0%
================================ ============ ============

The tree stage inserted 40,464 hold buffers. The worst ends are the
partitions' rx pins (-158 ps before repair): the PCS data may change 100 ps
after the rx clock edge at the top's pins, and the partition's rx registers
take that edge the top's and the partition's rx insertion later.

The global route (run g, on the layout after the clock tree) overflows::

   32% of the die asks for more than detailed routing can fill, up to 603% near (181.3, 287.3) um
   2032 nets must cross the edge of the area from (479.9, 271.9) to (492.6, 307.8) um ... 1489 tracks

The hot spots lie in the SRAM band 20 um below the north edge, on the
horizontal layers, where only M6 is free over the SRAMs and capacity drops to
0 to 9 tracks a gcell. The nets there are the crossbar egress buses
(``xbar1_data``, ``xbar2_data``) and their buffers, which jog sideways over
the SRAMs to reach pins above the neighbouring partition. The repair on the
overflowing route inserted 115,871 buffers and left setup at -934 ps, and we
stopped the run there.

Run h placed the pins again after placement, free of their regions, so that
each would sit nearest its cells, and routed the placed top globally. It did
not help, so the pins are not the cause::

   run h, placed, pins as planned   30% of the die over capacity, up to 443%, 377729 tracks over 115%
   run h, placed, pins placed again 30% of the die over capacity, up to 477%, 334769 tracks over 115%

Counting the congested gcells of run h by region shows where the overflow
is: 10,544 of 11,175 lie in the SRAM band, most of them horizontal ones
beside the centre column, and none over the partitions. Every signal pin of a data SRAM
(267 of them: 128 data in, 128 data out, 8 address, enables and clock) lies on
its pin edge, and the two SRAMs of a bank face each other across one 8 um
channel, so 534 nets must climb that channel from the logic band. Its
vertical tracks are 222 on M3, 166 on M5 and 125 on M7, 513 in all before
the supply straps, so the channel overflows before any other net, and the
rest of the nets spill sideways over the SRAMs on M6. The plan's 8 um pin
channel is too narrow by the pin count alone.

Run i widened the data SRAMs' pin channels from 8 to 14 um (897 vertical
tracks) and took the 48 um from the centre column, which shrank from 125 to
77 um. It was placed and routed globally like run h, on a scratch copy of
the floorplan script with the change that the trial setting now makes
(``make ccu_top.place DATA_CHANNEL=14``, then ``make ccu_top.groute-trial``). Overflowing
gcells by region of each floorplan, with the tracks they lack, as
``scripts/congestion_regions.py`` counts them:

================================= ================ ================
region                            run h (8 um)     run i (14 um)
================================= ================ ================
SRAM band, beside the centre      8,927 (37,294)   686 (2,336)
SRAM band, centre column          1,617 (4,767)    11,101 (62,414)
logic band, beside the centre     327 (799)        460 (1,019)
logic band, centre column         304 (591)        6,044 (26,095)
partition row                     0 (0)            129 (166)
================================= ================ ================

The data SRAMs' channels are then nearly clean, which confirms the cause, and
the overflow moves to the narrowed centre column, where the link SRAMs'
8 um channels, the walkers, the written bits and the drain buffers meet. Next:
14 um data channels with a centre column at least as wide as before, which
needs a wider outline than the row of partitions gives (about 48 um more),
or fewer cells in the centre, judged at global route.

Sign-off of the partition
-------------------------

Run c is ``signoff run signoff/ccu_port.toml --record`` in full, on the
layout of the finished column above, and ends ``SIGNOFF OPEN ccu_port (not
signed off): 25 passed; open: gatesim``. Slack passes in both modes at SS, TT
and FF (setup +4.0 ps at SS, hold +2.6 ps at FF), and so do the electrical
rules, routing, DRC, LVS, IR (0.33%), crossings, equivalence, coverage and
mutants. Its first run failed the slew limit on five pins of the scan_en
tree by 15 ps, which the ECO now repairs. The gate-level bench fails every
run at its first cycles: the assertion in ``top_backpressure`` checks the
congestion registers from power-up, before the core reset has reached them
four edges after it falls. The netlists are proved equal to the RTL, so the
fault is the assertion's, and mending it is an RTL change after freeze, with
this run as its reason. The excerpt is in ``runs/006-signoff-ccu_port.txt``.

Not run or not met
------------------

* The top is not routed, so its detailed route, ECO, GDS, sign-off and views
  were not run.
* The top's SRAM clock pins are not tapped 50 ps ahead of their registers as
  the plan says, and the top's tree is not built by the plan's merging of
  subtrees through the channels. The builder's own balancing stands in.
* In shift the top does not deliver scan_clk to a partition's three pins
  within 30 ps: the rx and tx multiplexers take scan_clk from the scan_clk
  tree, not from a branch delayed to match the core pin.
* Flat timing, the summed IR drop and the top's own measurements need the
  routed top.
