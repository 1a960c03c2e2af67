Clock tree 4: a designed trunk for clk_core
===========================================

Commit d36a9d2 on placement 7 of the frozen RTL. Command: ``make cts NUM_CORES=3`` in a separate build folder,
which started from the placed database; 23 minutes, 17 of them in timing repair.

Where the stock tree lost its time
----------------------------------

A scratch tree with the flow of cts-3, built from the same placement and measured before repair, gave the figures
of cts-3 to the tenth of a picosecond. Its latest sink, a lane 0 flop at 592.2 ps, is reached as follows:

::

    output (ps)  cell                 net (um)  instance
       29.8      BUFx12_ASAP7_75t_SL     2.6    clkbuf_0_clk_core
       50.9      BUFx12_ASAP7_75t_SL     0.9    clkbuf_1_0__f_clk_core
       89.6      ICGx3_ASAP7_75t_SL    111.4    u_occ_core.u_func_gate.u_icg
      145.4      OR2x6_ASAP7_75t_SL      0.7    u_occ_core.u_mux.u_or, at (139.6, 114.9)
      290.4      2 buffers and 3 delay buffers  core_clk tree
      368.5      ICGx1_ASAP7_75t_R      24.8    u_core.g_lane[0].u_lane.u_gate.u_icg, at (151.6, 70.6)
      585.0      5 buffers              47.7    lane 0 tree
      592.2      flop clock pin

The tree builder moved the driver of each net that it built to the centre of the net's sinks. It took the
controller's or gate 111 um north of its pin, so that the functional gate drove 111 um unbuffered, and took each lane
gate to the centre of its lane. It also built two levels on the port net for the controller's five flops, 51 ps
ahead of the gate. Latency balancing put five delay buffers (128 ps) ahead of the free branch, whose own tree has
seven levels and an unbuffered net of 129 um. Each lane's 1,273 flops lie over about 200 x 125 um, interleaved with
the other lanes, so that a lane gate at any one place needs five levels below it. The bank macros, alone behind
their gates, had no level at all below the core_clk tree and came at 474 ps.

The trunk
---------

``flow/cts_trunk.tcl``, sourced by ``flow/cts_pre.tcl`` before the tree is built, gives clk_core a trunk of two H
levels. A BUFx24 at the core's centre is fed straight from the controller's or gate and drives four BUFx16f, each
a quarter of the core's width and height away. Each of these drives four taps an eighth of the width and height
away. Every H net has its four loads
at equal distance from its driver, and the branch points fall at the edges of the macro columns. Taps that land on
a macro are moved to the nearest free point, at most 10.5 um away (the taps west of the reorder buffer).

Every clk_core sink belongs to the tap of its cell in the 4 x 4 grid. Below each tap the flops stand in groups of
at most 120 flops and 40 um a side, found by splitting in two until each group fits. Each group has a root of its
own on the tap: a buffer for free flops, and for lane flops a copy of the lane's gate. The copies share the gate's
enable and test enable. Groups of fewer than 15 flops join the nearest larger group, since the tree builder leaves
a net that small unbuffered. A tap with more than eight roots gets more buffers beside it, each for the roots of
one part of the tap's area. The tree builder then builds only below the roots (``-clk_nets``), and builds the
other clocks as before. Each bank gate and a copy of the history gate for each history macro stand at the tap of
the macro's clock pin, with one buffer beside the gate and one beside the pin in place of the tree builder's two
levels. The macro clock pins held out of the tree (reorder buffer, FIFO) get a buffer of their own beside the pin,
fed from the net above the leaf of their nearest flop. Hung on the leaf itself, as before, they had been the
latest sinks of clk_rx.

Groups larger than 120 flops or wider than 40 um got a third level from the tree builder, 30 to 60 ps late. One
buffer for all 23 roots of a tap left its far roots 40 ps late. Both are in the settings in ``flow/clock.mk``.

The tree builder made 1,687 buffers and 26 delay buffers (cts-3: 1,684 and 63). The trunk adds 39 buffers (34 of
them at the taps), 106 group buffers, 97 gate copies (90 of the lanes, 7 of the history gate), 24 buffers for the
gated macros, 6 for the held-out macro pins and one for the controller's flops. The clock gates are reached at
230.7 to 253.6 ps (cts-3: 212 to 344).

Repair
------

Setup repair started at -923.1 ps on the gate copies' enables, which fan out unbuffered over the core until repair,
and ended within 0.3 ps:

::

        0* | ... | -923.146 | ... | 1430 | u_core.g_lane\[3\].u_lane.u_gate.u_icg_copy2/ENA
     final | ... |   -0.298 | ... |    2 | u_core.g_lane\[1\].u_lane.active_data\[31\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

Hold repair started from -75.8 ps on 4,237 endpoints (cts-3: -203.9 ps on 4,962) and met the flow's 15 ps margin,
with 5,017 hold buffers:

::

        0 | ... | -75.787 | -4453.956 | scan_out[15]
    final | ... |  15.001 |     0.000 | u_core.g_lane[0].u_lane.shadow_data[211]$_DFFE_PP_/SI

The database has 105,738 cells, 11.64% of them SLVT (cts-3: 110,053 and 11.0%).

Clock figures
-------------

``make clock-report`` on ``4_cts.odb`` (placement parasitics, clock wires on M5, SS, derates included), one mode
at a time:

============  ============  ============  ================  ================  ===========================================
domain        skew cts-3    skew cts-4    insertion cts-3   insertion cts-4   latest and earliest sink, cts-4
============  ============  ============  ================  ================  ===========================================
clk_core      117.9 ps      42.9 ps       592.2 ps          342.4 ps          reorder buffer beat register, lane 3 shadow
clk_rx        82.5 ps       37.3 ps       277.5 ps          232.3 ps          FIFO macro write clock, rx register resync
hclk          1.1 ps        1.1 ps        151.5 ps          151.6 ps
============  ============  ============  ================  ================  ===========================================

The skew is the same in all three modes. Insertion in capture equals that in func, and the clk_core insertion in
shift is 440.5 ps (cts-3: 650.4). Against the plan's budget, the latest clk_core path spends:

===========================================  ========  ========
part of the path                             budget    cts-4
===========================================  ========  ========
controller ICG and or gate                   65 ps     53.9 ps
trunk to the tap buffer's output             118 ps    176.1 ps
group root, its tree and leaf wires          90 ps     112.4 ps
total                                        287 ps    342.4 ps
===========================================  ========  ========

Open
----

The trunk takes 58 ps more than its budget, and the insertion limit is met by 7.6 ps only. Of the 200 groups, only
``free_5_3`` got three levels from the tree builder, and it holds the latest sink. The estimate puts every
clock wire on M5 at 19 ohm/um, so the 90 um from the or gate to the centre and the 114 um first H net cost 17 and
37 ps of wire. The plan puts the trunk on M6 and M7, but the routing layers and rules of the trunk nets are not set
yet, and the tree has not been routed or extracted. Setup repair left 2 endpoints at -0.3 ps.

Sign-off's netlist checks on this tree database (``signoff run --only structure,equiv,crossings,rtl,gatesim`` with
a scratch configuration whose odb is ``4_cts.odb``) all pass with the 97 gate copies: structure, crossings, gatesim,
equiv and rtl. The trunk script is an input of the clock-tree stage since commit 9d36601.
