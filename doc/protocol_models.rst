Protocol models
===============

A flit that parks leaves the port partition at once, but its location, its
link word and its drain come back over several cycles, from tables that the
partition and the top update at different times. Order within a destination
and the integrity of every chain depend on those updates meeting in the right
order, so we check the park, drain and link protocol with two small Murphi
models before trusting the RTL or the testbench with it. ``make model`` runs
both (see `Running the models`_). The rules they check are those of
*Magnesite-CCU interface*, sections "Operation of a port partition" and
"Operation of the top".

Message model
-------------

``model/park_order.m`` follows one port as a set of messages that are
delivered in any order the channels allow. The receive FIFO, the decision,
the flit bus, the park queue, allocation, park returns, link writes, the run
mailbox, both walkers, both drain streams, the egress buffer and every report
back to the partition (``park_credit``, ``run_credit``, ``egress_done``,
``run_endK``, ``run_acceptK``) are separate steps. The crossbar takes from
``xbarN``, ``drain0`` and ``drain1`` whenever it likes, so every exit stalls at
random. The bucket, the run length and the rate level are free choices, which
covers every bucket state. A queue's recovery hold starts at a decision with
the buffer at ``BUFFER_HIGH`` flits or more, and ends at a decision that finds
the queue clear or its level below 15.

Every flit carries its queue and a sequence number as its data and as its
sideband. The model checks:

* order: the crossbar receives the flits of a queue in sequence, across all
  three exits, with none lost or repeated;
* data: every flit leaves with its own sideband;
* ownership: a location holds at most one flit, a walker never reads or
  frees a free location, and a link write never lands on one;
* credits: link, park, egress and run credits are conserved at every step;
* unexpected messages: a park return, run end, run acceptance or
  ``egress_done`` that the partition's state does not allow is an error;
* deadlock: from every reachable state, a state in which every flit has
  reached the crossbar, the buffer is empty and every credit is home can
  still be reached.

============================ ============ =========================
item                         model        design
============================ ============ =========================
ports                        1            8
queues                       2            16 to 64
flits of queue 0, queue 1    4, 1         unbounded
locations                    3            2,048
receive FIFO                 2            16
park queue                   2            4
egress buffer                2            4
drain output buffer          2            7
link-write queue             2            4
run length                   1 to 3       1 to 16
runs not yet taken, a stream 3            see `Decisions`_
============================ ============ =========================

Four flits of one queue is the smallest load at which a location is reused
in the middle of a chain, which the first counterexample needs.

Cycle model
-----------

``model/walk_pipeline.m`` runs the same protocol one core cycle per rule,
with every register between the two levels and every table of the top: the
free bitmap, the written bits, the link SRAM words, the data SRAM words, the
link-write queue, the park queue, the run mailbox and the two walkers with
their two-stage data read pipelines. There are two queues and two banks of two
entries. Each cycle, a flit may arrive for either queue (it always parks), a
run may be granted on either stream with any length the chain allows, and
each drain ready input is high or low.

The pipeline has only the stalls and bypasses that the interface states:

* allocation leaves out banks that a walker reads in that cycle, because their
  data SRAMs are read two cycles later, when the park's data is written;
* a link write is done only in a cycle in which no walker reads that link SRAM;
* a walker waits at a location whose written bit is clear;
* when both walkers need one link SRAM, the one that lost last time goes first;
* a run includes only flits whose successor's location has come back, or the
  tail, and a run with the tail empties the chain;
* the next location read from a link word addresses the link SRAM in the next
  cycle.

On top of the checks of the message model, it checks that a data SRAM sees at
most one access a cycle and that a walker never reads data that was never
written.

============================ ============ =========================
item                         model        design
============================ ============ =========================
ports                        1            8
queues                       2            16 to 64
flits of queue 0, queue 1    3, 2         unbounded
banks x entries              2 x 2        8 x 256
park queue                   2            4
link-write queue             2            4
drain output buffer          2            7
run length                   1 to 3       1 to 16
============================ ============ =========================

Two flits in the second queue is the smallest load at which its run meets a
link write that is still queued behind a walker, which the third
counterexample needs.

What the models leave out
-------------------------

The sizes above are far below the design's, so a fault that needs a deep
queue, a long run or many ports at once is not covered. Neither model has
the park window, the eight mailboxes or the round robin between ports, and
neither has resets. The message model treats the four-cycle decision as one
step. The cycle model does not forward, so the rules between ``xbarN`` and the
drain streams are checked only in the message model. In the cycle model the
allocator's choice among banks is round robin over two banks, and the
output buffer stalls the walker only through its fill level. The rate loop
and the buckets are free choices in both.

The cycle model takes a flit into the output buffer in the cycle of its data
read. The design registers the read data beside the bank and takes the flit
a cycle later, so its output buffer has one entry more for the extra hop in
flight. That register changes no SRAM access, stall or bypass, and the model
leaves it out.

Running the models
------------------

``make model`` (or ``make -C model``) generates C with rumur into
``build/model/``, compiles it with ``cc -O2 -mcx16`` and runs each verifier on
two threads. It fails when rumur is missing, when a verifier reports an error
or does not print a clean status, and when a verifier runs past five minutes.
The models are not run in CI.

