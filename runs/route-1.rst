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
started in this session; its outcome is recorded below when known.
