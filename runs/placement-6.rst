Placement 6: parser queue heads as registers
============================================

Commit 1a0e163. Commands: ``make place`` and ``make report`` in a separate build folder at 8 threads.

With the parser's two queue heads registered, repair after placement went from -194.8 ps to -12.2 ps, and the report
after detailed placement reads:

::

    tns max -32.29
    wns max -13.59
      -13.6      3  u_core.g_lane[2].u_lane.active_data  <- u_core.g_lane[2].u_lane.head_entry[0]$_DFF_P_/QN
       -7.0      2  u_core.g_lane[2].u_lane.record  <- u_core.g_lane[2].u_lane.head_entry[0]$_DFF_P_/QN
       -1.6      2  u_core.g_lane[0].u_lane.head_entry  <- u_core.u_parser.assign_read[1]$_SDFF_PN0_/QN

The setup margin of the plan (-44 ps) is met. Synthesis grew to 100,803 cells, though, and starting utilization to
57.58%, outside the floorplan check's 56 +/- 1.5%, so ``make check`` fails on this commit. The four 16:1 read muxes
that formed the next heads were the cause, and commit a6bafdb removed two of them (placement 7).

This placement is the one taken on through clock trees, routing and the full sign-off run (route-1), because it
was ready first.
