Rows 1: the context store in north and south rows, banks south
===============================================================

Flow of commit be6a43b, which places the store in rows, adds the hold stage by mode and clears the non-default rules
before global routing, on the frozen RTL with ``m_axis_tlast`` reset (commit 1b1ac16).
Commands: ``make place``, ``make cts`` and ``make grt``, each with ``NUM_CORES=7``, beside rows-2 on the same
machine. ``STORE_ROWS = split``: the four banks in the south row, with the 19 um opening for ``clk_core`` between
their pairs, and the eight history macros in the north row. The placed picture is ``rows-1_placed.png``.

Placement, tree and hold
------------------------

Placement took 18 minutes. Design repair buffered 79 long wires at the 120 um limit, and ``make report`` gives no
negative setup slack at SS in func with placement parasitics (route-3's floorplan gave -34.2 ps). The tree stage
left one endpoint at -5.4 ps of setup and inserted 5,387 hold buffers. With placement parasitics ``make
clock-report`` on 4_cts.odb gives:

========  ====================  ==================  =================
clock     skew, every mode      insertion, func     insertion, shift
========  ====================  ==================  =================
clk_core  42.1 ps               303.2 ps            415.7 ps
clk_rx    19.3 ps               254.2 ps            345.8 ps
hclk      2.1 ps                146.4 ps            244.4 ps
========  ====================  ==================  =================

The hold stage then read each mode's own constraints, with both corners loaded:

::

    [INFO FLW-0951] func before: hold -12.2 ps slow, -25.3 ps fast; setup -4.0 ps slow, 195.4 ps fast
    [INFO FLW-0951] func legalized: hold 29.1 ps slow, 15.0 ps fast; setup -4.0 ps slow, 195.4 ps fast
    [INFO FLW-0951] capture legalized: hold 29.1 ps slow, 15.0 ps fast; setup -4.0 ps slow, 195.4 ps fast
    [INFO FLW-0951] shift legalized: hold 38.1 ps slow, 15.0 ps fast; setup 10.3 ps slow, 189.5 ps fast

Func needed 543 buffers on 188 endpoints, and capture and shift needed none more.

Global route
------------

The first three global routes did not finish and were stopped.

1. With the clock layer range at M6 to M7, meant for the trunk, every clock net was held there, because the
   router takes the timing graph's clock nets and not the nets' own type. The overflow report named only clock
   nets, each with a use of 200 tracks in one gcell, for example ``capacity:16 usage:200 overflow:184`` on
   ``clknet_0_free_6_4_clk``.
2. With the platform's range of M4 to M7 the same nets stayed: each carried one of the 178 non-default rules that
   the tree builder had made, one a root net.
3. With those rules cleared, three overflows were left after five rounds, two of them the trunk's own nets with
   the trunk's rule (``usage:200``) and one of a single track at the mouth of a history channel (142.5, 141.9).

With every rule cleared (``flow/grt_pre.tcl``) the fourth route had no overflow, before and after repair. The
repair on global-route parasitics fixed 18 slew violations, repaired setup to +0.137 ps with the flow's merged
constraints and added 274 hold buffers.

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              939723        375880           40.00%             0 /  0 /  0
    M3             1264488        429877           34.00%             0 /  0 /  0
    M4              970901        302829           31.19%             0 /  0 /  0
    M5             1095598         87175            7.96%             0 /  0 /  0
    M6              842185        164394           19.52%             0 /  0 /  0
    M7              847938         12295            1.45%             0 /  0 /  0
    Total          5960833       1372450           23.02%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 996374 um

==========================  =================  =================  ==================
figure                      route-2 (spine)    rows-1             rows-2 (mixed)
==========================  =================  =================  ==================
overflow after repair       3 (route-1)        0                  0
routing resources used      32.2%              23.0%              24.4%
global-route wire           not recorded       996,374 um         1,043,788 um
setup after repair (flow)   not run            +0.137 ps          +0.206 ps
hold after repair (flow)    not run            +15.0 ps           +15.0 ps
cells after repair          110,053 (routed)   105,114            104,557
==========================  =================  =================  ==================

The band's vertical cut, which the review put at 93 to 98% full, holds: M6 over the rows carries 19.5% of its
tracks and M2 and M4 stay at 40% and 31%. Rows-1 is taken for detailed routing, since it needs 5% less wire and
fewer tracks than rows-2 for the same slack. The trunk routes without its rule of double width and spacing, on the
clock layers M4 to M7 that every clock net shares, which the plan's clock tree section states.

Not checked here: sign-off's timing in each mode on this database, the clock report with global-route parasitics,
and the reorder buffer's write acknowledge path on its own (its slack is inside the flow's +0.137 ps).

Detailed routing
----------------

``make route`` (12 threads) started from this global route. Its passes went as follows, against route-3 on the spine,
before it was stopped unfinished at the end of the working session:

=====================  ==========  ==========
violations after       route-3     rows-1
=====================  ==========  ==========
first pass             46,734      42,802
optimization 1         7,615       6,863
=====================  ==========  ==========

Memory stood at about 37 GB at 12 threads. No routed database of this floorplan exists yet, so the ECO, the final
stage and sign-off have not run on it.
