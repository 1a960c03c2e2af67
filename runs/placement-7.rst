Placement 7: the frozen RTL
===========================

Commit a6bafdb, the RTL that is frozen. Commands: ``make place``, ``make report``, ``make check check-test``,
``make flush-test`` and ``make early``, in a separate build folder at 8 threads, as CI runs them.

The heads of the parser's queue already hold the entries at the read pointer and after it, so only the two entries
after them are read from the queue. Synthesis gave 96,771 cells and 14,346 flops, starting utilization is 56.86%,
and the placed design has 97,483 cells. The placed timing at SS in func reads:

::

    tns max -1534.65
    wns max -34.19
      -34.2    144  u_core.g_lane[1].u_lane.active_data  <- u_core.g_lane[1].u_lane.queue_count[0]$_SDFF_PN0_/QN
      -27.4     12  u_core.g_lane[1].u_lane.record  <- u_core.g_lane[1].u_lane.head_entry[0]$_DFF_P_/QN
      -14.1      1  u_core.g_lane[2].u_lane.record  <- u_core.g_lane[2].u_lane.head_entry[0]$_DFF_P_/QN
      -13.2      7  u_core.g_lane[1].u_lane.head_entry  <- u_core.g_lane[1].u_lane.queue_count[0]$_SDFF_PN0_/QN

The worst path runs from a lane's queue count through the decode and swap conditions to the write enables of the
494-bit active slot, which take three buffer levels. It is within the plan's margin of -44 ps. The floorplan check
passed every item, its injected faults were all caught, all 16 chains flushed, and the early sign-off run passed in
all three modes with 105,360 timed endpoints and 35 exceptions.

Before and after the RTL changes of this milestone:

=============================  ===========  ===========  ===========
figure                         placement 4  placement 6  placement 7
=============================  ===========  ===========  ===========
cells at synthesis             97,137       100,803      96,771
starting utilization           56.59%       57.58%       56.86%
worst slack before repair      -307 ps      -194.8 ps    -237.4 ps
placed worst slack             -66.5 ps     -13.6 ps     -34.2 ps
placed TNS                     -19.3 ns     -0.03 ns     -1.53 ns
=============================  ===========  ===========  ===========

Its clock trees were started late in the session and not finished, so no routed layout of this commit exists yet.
