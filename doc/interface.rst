Magnesite-CCU interface
=======================

This document gives what is seen at the ports and registers of ``ccu_top`` and
of its port partition ``ccu_port``. It is written to verify from. The
numbers that the testbench and the reference model need are given here once.

Conventions
-----------

Every port name below is exact. ``N`` is a port partition (0 to 7) and ``K``
a drain stream (0 or 1). A location in the parking buffer is 11 bits, the bank
in bits [10:8] and the index in bits [7:0]. Widths of queue fields are always
6 bits, whatever the value of ``QUEUES``.

A flit is 256 data bits and a 16-bit sideband:

=========== =====================================================
side bits   meaning
=========== =====================================================
[5:0]       destination port of the switch (0 to 63)
[6]         start of packet
[7]         end of packet
[15:8]      carried through unchanged (virtual channel and user bits)
=========== =====================================================

Destination ``d`` uses queue ``d mod QUEUES`` of the port that received the
flit. ``QUEUES`` is a parameter of ``ccu_port``, 16 to 64. The partition is
hardened once with its default value and the top instantiates it with no
override.

Top-level ports
---------------

Budgets count from the mean clock arrival at the registers. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs carry 5 fF.

================================ ===== ========== ============ ==========================================
port                             dir   clock      edge         meaning
================================ ===== ========== ============ ==========================================
core_clk                         in    root       north centre core clock, 740.7 ps
core_rst_n                       in    async      north centre core reset, active low
pcsN_rx_clk                      in    root       south        receive clock of port N, 999.9 ps
pcsN_rx_rst_n                    in    async      south        receive reset of port N, active low
pcsN_rx_valid                    in    rx         south        a flit is presented this cycle
pcsN_rx_data[255:0]              in    rx         south        flit data
pcsN_rx_side[15:0]               in    rx         south        flit sideband
pcsN_rx_lanes[1:0]               in    rx         south        lane state (see below)
pcsN_tx_clk                      in    root       south        transmit clock of port N, 1000 ps
pcsN_tx_rst_n                    in    async      south        transmit reset of port N, active low
pcsN_tx_credit_valid             out   tx         south        credits are returned this cycle
pcsN_tx_credit_count[4:0]        out   tx         south        number of credits returned (1 to 16)
xbarN_valid                      out   core       north        egress flit of port N
xbarN_data[255:0]                out   core       north        flit data
xbarN_side[15:0]                 out   core       north        flit sideband
xbarN_ready                      in    core       north        crossbar takes the flit this cycle
drainK_valid                     out   core       north        drained flit on stream K
drainK_data[255:0]               out   core       north        flit data
drainK_side[15:0]                out   core       north        flit sideband
drainK_ready                     in    core       north        crossbar takes the flit this cycle
cong_vec[63:0]                   in    core       north centre congestion of each destination, 1 = congested
ring_clk                         in    root       west         register ring clock, 10 ns
ring_rst_n                       in    async      west         ring reset, active low
ring_in_valid                    in    ring       west         a ring byte is presented
ring_in_data[7:0]                in    ring       west         ring byte
ring_out_valid                   out   ring       west         a ring byte is sent
ring_out_data[7:0]               out   ring       west         ring byte
scan_clk                         in    root       west         shift clock, 10 ns
scan_mode                        in    static     west         1 = shift mode: scan_clk drives every domain
scan_en                          in    scan       west         shift the chains and open the clock gates
scan_in[71:0]                    in    scan       south/west   chain inputs; [8N+7:8N] in partition N, under it on the south edge; [71:64] in the top, west
scan_out[71:0]                   out   scan       south/west   chain outputs, numbered and placed as scan_in
================================ ===== ========== ============ ==========================================

Lane state ``pcsN_rx_lanes``: 2'b11 four lanes, 2'b10 two lanes, 2'b01 one
lane, 2'b00 link down.

Every valid/ready port transfers one flit in each cycle in which both valid
and ready are high at the port. A valid output stays high, with its data
unchanged, until the flit is taken.

Receive and credits
~~~~~~~~~~~~~~~~~~~

The PCS sends a flit only against a link credit. After both the rx and the
tx reset of a port have ended, the PCS holds 16 credits, one for each entry of
the port's receive FIFO. Each flit that leaves the FIFO returns one credit on
``pcsN_tx_credit_*``: in a tx cycle with ``pcsN_tx_credit_valid`` high,
``pcsN_tx_credit_count`` credits are returned at once. A flit presented
without a credit can be lost. ``pcsN_rx_valid`` is ignored while the rx reset
of the port is in force.

