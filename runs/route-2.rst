Route 2: global routing of the frozen RTL
=========================================

Commit a350075 with the route settings of commit b45bd1e (placement 7 and its tree, cts-3). Command: ``make route``
in a separate build folder at 8 threads, stopped at the start of detailed routing.

Without the flow's global-route repair the stage took 21 minutes and ended without overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              936202        415175           44.35%             0 /  0 /  0
    M3             1264709        563274           44.54%             0 /  0 /  0
    M4              968009        290157           29.97%             0 /  0 /  0
    M5             1094864        308874           28.21%             0 /  0 /  0
    M6              842185        242822           28.83%             0 /  0 /  0
    M7              847938         97318           11.48%             0 /  0 /  0
    Total          5953907       1917620           32.21%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1334741 um

Detailed routing was stopped in its pin access step, because route-1's detailed routing ran beside it and each
takes about 26 GB of the machine's 47 GB. The global-route database is kept for the next run.
