Placement 3: timestamp sum in carry-select blocks
=================================================

RTL of commit af41a0b without its counter change (the lane's timestamp sum in 8-bit carry-select blocks), flow of
the same commit. Command: ``make place``.

Before repair the worst slack was -308.0 ps, now at a lane's head register, whose next value selects a packet
released by the parser in the same cycle. Repair with ``-repair_tns 10`` ended at -72.2 ps, with the core's FETCHES
counter as the worst endpoint and 956 endpoints still failing.

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -307.972 |   -30877.1 |  -495283.9 |   6523 | u_core.g_lane\[0\].u_lane.head_entry\[23\]
    final |      39 |    3023 |      239 |     29 |   310 |    +0.2% |  -72.202 |    -4128.9 |   -14069.6 |    956 | u_core.u_regs.fetches\[31\]

The FETCHES counter took its enable straight from the scheduler's lookup, so the packet and fetch counters now take
their events through a register, as the egress counters already did (placement 4). The release path from the
parser's packet queue to the lanes' queues and head registers is the main remaining cause. It can be cut by a
register only if the lane's idle detection is moved with it, because a cycle of latency there costs the five-context
rotation its full rate (placement 1).