Drain streams and egress
~~~~~~~~~~~~~~~~~~~~~~~~

``xbarN_*`` carries the flits of port N that were forwarded without parking.
``drain0_*`` and ``drain1_*`` carry parked flits of all ports. Within one
destination of one port, flits leave in the order in which they arrived,
across all three exits that they can take, provided that the crossbar keeps
the order of the flits it has taken from ``xbarN``, ``drain0`` and ``drain1``
for one destination. The crossbar must do so (see the integration notes).

Partition ports
---------------

``ccu_port`` has exactly three clock pins. Every port except the clocks and
the raw resets is registered at the pin, inside the partition. The south edge
holds the PCS side and the rx and tx clocks; the north edge holds the rest.

======================== ===== ======= =================================================================
port                     dir   clock   meaning
======================== ===== ======= =================================================================
rx_clk                   in            receive clock
rx_rst_n                 in    async   raw receive reset, synchronised inside
rx_valid                 in    rx      as pcsN_rx_valid
rx_data[255:0]           in    rx      as pcsN_rx_data
rx_side[15:0]            in    rx      as pcsN_rx_side
rx_lanes[1:0]            in    rx      as pcsN_rx_lanes
tx_clk                   in            transmit clock
tx_rst_n                 in    async   raw transmit reset, synchronised inside
tx_credit_valid          out   tx      as pcsN_tx_credit_valid
tx_credit_count[4:0]     out   tx      as pcsN_tx_credit_count
core_clk                 in            core clock
core_rst_n               in    core    core reset from the top's reset pipeline, synchronous, active low
scan_mode                in    static  shift mode
scan_en                  in    scan    shift enable
scan_in[7:0]             in    scan    chain inputs
scan_out[7:0]            out   scan    chain outputs
lanes[1:0]               out   core    lane state, synchronised into the core domain
flit_valid               out   core    a flit goes to the top this cycle
flit_park                out   core    1 = park it, 0 = forward it to xbarN
flit_data[255:0]         out   core    flit data
flit_side[15:0]          out   core    flit sideband
flit_queue[5:0]          out   core    queue of the flit
flit_link                out   core    park only: the queue's chain already holds a flit
park_ret_valid           in    core    a park of this port has been given a location
park_ret_queue[5:0]      in    core    its queue
park_ret_loc[10:0]       in    core    its location
park_ret_side[15:0]      in    core    its sideband
park_ret_link            in    core    its flit_link
park_credit              in    core    one entry of the port's park queue at the top is free again
link_valid               out   core    link write: the word at link_addr gets {link_side, link_next}
link_addr[10:0]          out   core    location whose link word is written
link_next[10:0]          out   core    location of the next flit of the chain
link_side[15:0]          out   core    sideband of the flit at link_addr
run_valid                out   core    a drain run is requested
run_queue[5:0]           out   core    its queue
run_head[10:0]           out   core    location of its first flit
run_length[4:0]          out   core    number of flits, 1 to 16 (0 is not used)
run_stream               out   core    drain stream K that must carry it
run_tail                 out   core    the run ends with the chain's tail
run_tail_side[15:0]      out   core    sideband of the tail flit, when run_tail is 1
run_credit               in    core    the port's run mailbox at the top is free again
run_move                 in    core    with run_credit: the port is asked to move to the other stream (see Runs)
egress_done_valid        in    core    a forwarded flit of this port was taken on xbarN
egress_done_queue[5:0]   in    core    its queue
run_end0_valid           in    core    walker 0 finished a run of this port
run_end0_queue[5:0]      in    core    its queue
run_end0_head[10:0]      in    core    new head of the chain (not used after a run with run_tail)
run_end1_valid           in    core    as run_end0, walker 1
run_end1_queue[5:0]      in    core
run_end1_head[10:0]      in    core
run_accept0_valid        in    core    the last flit of a run of this port was taken on drain0
run_accept0_queue[5:0]   in    core    its queue
run_accept1_valid        in    core    as run_accept0, on drain1
run_accept1_queue[5:0]   in    core
rate_level[255:0]        in    core    rate level of destination d in [4d+3:4d]
buffer_high              in    core    the parking buffer holds at least the BUFFER_HIGH register's count
======================== ===== ======= =================================================================

Credits held by a partition after core reset: park credits 4 (the depth of
the port's park queue at the top), egress credits 4 (the depth of the port's
egress buffer at the top, output register included), run credit 1.

Operation of a port partition
-----------------------------

The core side takes one flit a cycle at most from the receive FIFO. Within 4
core cycles of the FIFO output the flit is forwarded, parked or held. A held
flit stays at the FIFO head and is decided again in the next cycle.

