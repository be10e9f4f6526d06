Magnesite-CCU design review
===========================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it and recomputing its budgets. Only faults
shown with a failing case were kept. The findings of that review are R1 to
R10, and the five cases of a second review of the plan are S1 to S5. Rows C1
to C5 record the changes this design made to the plan beyond those fixes,
and C6 to C23 changes and faults that placement, the clock trees, routing,
sign-off and the bench brought up later.

Changes that alter the architecture get the same review as the plan. Where a
row says "review of the change: not yet done", nobody but its author has
looked at the change, and it still awaits that review. This applies to the
fixes of S1 to S4, to C1 to C17, and to C20 to C23.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A queue drained one flit per partition-to-top round trip, 0.2 to 0.25
       flits a cycle. A destination at line rate (0.579) that parked once
       during congestion never empties after its rate is restored, and the
       buffer fills in about 4 us and stalls every port.
     - critical
     - Drains are runs that a walker at the top follows one hop a cycle, so a
       queue drains at 1.0 flit a cycle and the buffer at 2.0.
     - congestion run (a parked queue empties and forwards again at line
       rate), workload drain figure, cycle model
   * - R2
     - Order is lost between the exits. A drained flit waits on drain0 with
       ready low while the next flit of its destination is forwarded and
       leaves first on xbarN. A forwarded flit still in the egress buffer is
       passed by a later flit drained on drain1. Two drains of one queue split
       over both streams.
     - critical
     - A queue forwards again only after its last drained flit is reported
       taken. A run starts only when none of the queue's forwarded flits is
       in the egress buffer. A run uses one stream. The crossbar keeps order
       per destination across its three inputs, as the integration notes
       require.
     - message model, order run
   * - R3
     - A drain of a one-flit queue and a park into that queue reach the top
       in the same cycle. The drain reads the link word before the park's
       link write exists, so the flit leaves with a stale sideband, a stale
       next location becomes the head, and entries leak or leave twice.
     - critical
     - Parks count from the decision. A run includes only flits whose
       successor's location has come back. A walker waits at a link word not
       yet written. A run that takes the tail empties the chain.
     - cycle model, order run (park and run of one queue in the same cycle)
       with the conservation and sideband checks
   * - R4
     - The floorplan did not fit its outline. The partition row is
       8 x 46 + 7 x 8 = 424 um against 412 um, and 4 + 160 + 10 + 84 = 258 um
       of height left no margin. The top's own storage took most of its area
       at 66%.
     - critical
     - The outline is derived from the row and the bands, about 432 x 270 um,
       and fixed at RTL freeze from measured areas. Logic band 18 um,
       channels 6 to 8 um, margins 4 um. The top's utilization is measured and
       recorded.
     - floorplan run at both levels, the floorplan check in CI
   * - R5
     - The write crossbar could not be routed. With every park bus reaching
       every bank, 2,400 to 3,200 wires crossed the die centre against about
       156 M6 tracks in a 10 um band.
     - critical
     - Port N parks only into banks N-2 to N+2, so at most four buses (about
       1,200 wires) cross any cut, against about 2,400 M6 tracks over the
       partition row. Each bank has a 5:1 select in the band under it.
     - global route of the top at full size with no overflow, collide run
       (all eight ports parking in one cycle)
   * - R6
     - Two-entry skid buffers against credit loops of 4 to 5 cycles forward
       only 0.4 to 0.5 flits a cycle (line rate is 0.579), and the drain
       streams would lose flits or run at 0.4.
     - major
     - Egress buffer of 4 entries per port and drain output buffer of 6 per
       stream, derived from their loops in the specification.
     - forward run (line rate, ready toggling), workload drain figure
   * - R7
     - In shift the top delivered scan_clk to a partition's rx and tx pins
       about 290 ps before its core_clk pin, while the partition's shift
       constraints assume one clock on all three. About 280 rx-to-core
       endpoints per partition miss hold by about 100 ps at FF, unseen in the
       partition's own run.
     - major
     - The top delivers scan_clk to the three pins of each partition within
       30 ps at every corner, and the partition's shift constraints give
       each clock pin a clock of its own, with 30 ps of extra hold
       uncertainty between them.
     - flat timing in shift at SS, TT and FF, skew at the partition pins in
       shift
   * - R8
     - The timing budget assumed 45 ps clock to output and 20 ps setup. SDFHx1
       at SS gives 97 to 106 ps (RVT), 72 to 78 ps (LVT) or 57 to 62 ps (SLVT)
       and 18 to 41 ps of setup, so logic gets 545 to 600 ps, not 620.
     - major
     - Budget restated per threshold voltage from the Liberty, LVT flops by
       default, and a separate budget for SRAM inputs.
     - placed timing at SS of the trial netlist at both levels, within 5% of
       the period
   * - R9
     - A partition register driving SRAM inputs directly, with the SRAM clock
       70 ps early and both skew windows used, puts 130 ps between the two
       clock pins, over the 120 ps limit, and takes the same from the write
       path's setup.
     - major
     - Every SRAM input is driven by a top register in the band under its
       bank, apart from the walker's link address (see S2) and the data SRAMs'
       write data, which a 5:1 select of the park queues' head registers under
       a registered grant drives (review of the change: not yet done). The SRAM clock is
       tapped at most 50 ps early at SS, which gives a worst spread of about
       110 ps.
     - skew across the hierarchy at every corner, placed and routed timing of
       the bank write paths
   * - R10
     - A 1.5% top share of the 3% IR-drop limit is at risk, because the SRAM
       band draws 76 mW at about 2.2 W/mm2 and the top also carries the
       partitions' current from its M7 pins.
     - major
     - 1.0% in the partition and 2.0% at the top. Our IR runs place sources
       where the chip grid feeds the M7 straps.
     - IR-drop check at both levels and the sum of the two drops per rail
   * - S1
     - Two successive runs of one queue on different drain streams can leave
       in swapped order when the first stream is stalled.
     - critical
     - Fixed. A run of a queue on the other stream waits until the previous
       run's last flit is reported taken (``run_acceptK``). Review of the
       change: not yet done.
     - order run, message model
   * - S2
     - A chain hop takes two cycles when every SRAM input is registered, so a
       walker drains 0.5 flits a cycle, below line rate.
     - critical
     - Fixed. The link SRAM output drives the next link SRAM address
       directly, a one-cycle SRAM-to-SRAM path budgeted in the specification.
       This is the one exception to the R9 rule. Review of the change: not
       yet done.
     - workload drain figure, placed timing of the link-to-address path
   * - S3
     - Continuous traffic after congestion clears keeps parking behind the
       backlog, and the buffer stays full.
     - major
     - Fixed by the recovery hold, driven by ``buffer_high`` and the
       BUFFER_HIGH register. Once taken, the hold lasts until the queue has
       no parked flit and no run not yet reported taken, or its level leaves
       15 (C21). Review of the change: not yet done.
     - collide run with unending traffic; recovery_hold run
   * - S4
     - A parked flit that finds no bank in its window has nowhere to wait.
     - critical
     - Fixed by a 4-entry park queue per port at the top, with park credits
       to the partition (C1). Review of the change: not yet done.
     - collide run (all eight ports parking, buffer full, one bank empty)
   * - S5
     - When both walkers need one link SRAM in a cycle, one of them waits, so
       2.0 flits a cycle cannot be sustained.
     - major
     - Not fixed in this design. A third walker reading ahead was judged too
       large a change for the trial netlist. The walkers take turns on a
       collision (the one that waited longer goes first, alternating on a tie). If
       the measured drain is below the specification's 2,000 flits per 1,000
       cycles, it stays listed as a miss with its figure.
     - workload drain figure
   * - C1
     - Change: the top holds a 4-entry park queue per port
       (``top_park_queue``), returned to the partition as ``park_credit``.
       It is needed because a park may find no bank free in its window (S4).
       It adds about 8,900 flops to the top (8 ports x 4 entries x 279 bits),
       which the plan's 37,000-cell estimate did not include.
     - not rated
     - Review of the change: not yet done.
     - collide run, area of the top's trial netlist
   * - C2
     - Change: link writes are driven by the partition. The location return
       carries the flit's sideband (``park_ret_side``), and when a park that
       extends a chain comes back, the partition sends ``link_*`` for the
       previous tail. The top then needs no record of recent allocations and
       no queue state, and reserves the link write (4 entries a port) at
       allocation, so link writes need no credit. The cost is 39 partition
       outputs for the link write, 16 inputs for the returned sideband, and a
       longer wait for a walker that reaches a fresh
       tail.
     - not rated
     - Review of the change: not yet done.
     - cycle model, order run, collide run
   * - C3
     - Change: each port has a one-entry run mailbox at the top, returned as
       ``run_credit``, so a granted run is never dropped while both walkers
       are busy.
     - not rated
     - Review of the change: not yet done.
     - message model, workload run
   * - C4
     - Change: the top reports ``run_endK`` with the new head when a walker
       finishes a run, and ``run_acceptK`` when the run's last flit is taken.
       The partition needs the first to grant the next run and the second to
       resume forwarding and to order runs across streams (S1).
     - not rated
     - Review of the change: not yet done.
     - order run, message model
   * - C5
     - Change: a run that takes the chain's tail carries the tail's sideband
       (``run_tail`` and ``run_tail_side``), because the tail's link word is
       never written.
     - not rated
     - Review of the change: not yet done.
     - order run, cycle model
   * - C6
     - Found at placement: bank 0's data SRAMs stand about 230 um from the
       walkers, and their read data (240 ps at SS) reached the walker's
       output buffer at -169 ps (run 004h), and at -224 ps once the data was
       gated by a register of each bank (run 005b). At SS a flit read from
       an outer bank would be captured before its data arrives.
     - major
     - Change: each bank registers its read data beside its SRAMs, and the
       walker takes it one cycle later. The drain loop grows from 6 to 7
       cycles, so each stream's output buffer has 7 entries and still
       carries one flit a cycle. Review of the change: not yet done.
     - run 005d (placed timing), workload drain figure, order and collide
       runs
   * - C7
     - Found at the partition's clock tree: with one clock on the three
       clock pins in shift and the 30 ps of R7 as plain hold uncertainty,
       every chain link within a tree needed padding, and hold repair
       stopped at its limit with 5,551 buffers (7.4% of cell area) and
       -87 ps left (run 006a).
     - major
     - Change: each clock pin carries a clock of its own in shift, related
       to the others, with the 30 ps only between them. Review of the
       change: not yet done.
     - run 006c (sign-off hold in shift at SS, TT and FF)
   * - C8
     - Found at the top's clock tree: in shift the core, ring, rx and tx
       trees behind their multiplexers are not balanced to each other, and
       functional paths between them missed hold by up to 1,080 ps, with
       17,900 ends asking for padding (before scan_clk had a tree of its
       own to the multiplexers).
     - major
     - Change: the top's shift constraints give each tree a clock at its
       multiplexer, and time all of them as the one clock scan_clk that they
       carry, with no exception between them. A bound of one shift period
       (10 ns) between trees, the first form of this change, broke the
       specification's 740.7 ps bound on crossings (early sign-off, run
       006f). The kit's scan flops time their D pins in shift too, so the
       functional paths between trees get hold repair: on run 007's layout
       1,961 ends missed hold in shift at FF, worst -166.7 ps, from the ring
       tree into the core tree (run 008). Chains pass between trees through
       lockup latches. Review of the change: not yet done.
     - scan shift simulation; the top's early sign-off (sdc passes, run
       008); the top's sign-off in shift
   * - C9
     - Found at the top's global route: the two data SRAMs of a bank face
       each other across an 8 um channel, and all 534 of their signal pins
       lie on the facing edges. The channel has 513 vertical tracks on M3,
       M5 and M7 before the supply straps, so it overflows by the pin count
       alone, and the rest spills over the SRAMs (10,544 overflowing gcells
       in the SRAM band, run 006h).
     - critical
     - Change: the data SRAMs' pin channels are 14 um, and the outline is
       derived again round a row with 11.952 um channels between
       partitions, so that the centre column keeps 116.7 um
       (``doc/plan.rst``, The routed top's band). The overflow of the SRAM
       band's channels is gone (run 007). Review of the change: not yet
       done.
     - the top's global route (runs 006g, 006h, 006i and 007)
   * - C10
     - Found at the top's detailed route: no pin of a partition or of a
       link SRAM had an access point (9,912 and 4,832 pins). The
       partition's abstract covered M1 to M5 whole, over its own pin stubs,
       and the partitions and SRAMs stood half a pitch and 6 nm off the
       top's tracks (run 007).
     - critical
     - Change: the abstract is notched round each pin on its layer, the
       partitions stand on the 144 nm grid of the M3 and M5 pitches, and the
       SRAM band on the 48 nm M4 grid. The floorplan check holds every such
       pin to a track. Review of the change: not yet done.
     - the floorplan check (``pin_tracks``), the top's detailed route (run
       007)
   * - C11
     - Found at the top's detailed route: the centre of the logic band and
       of the centre column asks for more tracks than it has. The write
       crossbar takes every park queue's 256-bit head register to the
       select of five banks, and those wires, with the egress and drain
       buses, meet there. With a fifth of the tracks held back for pin
       access and vias, the global route of the placed top lacks 126,539
       tracks, 65,651 of them in the centre of the logic band, and the
       detailed route ends with violations (run 007).
     - critical
     - Change: the partition's outline is derived for a logic band of at
       least 108 um at the plan's channels (125.8 um at the top), and the
       band's upper 24 um under the inner data pairs and the centre column is
       held to 35% cell density in global placement. With a fifth of the
       tracks held back the global route then lacks 316 tracks, and the
       detailed route ends with 4 violations (run 008). Cost: die area
       204,601 um2 against 169,204 um2, and the top's utilization further
       below its target. Fewer wires through the centre (bank registers fed
       under their banks, park queues placed by bank) stay open as the way to
       a smaller band. Review of the change: not yet done.
     - the top's detailed route (runs 007 and 008)
   * - C12
     - Found by the top's LVS: the top's vias onto partition pins reached
       into the partition. The abstract's notches ran one pitch deeper than
       the 84 nm pin stubs (one short, run 008e), and with notches only as
       deep as the pins the router still set its V5 via 12 nm above a pin's
       end with a patch of M5 16 nm past it (two shorts, run 009a).
     - critical
     - Change: notches end at the pins' ends, and the partition's signal
       pins are 192 nm deep, as its clock pins were. On run 009f two
       shorts into partitions remain, not yet traced. Review of the change:
       not yet done.
     - the top's LVS (runs 008e, 009a and 009f)
   * - C13
     - Found by the flat timing: in shift, scan_clk reached each
       partition's rx_clk and tx_clk pins 76 to 129 ps ahead of its
       core_clk pin, through the small rx and tx trees, and the partition's
       paths from its rx tree into its core tree missed hold by up to
       100.6 ps at SS (1,594 ends inside the partitions, run 009a). R7's
       30 ps was not met by the top's tree.
     - major
     - Change: the clock tree stage puts delay buffers in front of the scan
       input of each rx and tx multiplexer until its partition pin is
       within 10 ps of core_clk (84 buffers, run 009f). Review of the
       change: not yet done.
     - the flat timing in shift; the clock report's scan_clk pin spread
   * - C14
     - Found at the top's detailed route: with the two link SRAMs of a
       column abutted, the upper one's first pin, 24 nm above its foot,
       could not be reached without breaking the M4 spacing to the lower
       one (4 violations, runs 008e and 009a).
     - minor
     - Change: the lower link SRAM of each column stands 0.576 um lower.
       The route then ends with 0 violations (runs 009b and 009f). Review of
       the change: not yet done.
     - the top's detailed route; the floorplan check (``sram_band``)
   * - C15
     - Found by the top's LVS on run 009f: two shorts into partitions, each
       a via to M6 with its M5 patch on the M5 track beside a partition pin.
       The abstract's notch opens that track to the top's router, and the
       partition had wiring of its own there.
     - major
     - Change: the partition keeps a routing keep-out on the neighbouring
       M5 track of each signal pin, one spacing from the pin and as deep as
       it (commit e8f2448). The partition's route stays at 0 violations and
       its sign-off passes (run 010d). Review of the change: not yet done.
     - the top's LVS (run 010g: no short)
   * - C16
     - Found by the top's gate-level check on run 009f (run 010f): from
       random starts, assertions of port_drain and port_voq failed 1 ns
       into the first reset, because a junk low of the top's reset pipeline
       armed their guard.
     - minor
     - Change: the guard counts a low reset only after the first eight
       edges (commit 3a7d3c8, simulation only). Review of the change: not
       yet done.
     - the top's gate-level check on run 010c's netlists (run 011a: no
       failing run, the final netlist not finished)
   * - C17
     - Found at the top's placement (run 009f): the allocator's matching
       read the park queues' head flags at their ports and changed them in
       the same cycle, a loop across the band twice (-142.8 ps placed).
     - major
     - Change: the allocator matches from its own copy of the queues' head
       state and registers the grant out (commit a8b30a8); bench, coverage
       and workload figures unchanged, the loop at -12.4 ps placed (run
       010b). Review of the change: not yet done.
     - the bench; the top's placement and flow timing (run 010c)
   * - C18
     - Found at the top's placement (run 010c): the partitions' chain ends
       ran to scan ports on the west edge, up to 545 um across the die for
       partition 7, and missed their one-period bound in functional mode by
       up to 58 ps.
     - minor
     - Change: the pins of ``scan_in[8N+7:8N]`` and ``scan_out[8N+7:8N]``
       stand on the south edge under partition N; scan_clk, ``scan_mode``,
       ``scan_en`` and the top's own chains stay on the west edge. Review of
       the change, from the requirements and the plan alone: no fault in
       pin room (about 301 pins in 550 positions under a partition),
       routing or shift budgets, and no conflict with the requirements,
       which place no scan port. Two minor findings: the plan's port table
       and the integration notes still said west (now changed), and the
       placed gain (-67.8 ps to -19.8 ps) is larger than the scan ports
       alone explain, which a second placement draw (-38.2 ps) bears out.
     - the floorplan check's pin sides, with a bad input that moves a
       chain end west; the top's placement (runs 011c and 011d)
   * - C19
     - Found by the hold-buffer measurement (run 010c): 32,875 of the top's
       36,648 chain links joined flops under different leaf buffers, and
       hold repair put 31,768 buffers on scan inputs, 10.48% of the cell
       area against 7%.
     - major
     - Change: once the clock tree stands, each run of a chain between
       lockup latches is regrouped by leaf clock net, keeping its first and
       last flops, so the lockups, crossings and chain ends stay. Review of
       the change, from the requirements and the plan alone: no fault; it
       asks that the scan flush run on the reordered netlist, which it now
       does from the latest database. The partition is not reordered.
     - the scan flush at the top; hold-buffer area (run 011g: 5.12%)
   * - C20
     - Every port sending at line rate to one destination of its own: each
       queue always had an untaken run when its next run was granted, so it
       kept the stream of its first run, which was 0 in every partition.
       Walker 1 stayed idle and the block drained 1,000 flits per 1,000
       cycles with the buffer full. A first change let each port leave a
       stream on which its own runs waited long. Two to four loaded ports
       then saw the same waits at the same time and moved together, so one
       walker was idle about half of the time (1,058, 1,228 and 1,394 flits
       per 1,000 cycles with two, three and four ports).
     - major
     - Change: the top balances the walkers. A walker that serves two ports
       more than the other, or whose partner has stood idle for 32 cycles,
       returns the credit of a run that waited for it with ``run_move``, one
       port at a time, and that port holds back the queues bound to the
       stream until their runs are taken and sends its next free run on the
       other stream. The order rule is kept. Review of the change: not yet
       done.
     - drain_streams run (1,934 and 1,933 flits per 1,000 cycles with one
       and with two to four destinations a port); few_ports run (1,326, 1,604
       and 1,884 with two, three and four ports, against 1,138, 1,444 and
       1,750, which allow for the walkers' meetings of S5)
   * - C21
     - After a congestion with traffic going on, the recovery hold let go as
       soon as the walkers took the occupancy below BUFFER_HIGH, and the
       held flit parked behind its queue's untaken runs, so no queue ever
       emptied: the block forwarded nothing and carried 42% of the offered
       4.63 flits a cycle for as long as traffic lasted.
     - major
     - Change: the hold, once taken, lasts until the queue is clear or its
       level leaves 15, in the partition, the interface's decision list and
       the protocol model. Review of the change: not yet done.
     - recovery_hold run (97% forwarded and 100% carried from 2,000 cycles
       after the congestion; one port alone empties its queue in 460
       cycles); protocol model of the park order
   * - C22
     - Found on a four-cell netlist (an ungated flop into a gated one): with
       case analysis 1 on ``scan_en``, which reaches every clock gate's SE
       pin, the gate's model keeps only its falling arc to GCLK, so the
       registers behind the gates had no clock in shift and no hold check
       (4,352 in each partition, 25,636 clock pins at the top).
     - major
     - Change: shift holds the scan flops' SE pins high, and ``scan_en`` is
       timed as a core input into the gates. Review of the change: not yet
       done.
     - the clock report's clock_arrivals item in shift at both levels
       (run 012a: 0 clock pins without a rising edge)
   * - C23
     - After a congestion of every destination with traffic going on, the
       parked queues could each get a share of the walkers just under their
       line-rate arrivals, with OCCUPANCY below BUFFER_HIGH. No queue
       emptied, so the shares never changed: from power-on at the bench's
       clock phases of index 7 the ports forwarded 2,730 of the offered
       4,630 flits per 1,000 cycles from 18,000 to 20,000 cycles after the
       congestion, with 1,485 flits still parked. The stream balance of C20
       had taken away the uneven walker loads that used to let some queues
       empty first.
     - major
     - Change: a queue that has kept parked flits or untaken runs at level 15
       from one wrap of a free-running 12-bit cycle count to the next is
       aged, and an aged queue takes the recovery hold as if the buffer were
       high, so it empties whatever share of the walkers it gets. In the
       partition, the interface's decision list and the protocol model
       (the age is a free choice there). Review of the change: not yet done.
     - recovery_late run (fails on the RTL before the change, passes at
       every phase index on it)
