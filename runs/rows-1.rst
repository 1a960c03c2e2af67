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

``make route`` (12 threads) started again from this global route in the next working session and finished clean in
1 hour 32 minutes, with 38.6 GB of peak memory. Its passes against route-3 on the spine:

=====================  ==========  ==========
violations after       route-3     rows-1
=====================  ==========  ==========
first pass             46,734      42,802
optimization 1         7,615       6,863
optimization 2         6,319       5,271
last pass              0           0
wire                   1,113,002   805,224 um
=====================  ==========  ==========

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 805224 um.
    [INFO DRT-0267] cpu time = 16:29:06, elapsed time = 01:31:34, memory = 32809.89 (MB), peak = 38647.97 (MB)
    [INFO ANT-0002] Found 0 net violations.

The routed database (5_3_fillcell.odb) was then read in each mode's own constraints with the extracted parasitics
at SS and FF (the ECO's first session of each round, record eco-1):

=======  =================  =================  =================  =================
mode     setup SS           setup FF           hold SS            hold FF
=======  =================  =================  =================  =================
func     -60.1 ps           +149.2 ps          +23.9 ps           +2.7 ps
capture  -60.1 ps           +149.2 ps          +23.9 ps           +2.7 ps
shift    -4.7 ps            +136.2 ps          +38.1 ps           +2.7 ps
=======  =================  =================  =================  =================

No pin was over its slew or capacitance limit. In func 373 endpoints failed, with -6.33 ns of TNS. Routed setup is
60 ps worse than the +0.137 ps at global route, where route-3 lost 477 ps between placement and routing. The two
groups of failing paths are these.

- ``u_core.u_sched.grant[1]`` to the fetch and save data registers (99 endpoints). The grant drives the select of
  the 768-bit fetch and save multiplexers through a chain of five placement buffers (BUFx2, INVx8, BUFx6f, BUFx5,
  BUFx10) whose nets are 42 to 56 fF, at 124 to 154 ps a stage. The chain was built by repair at placement and kept
  its shape, where a tree would have two levels.
- ``head_entry`` to ``active_data`` and ``record`` in each lane. The launch flop hangs on a free branch of the tree
  and the capture flop behind a lane clock gate, whose branch has one buffer level fewer, so the capture clock comes
  57 ps earlier than the launch clock (229.4 ps against 286.7 ps).

Both are fixed at the cause only with a new tree or new placement buffering, which this session did not run. The
ECO closed them by Vt swaps (record eco-1).