The decision, for a flit of queue q:

* The flit would park if the queue has parked flits not yet granted to a run,
  or runs not yet reported taken, or if its token bucket does not allow a
  flit. Otherwise it would be forwarded.
* It is held if it would park and the partition has no park credit, or it
  would be forwarded and the partition has no egress credit.
* It is also held (recovery hold) if it would park only because of the
  queue's parked flits or runs not yet reported taken, the queue's rate level
  is 15, and either ``buffer_high`` is 1 or the queue is aged. A free-running
  12-bit count of core cycles wraps every 4,096 cycles. A queue is aged from
  the second wrap after its level came back to 15 with such flits, for as
  long as it keeps them at level 15, so the hold starts 4,096 to 8,192 cycles
  after the level came back. Once taken, the hold lasts whatever
  ``buffer_high`` does, until the queue has no parked flit and no run not yet
  reported taken, or until its level leaves 15. The queue then drains at the
  walkers' rate, and the port forwards again once the queue is empty and its
  last drained flit has been taken.

A park is counted in the queue from the decision on, so a later flit of the
same queue cannot overtake it.

Token buckets. Each queue has a bucket of 0 to 512 units (16 flits). A flit
costs 32 units. Each core cycle the bucket gains ``L`` units, where ``L`` is
the queue's rate level (0 to 15), and stops at 512. Level 15 means unlimited:
the bucket is held full and never limits. The queue's level is the lowest of
the levels of the destinations that map to it. A forward needs at least 32
units. Forwards and drained flits take 32 units each, drained flits when their
run is granted. In a cycle with a take, the gain is added after the take, and
the sum stops at 512.

Runs. A queue's flits are drained as runs of 1 to 16 flits, at most one open
run per queue (open from grant to its ``run_end``) and one request in the port's
mailbox at the top. A run of queue q can be granted when:

* the queue's head location is known (from the return of the chain's first
  park, or from the ``run_end`` of the queue's previous run);
* no forwarded flit of q is still in the egress buffer (the partition counts
  forwards of q and ``egress_done`` reports of q);
* the bucket holds at least 32 units;
* the partition counts the runs of q granted and not yet reported taken
  (``run_acceptK``) and keeps the stream of the last one. While the count is
  above 0, a new run must use that stream. A flag is not enough, because
  several runs of one queue can be untaken on one stream and ``run_acceptK``
  carries only the queue.

A run of a queue with no untaken run goes on the stream that the port's
previous run did not use. When ``run_credit`` comes with ``run_move``, the
port is asked to leave the stream of the run just taken: its next run of a
queue with no untaken run goes on the other stream, and a queue whose untaken
runs are on the stream it leaves is not granted until they are taken. The
next ``run_credit`` without ``run_move`` ends the request. The top asks one
port at a time (see Stream balance below), so the backlogs of the ports spread
over both walkers, whatever the destinations.

