003: scan chain order across clock trees
========================================

With 46 queues the partition placed at -79.0 ps, on a path that no
functional logic uses::

   -79.0 scan_lockup_0_0/CLK -> u_decide.flit_data[26]$_DFF_P_/SI

The stitcher laid the clock groups end to end from the smallest, so chain 0
ran from transmit flops through a lockup latch into core flops. The
functional constraints bound rx to core and core to tx by
``set_max_delay``, but not tx to core, so the lockup's path was timed as a
synchronous path between two unrelated clocks.

The groups now follow the bounded directions: receive clocks first, then
core, then transmit and the rest. A chain crosses only from rx to core and
from core to tx, where the lockup path falls under the existing bounds.

============== ====================== ============ ========== ========
group order    crossings              placed cells WNS (ps)   TNS (ps)
============== ====================== ============ ========== ========
smallest first tx to core             35,990       -79.0      -90.6
rx, core, tx   rx to core, core to tx 35,940       +33.5      0
============== ====================== ============ ========== ========

The partition's worst path is now the output register of the flit bus
(``u_decide.flit_data[127]`` to ``flit_data[127]``) against the 500 ps that
the top is given. The top, placed on the new views, reads -398.2 ps on the
walker's link loop (run 002). Its scan chains hold core and ring flops, and
they cross only from core to ring.

Not checked: shift mode, where the lockup latches are what makes the
crossings safe. That needs the shift constraints and the scan shift
simulation.
