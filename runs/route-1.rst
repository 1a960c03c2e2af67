Route 1: global routing of placement 6
======================================

Commit 1a0e163 (placement 6 and its tree, cts-2), with the flow of commit d483e46. Command: ``make route`` in a
separate build folder at 8 threads.

The first global route used 33.4% of the derated resources and ended without overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              935887        437406           46.74%             0 /  0 /  0
    M3             1264709        587492           46.45%             0 /  0 /  0
    M4              968009        309651           31.99%             0 /  0 /  0
    M5             1094864        330284           30.17%             0 /  0 /  0
    M6              842185        231311           27.47%             0 /  0 /  0
    M7              847938         93758           11.06%             0 /  0 /  0
    Total          5953592       1989902           33.42%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1394307 um

The flow's repair then buffered long and high-fanout nets (about 340 buffers), and the incremental reroute of those
nets stopped the stage after 37 minutes:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its report names three places, each one track over, at the mouths of the context store's central channel (x about
153 to 159 um, y about 30 um and 157 to 163 um), where the history macros' pins and the bank read buses meet. The
setup slack after the tree was already +0.08 ps, so the global-route repair is left out (commit b45bd1e) and the last
violations are left to the ECO on the routed database. The route of the same database without that repair was
started next (``make route`` with commit b45bd1e's settings on the same tree database).

That global route again ended without overflow, and detailed routing on M2 to M7 at 8 threads took 51 minutes for
its first pass, with 36.8 GB of peak memory, and left 52,916 violations, mostly on M2 and M3:

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    530      0    326      0    122      0     10      0
    EOL                  0   3146      0    711      0    314      0     49      0      1      0      2
    Metal Spacing      640   1348      0   2600      0    438      0    120      0     48      0     17
    Recheck             41   6754      0   4813      0   1456      0    441      0    114      0     13
    Short                0   4985    195   1291     43    648     51    275     25    223      1      7
    eolKeepOut           0  16754      0   2354      0   1644      0    327      0     33      0      6
    Total wire length = 1158483 um.

The first repair pass ran at about an hour per pass, and the session ended during it, so no routed database, GDS or
sign-off run came of this route. The M2 end-of-line keep-out and short counts point at pin access in the densest
rows. The next route is that of the frozen RTL (route-2); the global-route layer adjustments on M2 and M3 and the
detailed router's run time at this size are to be judged there.