The run's length is the lowest of: the flits that the bucket allows, 16, and the
number of flits whose successor's location has come back. If every parked
flit of the queue has its location back, the run may take them all, tail
included, and then ``run_tail`` is 1 and ``run_tail_side`` carries the tail's
sideband. A run that takes the tail empties the chain, and the next park of the
queue starts a new chain, with ``flit_link`` at 0. This holds for a park
decided in the same cycle as the grant (the park's ``flit_valid`` and the
grant's ``run_valid`` on the pins at the same edge): the grant is counted
first. After a
run with the tail the partition ignores ``run_endK_head``.

Link writes. When a park with ``park_ret_link`` of 1 comes back, the partition
sends a link write for the previous tail of its chain: ``link_addr`` is that
tail's location, ``link_side`` its sideband and ``link_next`` the new location.
The top reserved room for that write when it sent the return, so link writes
need no credit.

Operation of the top
--------------------

Parking. Each port has a park queue of 4 entries at the top. Every cycle the
allocator gives the heads of the park queues distinct banks within each
port's window (port N into banks N-2 to N+2, clipped at 0 and 7), among banks
that have a free entry and that no walker reads two cycles later. A port whose
window has no such bank waits in its park queue. Ties are broken round robin.
The index comes from that bank's free bitmap. A park with ``flit_link`` of 1
also needs a free place in the port's link-write queue (4 entries), which the
allocation reserves. The return goes back to the partition in the order of the
port's parks.

Link words. The link SRAM of the bank holds, at each index, the word
``{valid, 4'b0, next[10:0], side[15:0]}``, whose valid bit is not used,
because a freed location keeps its old word. The top keeps a written bit for
every location in flops. It is cleared when the location is allocated, at the
latest when the park writes its data, and set by the link write. Link writes
are done in cycles in which no walker reads that link SRAM.

Walkers. Walker K takes runs with ``run_stream`` K from the eight mailboxes,
round robin. It follows the chain from ``run_head``, one hop a cycle: each hop
reads the link word of the current location, and the data SRAMs of the same
location two cycles later. The next location drives the link SRAM's address
directly, so the walk does not lose a cycle per hop. A walker waits at a
location whose written bit is clear, except at the tail of a run with
``run_tail``. A walker that finds the bit clear does not read that link SRAM
again until the bit is set, so that the link write it waits for can be done.
When both walkers need the same
link SRAM in one cycle, the one that waited longer goes first (alternating on a
tie). At the end of the run the walker reports ``run_endK`` with the next
location, and each drained location returns to the free bitmap. The walker
stops issuing hops when its stream's output buffer (7 entries, output register
included) has no room for the hops in flight.

Stream balance. Walker K counts the ports whose runs it has taken in the
last 128 cycles. When it starts a run as its previous run ends, so that the
run waited for it, the top returns that port's ``run_credit`` with
``run_move`` if walker K counts two ports more than the other walker, or the
other walker has had no run for 32 cycles. The moved port then counts for the
other walker at once. After a move no other port is asked for two cycles, and
none on the idle rule for 48 cycles. With two to four ports each holding a
backlog for one destination, the backlogs so settle two and two, or two and
one, on the walkers.

Egress. Each port has a 4-entry egress buffer in front of ``xbarN``.

Rate loop. ``cong_vec`` is registered at the input (cycle 0). Cycle 1 merges
it with the lane state: a local destination ``8*CCU_ID + N`` gets a level cap
of 15 with four lanes, 7 with two, 3 with one and 0 with the link down; other
destinations have a cap of 15. In cycle 2 the rate loop updates each
destination's level ``level[d]`` (reset value 15):

* on the first cycle of congestion (congested now, not in the cycle before),
  ``level[d]`` becomes the larger of ``level[d] >> 1`` and CUT_FLOOR;
* while congestion lasts, it is cut the same way once every CUT_PERIOD cycles;
* while not congested, it rises by one every RESTORE_PERIOD cycles, up to 15,
  the first step coming RESTORE_PERIOD cycles after the first clear cycle.

Each destination has its own timer, restarted by a cut, a restore step and a
change between congested and clear. A new period applies from the next cycle,
and a timer already at or past the new period acts in the next cycle. After a
core reset every bucket is full (512 units), and every destination counts as
clear, so one congested when the reset ends is cut as on a first cycle of
congestion.

Flits for a destination whose link is down, and for the destinations sharing
its queue, park and wait until the link is back. They fill the buffer, so the
switch must stop sending to a destination whose link is down.

The level sent to the partitions is the lower of ``level[d]`` and the cap. It
is registered at the top's output (cycle 3) and at the partition pins (cycle
4), and the throttle uses it from cycle 5 on. A change of ``cong_vec`` thus
reaches every throttle within 6 cycles of the input register.

Registers
---------

The registers are 16 bits wide, in the core domain, and reached over the ring.

======= ================ ====== ======= =================================================
address name             access reset   meaning
======= ================ ====== ======= =================================================
0x00    ID               RO     0xCC01  identifies the block
0x01    CCU_ID           RW     0       [2:0]: this CCU's local destinations are 8*CCU_ID to 8*CCU_ID+7
0x02    CUT_FLOOR        RW     2       [3:0]: the lowest level a cut gives
0x03    CUT_PERIOD       RW     16      [7:0]: cycles between cuts while congested (0 acts as 1)
0x04    RESTORE_PERIOD   RW     32      [7:0]: cycles between restore steps (0 acts as 1)
0x05    BUFFER_HIGH      RW     1792    [11:0]: occupancy at which buffer_high is 1
0x06    OCCUPANCY        RO     0       [11:0]: locations in use, from allocation until a walker's link read frees them
0x07    PARK_COUNT       RO     0       parks since core reset, wrapping
0x08    DRAIN_COUNT      RO     0       drained flits taken, since core reset, wrapping
0x40+d  LEVEL            RO     15      [3:0]: level sent for destination d (0 to 63)
======= ================ ====== ======= =================================================

Other addresses read as 0, and writes to them or to RO registers are ignored.
Bits above a register's width read as 0.

