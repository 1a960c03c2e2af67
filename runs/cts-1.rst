Clock tree 1: lane gate enables
===============================

Commit d483e46 (the RTL of placement 4 with the clock-tree stage added). Command: ``make cts route final``, stopped
during timing repair after the tree.

The tree was built through the three controllers with SLVT buffers, and the six macro clock pins that share a net
with flops (both reorder buffer macros and both sides of the FIFO macros) were held out and then joined to the leaf
net of their nearest flop. With propagated clocks the repair after the tree started from a worst setup slack of
-333 ps and 4,985 failing endpoints, led by the lanes' clock gates:

::

       Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0* | ... | -333.391 |   -25139.0 |  -142033.1 |   4985 | u_core.g_lane\[0\].u_lane.u_gate.u_icg/ENA
        10* | ... | -208.710 |   -15512.6 |  -141580.9 |   4985 | u_core.g_lane\[0\].u_lane.u_gate.u_icg/ENA
       440* | ... | -160.665 |   -11573.3 |  -140508.4 |   4985 | ...

The lane gate's enable held the pushes from the parser's release, already the second worst path at placement, and
the gate's clock pin is reached ahead of the lane's flops by the part of the tree below the gate (about 150 ps). No
sizing can recover that. The run was stopped, and the lane's queue, head register and active flag were moved to the
free clock so that the enable is formed from registers (commit 4fe6679).

Not reached: routing, hold repair, the final stages.
