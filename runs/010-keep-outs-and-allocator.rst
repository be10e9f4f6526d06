010: keep-outs beside the partition pins, the allocator's head copy, and the top's gate-level runs
================================================================================================

Run 009 left the top with two LVS shorts into partitions and a setup loop
through the allocator's matching that no layout setting could close. Run
010 traced the shorts to the notch that the partition's abstract opens
beside each pin, kept that space free inside the partition, moved the
allocator's view of the park queues' heads next to its matching, and ran
the parts of the top's sign-off that run 009h had not reached. Runs 010a
to 010g are the rows of ``runs/runs.csv``; 010a, 010b and 010e ran in
scratch copies of the repository with the commits named.

Shorts beside the partition pins (commit e8f2448)
-------------------------------------------------

On run 009f's layout both shorts were a via from M6 to M5 with its M5
patch, set by the top's router on the M5 track next to a partition pin.
The abstract's notch round a pin is the pin and the layer's widest spacing
on either side (72 nm on M5), so the router may use metal up to one spacing
short of the notch's edge, which is the whole neighbouring track. The
partition had its own wiring on that track near the edge. A first trial
with keep-outs abutting the pins left the partition's route at 10,731
violations, because its own vias to the pins then break spacing. The
keep-outs now cover only the neighbouring track, one spacing from the pin
and as deep as the pin (832 on M5; none on M3, where the notch leaves no
room beside the pin). The partition's route ends with 0 violations, and
its final DEF is the same with either RTL of this record.

On that partition (run 010a, the top on the RTL of e83463c), the top's
detailed route and its ECO ended with 0 router violations, and the
partition's full sign-off passed (run 010d, below). The top's LVS on run
010c, with the same partition (run 010g, ``runs/010g-signoff-ccu_top-lvs.txt``),
passes all seven of its items: no short and no open. Its only failing item
is the pending row for LVS, which is removed. The same check on run 010a
(run 010e) had not reported when the CI run of this record's commit
started.

The allocator's copy of the heads (commit a8b30a8)
--------------------------------------------------

The matching decides each port's bank in five rounds, so one port's grant
depends on heads up to six ports away, and each grant changes the heads it
was made from. With the head flags in the park queues at their ports that
loop crossed the logic band twice in a cycle. The allocator now keeps its
own copy of each queue's count, pointers, link flags and link-queue claims,
updates it from its own match, and registers the grant out; the park
queues follow a cycle later. The ports see the same cycles, the bench
passes 33 of 33 with the same workload figures, and coverage stays at 100%
of lines and branches. Doc/plan.rst describes the change under the timing
budget.

A trial placement of the new RTL on run 009f's partition views (run 010b)
moved the loop's worst path from -142.8 ps to -12.4 ps. With the flags kept
once and not per phase, placement still put the copy by the partition pins
(-80 to -89 ps), so each phase of the matching reads its own copy of the
flags. Both levels on commit a8b30a8 (run 010c):

====================================== ============ ============ ============
top, SS, flow's own figures            009f         010a         010c
====================================== ============ ============ ============
placed WNS                             -142.8 ps    -114.7 ps    -67.8 ps
placed TNS                             -17,299.9 ps -14,297.8 ps -5,890.5 ps
finished WNS                           -130.4 ps    -163.2 ps    -101.6 ps
finished WHS (SS and FF, both modes)   -36.3 ps     -17.2 ps     -39.4 ps
cells, finished                        184,141      184,741      188,782
router violations after ECO            0            0            0
====================================== ============ ============ ============

The placed worst paths of 010c are the walkers' hop from one link SRAM to
another (``u_bank_3.u_link`` to ``u_bank_1.u_link``, -67.8 ps, the open item
of run 005) and the link queue's lookahead into a link SRAM (-64.7 ps).
After the tree the worst are the drain streams' ready inputs into the clock
gate of a walker's output (-101.6 ps), the egress ready inputs
(``xbar4_ready``, -100.3 ps) and the congestion vector's inputs into the
backpressure registers (-96.1 ps), whose registers get their clock 115 ps
before the clock's mean arrival that the port budgets count from, and which
carry a hold delay cell for shift. Placed slack is still short of the
-37 ps of the specification.

The top's sign-off on run 009f (run 010f)
-----------------------------------------

Run 010f ran the checks that run 009h had not reached (placement, macros,
grid, routing, power, IR, corners, parasitics, slack, clocks, electrical,
sdc, constrained, exceptions, levels, goals and gatesim) on run 009f's
layout at ``-j 4``, beside the trials above, and was stopped when the CI run
of this record's commit started. By then placement and grid had passed and
gatesim was open at 0 of 24::

   fail synth/test=forward: fails from seed2, seed3: %Error: port_drain.v:165:
   Assertion failed in ccu_tb.dut.u_u_port_1.u_drain.a_run_credit_single

The final netlist failed from all three random starts (a_accept_expected and
a_run_end_expected in port_voq among them), and every run from all ones
passed. The failures all come 1 ns into the run, inside the first reset,
and the RTL bench built with the same random start (seed 3) fails in the
same way, so the cause is in the assertions' guard and not in the
netlists: the guard of commit e83463c lets a check judge once its reset has
been low for one edge, and from a random start the top's reset pipeline
holds random values for its first four edges, which can pass a low and
then a high before the real reset arrives. The guard now counts a low reset
only after the first eight edges (commit 3a7d3c8, simulation-only code),
and the bench passes with it (33 of 33 at the top, 17 of 17 at the
partition). The RTL bench from the failing random start had not been
rebuilt with the new guard when the CI run started, and the gate-level
check has not been rerun, so the fix is not yet shown on a failing start. The routing,
slack, electrical, IR, power, clock and constraint checks of the top had
not reported when the run was stopped, and the top's DRC was not run.

The partition's sign-off (run 010d)
-----------------------------------

The partition's full run with ``--record`` on its layout with the keep-outs
(run 010a, the same final DEF as 010c) gives SIGNOFF PASS: 26 checks pass
(``runs/010d-signoff-ccu_port.txt``), with setup +12.6 ps, hold +6.1 ps,
16.26 mW and 293,640 um of wire in ``runs/signoff.csv``. Its mutant check
used the bench of commit b132f3f and passed.

Not run or not finished
-----------------------

* the top's LVS on run 010a (010e), still running when the CI run started;
* the RTL bench and the gate-level check from a random start with the new
  assertion guard;
* the top's whole sign-off on run 010c, and its DRC on any layout;
* the project's flat timing on run 010c, and its hold-buffer, SLVT and
  utilization reports, which had not reported; its clock reports are in
  ``runs/010c-scripts.txt``. In shift, scan_clk now reaches a
  partition's three pins within 26.5 ps at SS, 21.7 ps at TT and 19.7 ps
  at FF.