============== ============ ============= ====== =========
model          states       rules fired   time   result
============== ============ ============= ====== =========
park_order     5,003,222    31,118,658    137 s  pass
walk_pipeline  972,683      2,944,764     174 s  pass
============== ============ ============= ====== =========

Times are for two threads on the project's build machine, including the
liveness proof.

Decisions
---------

The interface leaves some points open. The models take the following
reading, and the RTL must do the same.

* ``flit_link`` is 1 when the queue has parked flits not yet granted to a run.
  After a run without the tail those flits are still in the chain, and after
  a run with the tail there are none.
* The partition counts, for each queue, the runs granted and not yet reported
  taken, and keeps the stream of its last run. A single flag is not enough,
  because several runs of one queue can be untaken on one stream and
  ``run_acceptK`` carries only the queue. All untaken runs of a queue are on
  one stream, so a run on the other stream waits until the count is zero, and
  the queue forwards only then.
* The partition keeps ``run_tail`` of its open run, and ignores the head of a
  ``run_endK`` that closes a run with the tail. The new chain's head comes from
  its first park return.
* The written bits are flops, not the valid bit of the SRAM word. A link write
  sets the bit from the next cycle on, and allocation clears it. A walker uses
  a link word only while the bit is set, and it reads the word one cycle after
  the write at the earliest. There is no bypass from the link-write queue to a
  walker.
* A waiting walker does not read the link SRAM.
* A tail hop reads the link word like any other hop and so takes the SRAM for
  that cycle, but it does not wait for the written bit.
* A drained location returns to the free bitmap in the cycle of its link read.
  It cannot be written again before its data read, because a park writes its
  data two cycles after allocation.
* A park decided in the same cycle as a grant with the tail of its queue is
  counted after the grant. It has ``flit_link`` of 0 and starts a new chain.

Counterexamples
---------------

Each trace below was found with the interface read literally. The fix is in
the model, behind a constant that gives the trace again when set to false (or
to 0).

**Stale link word on a reused location** (``CLEAR_WRITTEN_ON_ALLOC`` in both
models). Flits 0 and 1 of a queue park at locations 0 and 1, the link word
0 to 1 is written, and one run with the tail drains both. Flits 2 and 3 then
park at locations 0 and 2, and the partition sends the link write 0 to 2. A
run of flit 2 alone is granted, because its successor's location has come
back. The walker reaches location 0 before the link write is done, finds the
valid bit left over from flit 0, sends flit 2 with flit 0's sideband and frees
location 0. The link write then lands on a free location, and the walker has
taken its next location from the old word. The broken rule is "a walker waits at a location whose link
word is not yet written": nothing clears the valid bit when a location is
freed, so an old word looks written. The message model found this after
6,102,996 states (64 s), and the cycle model found the same case in a chain
of the second queue. The fix is to keep a written bit per location in flops,
cleared at allocation, and to ignore the SRAM word's valid bit.

**Same-cycle park and run with the tail** (``SAME_CYCLE_RULE`` 0, cycle model).
Flit 0 of a queue parks in cycle 1 and its location comes back in cycle 3. In
cycle 5 flit 1 of the same queue is decided to park with ``flit_link`` of 1, because
the chain holds flit 0, and in the same cycle the partition grants a run of
length 1 with ``run_tail``, because every parked flit it counted has its
location back. The walker drains and frees flit 0's location. In cycle 7 flit
1's return arrives with ``park_ret_link`` of 1 and the chain has no tail: the
partition would send a link write to the freed location, and no head is ever
known for flit 1, so it is never drained. Found in under 1,000 states. The interface
says that a park is counted first only if decided before the grant, which
leaves ``flit_link`` of the same cycle to the implementation. The fix is that
a park decided in the cycle of a grant with the tail of its queue has
``flit_link`` of 0 and starts a new chain (``SAME_CYCLE_RULE`` 2). Counting
that park first, so that the grant cannot take the tail, also passes
(``SAME_CYCLE_RULE`` 1, 848,076 states in 140 s).

**Walker polling its own link write** (``WAIT_WITHOUT_READ``, cycle model).
Queue 1 parks flits 0 and 1 at locations 1 and 2, and the link write 1 to 2
enters the link-write queue in the cycle that a run of both, with the tail, is
granted. In the next cycle walker 0 takes that run while walker 1 drains the
last flit of a queue 0 run at location 0, in bank 0, so the link write waits.
From then on walker 0 waits at location 1, also in bank 0. If waiting means
reading the link word again each cycle, walker 0 reads bank 0's link SRAM in
every cycle, the link write
waits for a cycle with no walker on that SRAM, and neither moves again. Found
as a liveness failure, after the 848,228 states of the whole space (143 s). The interface has the
walker wait and the link write yield to any walker, without saying how the
walker learns that the word is written. The fix is that a walker learns it from
the written bit and does not read the link SRAM while it waits.

The other cases that were looked for gave no counterexample with the rules
above: a run granted while a later park of its queue is still in allocation
(the run stops before the flit whose successor is missing), two runs of one
queue on two streams (the second waits for the first's acceptance), and a
forward after a drain with acceptance reports still in flight (the queue keeps
parking until its counts reach zero).