Ring frames. A frame is four bytes on consecutive ring cycles: a header, an
address, the data's high byte and its low byte. The header holds an operation
in bits [7:6] (2'b01 write, 2'b10 read, 2'b11 response) and a hop count in bits
[5:0]. A write or read with a hop count of 0 is for this node: it is done in
the core domain and answered with a response frame holding the address and the
register's value (for a write, the value after the write). A write or read
with a hop count above 0 is passed on with the count one lower, and a
response, or a header with operation 2'b00, is passed on unchanged. A passed
frame leaves one ring cycle after it arrives. A response header is 8'hC0
(hop count 0). For a read-only or unused address a write's response carries
the register's unchanged value. The ring controller sends a
frame only after the answer to its previous one has come back, and a response
leaves within 32 ring cycles of the frame's last byte.

A ring access against a core update. The core serves a ring access in one core
cycle. A read returns the value of that cycle, so a counter read is a snapshot
and the order between the read and a core update of the same cycle is that the
update is seen in the next read.

Where requests meet
-------------------

================================================ ===========================================================================
case                                             outcome
================================================ ===========================================================================
park and run of one queue in the same cycle      the grant is counted first: after a grant with run_tail the park has
                                                 flit_link of 0 and starts a new chain, otherwise it joins the chain
                                                 behind the granted flits; a run never includes a flit whose successor's
                                                 location has not come back, the tail aside
parks of several ports for one bank              one park a bank a cycle; the others wait in their park queues, round robin
a walker and a link write on one link SRAM       the walker reads; the link write waits in its queue
a walker and a park on one bank's data SRAMs     the park goes to another bank of its window or waits
two walkers on one link SRAM                     one goes (the one that waited, alternating on a tie), the other waits a cycle
a walker at a location whose link word is        the walker waits until the link write is done
not written
two runs of one queue on different streams       the second waits until the first's last flit has been taken
two runs of one queue on the same stream         the stream keeps their order
forward and drain of one queue                   a forward waits for every drained flit of the queue to be taken; a run waits
                                                 for every forwarded flit of the queue to leave the egress buffer
a ring access and a core update of a register    the access sees the register as at the end of its core cycle
ring write and a cut or restore of the loop      the new period or floor applies from the next cycle
================================================ ===========================================================================

Resets
------

Each reset is asynchronous and active low at its port. A wrapper synchroniser
in the reset's own domain asserts it at once and releases it on that domain's
second clock edge. In shift mode every synchronised reset is held inactive.

========== ======== ==================================================== ====================================================
reset      minimum  what it clears                                       what the other domains see
========== ======== ==================================================== ====================================================
core_rst_n 20 ns    all core state: buckets, queue state, parking        the rx FIFOs keep their flits and the credit loops
                    buffer (parked flits are lost), egress and drain     keep running; the ring node keeps running and an
                    buffers, registers, rate levels (back to 15)         access waits until the reset ends; every core valid
                                                                         output is low while core logic is in reset (see the
                                                                         end of this section); data outputs are undefined
rx reset   20 ns    the rx side of port N's FIFO, and its core side      the core stops taking flits of port N; flits in the
                    read pointer; credits not yet returned; a recovery   FIFO are lost; pcsN_tx_credit_valid stays low until
                    hold of the port (the held flit is lost, and the     the reset ends; other ports are unaffected
                    queue's next flit is decided afresh)
tx reset   20 ns    the tx credit output of port N                       pops during the reset are not credited, so the PCS
                                                                         must restart its credits with the rx reset (a link
                                                                         restart resets both)
ring_rst_n 100 ns   the ring node and any frame in progress              the registers keep their values; an access already
                                                                         passed to the core is done once at most
========== ======== ==================================================== ====================================================

While a reset is in force, the port behind it takes no transfer: rx_valid is
ignored, xbarN_valid, drainK_valid, pcsN_tx_credit_valid and ring_out_valid
are low. The rx, tx and ring resets end at the second edge of their own clock
after the pin rises, and the port takes input from the third edge on. In the
first cycle after the reset ends, each port works normally: the PCS may send up
to 16 flits, and ready and valid inputs are honoured.

The core reset reaches the top's logic and each partition's ``core_rst_n`` pin
through a register pipeline of the same depth, so all core logic leaves reset
in the same cycle. Core logic is in reset from the fourth core clock edge after
``core_rst_n`` falls until the sixth edge after it rises (two synchroniser
edges and four pipeline registers, the last one at the partition pin). Every
core valid output is low from the fifth core clock edge after ``core_rst_n``
falls through the sixth edge after it rises; a flit shown before the fifth edge
may still be taken at it.
