Rows 3: the rows floorplan again, with the clk_core controller beside its pin
=============================================================================

Flow of commit 97d4bac on the frozen RTL and the rows floorplan of rows-1 (``STORE_ROWS = split``), built from an
empty build folder. Command: ``make final`` (8 threads, 12 for detailed routing and the ECO), then ``make signoff``.
Two changes since rows-1 (commit 65a2000):

- Before the tree, the ``clk_core`` controller's nine registers and clock gates and the 16 logic cells whose every
  load is inside it are moved beside the ``clk_core`` pin, where the tree stage already put its gates. In rows-1 the
  placer had left them 120 um from the pin, and the buffer that clocks the controller's own registers reached them
  with 158.5 ps of clock slew at TT (limit 60 ps).
- The ECO repairs setup to a margin of 3 ps, since sign-off's extraction read one shift endpoint 0.18 ps worse
  than the ECO's after eco-1 had left it at -0.0 ps.

Placement, tree and global route
--------------------------------

Synthesis and placement took 10 minutes and gave the same cells as rows-1. The tree stage moved 25 cells (two of
them tie cells of the gates) from 120 um away. The hold stage's figures match rows-1 within 1 ps in func and capture.
Shift setup with placement parasitics improved from +10.3 to +52.6 ps, because the scan leg of ``clk_core`` now
starts beside the pin.

::

    [INFO FLW-0925] u_occ_core: 25 cells moved beside clk_core, the farthest from 120 um
    [INFO FLW-0951] func legalized: hold 29.1 ps slow, 15.0 ps fast; setup -4.0 ps slow, 194.6 ps fast
    [INFO FLW-0951] shift legalized: hold 38.1 ps slow, 15.0 ps fast; setup 52.6 ps slow, 229.3 ps fast

The global route with repair took 13 minutes and ended with no overflow, 23.04% of the routing resources used and
996,121 um of wire. The repair inserted 400 hold buffers, and the flow's setup was +0.159 ps and hold +15.0 ps with
its merged constraints.

Detailed routing
----------------

Detailed routing took 34 minutes at 12 threads with 38.6 GB of peak memory (rows-1: 1 hour 32 minutes on the same
kind of machine) and ended clean.

=====================  ==========  ==========
violations after       rows-1      rows-3
=====================  ==========  ==========
first pass             42,802      42,867
optimization 1         6,863       7,074
optimization 2         5,271       5,734
last pass              0           0
wire                   805,224     806,089 um
=====================  ==========  ==========

ECO
---

The routed database was read in func with its extracted parasitics at SS and FF:

::

    [INFO FLW-0971] func before: hold 22.8 ps slow, 0.4 ps fast; setup -40.4 ps slow, 166.2 ps fast

with 15 pins over the slew limit (332.5 ps against 320 ps at SS), all on ``net20813``, a placement buffer
(``place20814``, BUFx10 at LVT) that drives 93 loads of the fetch and save selects. Its wire is 23 fF of the net's
76 fF. The ECO of eco-1 stops on any slew miss, and so did this run's first try. Three attempts followed.

1. The driver and the buffer ahead of it taken to SLVT, which keeps every wire: the worst pin went from 332.5 to
   330.1 ps and one miss of 15 cleared, so the slew is set by the wire, not the drive.
2. A session that inserts a buffer needs the incremental route that eco-1 lost every wire with. This time the
   resizer is not used for the edit. ``insert_buffer`` moves the farther half of the loads (by distance from the
   driver) to a copy of the driver at their centre, with every other cell locked. Then ``detailed_placement``
   runs, the wires of the cut net and the new net are destroyed, and ``global_route -end_incremental`` and
   ``detailed_route`` follow. The router kept all other wires (806,116 um after it, 806,089 before) and ended clean
   after 10 minutes 31 seconds at 12 threads, with 104 violations after its first pass.
3. Shift then missed hold by 0.36 ps at FF at one scan input (``u_core.g_lane[3].u_lane.queue[453]`` SI), which
   the 0.4 ps of func is the same path. A scan input is read only in shift, where setup has 51 ps to spare, so a
   hold miss there, or any within 2 ps, now gets a BUFx2 at LVT in front of the pin, routed with the split.

::

    [INFO FLW-0978] func: net20813 split, 47 of 93 loads behind eco_split_1 at 108.419 129.872
    [INFO FLW-0981] func: u_core.g_lane[3].u_lane.queue[453]$_DFF_P_/SI delayed by eco_hold_2
    [INFO FLW-0979] func: 1 nets split and 1 scan inputs delayed, 105513 routed nets
    [INFO FLW-0971] func after: hold 26.4 ps slow, 5.4 ps fast; setup -40.3 ps slow, 166.2 ps fast

A second func round then chose Vt swaps for setup on the edited database:

::

    [INFO FLW-0974] func: 340 Vt swaps applied, 105513 routed nets kept
    [INFO FLW-0971] func after: hold 26.4 ps slow, 5.4 ps fast; setup 3.0 ps slow, 166.2 ps fast

Capture and shift needed nothing more:

::

    [INFO FLW-0971] capture before: hold 26.4 ps slow, 5.4 ps fast; setup 3.0 ps slow, 166.2 ps fast
    [INFO FLW-0972] capture: routed database meets setup by 3 ps, hold, slew and capacitance, no repair
    [INFO FLW-0971] shift before: hold 26.4 ps slow, 8.2 ps fast; setup 51.5 ps slow, 195.8 ps fast
    [INFO FLW-0972] shift: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

==========================  =================  =================
figure (flow's extraction)  routed             after the ECO
==========================  =================  =================
setup SS, func and capture  -40.4 ps           +3.0 ps
setup SS, shift             +51.5 ps           +51.5 ps
hold FF, func and capture   +0.4 ps            +5.4 ps
hold FF, shift              -0.4 ps            +8.2 ps
pins over the slew limit    15                 0
edits                       none               342 Vt swaps, 1 split, 1 hold buffer
==========================  =================  =================

The whole ECO took 42 minutes, two rounds of which routed.

First sign-off and the router's patches
---------------------------------------

``make signoff`` on this database (commit 279a3a1) passed slack, electrical, corners, power and the netlist checks,
and failed DRC and LVS:

::

    FAIL  lvs          6 of 7 items passed, 334 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 29.115 um, ...
    FAIL  drc          2 of 9 items passed, 574 s
            fail rule/V1.M2.EN.2: 33813 of 'enclosure of V1 by M2 on one side : 5nm' at (136.67, 107.81) ...
            fail rule/M3.S.6: 4075 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (129.48, 101.55) ...

The markers lay all over the die, not near the two edits. The router's first run had written 190,198 patch shapes
(the short M2 and M3 rectangles that give a via its end cap), and the database after the ECO held none: the router,
run again in the ECO, writes every net back in its own order and leaves the patches out. Its wires and vias were
otherwise unchanged on all but 7 nets.

A stage after the ECO (``flow/patches.py`` and ``flow/patches.tcl``) now compares each net's wires and vias in the
router's database and the ECO's, merging collinear pieces since the two writers split wires differently, and adds
the router's patches again where they match, and on the 7 rerouted nets at the vias that they kept. It restored
190,122 patches in 4 seconds. Read back, 64,962 nets hold their patches again. The 7 rerouted nets (the two
edits and five neighbours) have none at their new vias, and sign-off's DRC, which samples windows, judges them.
The comparison stops on a DEF without a NETS section, as a truncated copy showed.

Second sign-off
---------------

``make signoff`` on commit 729d5a7, with the patches back, gave SIGNOFF FAIL with 25 checks passed:

::

    PASS  slack        54 of 54 items passed, 705 s
    PASS  clocks       27 of 27 items passed, 1166 s
    PASS  electrical   19 of 19 items passed, 702 s
    FAIL  drc          2 of 5 items passed, 652 s
            fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 29.115 um, ...
            fail rule/M3.S.6: 6 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (127.00, 106.55) ...
            fail rule/V1.M2.EN.2: 7 of 'enclosure of V1 by M2 on one side : 5nm' at (122.44, 105.22) ...
    FAIL  lvs          6 of 7 items passed, 364 s
    FAIL  routing      4 of 10 items passed, 1727 s
    SIGNOFF FAIL flagtail_tsd (not signed off): 25 passed; failed: routing, drc, lvs

The 35 router-checker markers (Min_Area on M2 to M5, Corner_Spacing on M3 and M5) and the 13 DRC markers all lie on
the 7 nets that the ECO routed again, at vias that have no patch. The 18 shapes missing from the GDS are spread
over the die and were there before the patches were restored. The five that sign-off lists are each a 3 nm M2 piece
with no end extension at the end of a path, which the ECO's second routing wrote (``net23924``: ``( 128820 * )
( 128817 * 0 )`` in the DEF). The other 13 were not read. The 631 zero-length pieces (``( * * 0 )``) that the same
routing wrote lie at none of the five. Worst slack by mode and corner is in runs/signoff_slack.md.

=========================  ===================  ====================================
figure                     rows-1 after eco-1   rows-3
=========================  ===================  ====================================
verdict                    FAIL, 25 passed      FAIL, 25 passed
worst setup, SS            -0.18 ps (shift)     +3.2 ps (func)
worst hold, FF             +2.7 ps              +6.9 ps
clock slew at TT           158.5 ps on 5 pins   within 60 ps
skew, clk_core             not measured         52.9 ps
insertion, clk_core, func  not measured         315.8 ps
DRC, routing, LVS          pass                 48 markers and 18 shapes, ECO nets
wire                       805,224 um           806,105 um
power at TT                121.1 mW             121.3 mW
=========================  ===================  ====================================

``make clock-report``, ``make vt-share``, ``make flush``, ``make capture-report`` and ``make occ-gate`` pass on this
database (README, table of targets). The fix for the rest is to make the ECO's edits (here one split and one hold
buffer) on the global-route database and run the router in full, so that the edits get the router's own patches and
writer. It costs one detailed route (34 minutes here) and has not been run.

Later finding
-------------

The cause given above is wrong. The ECO's routing round ran ``extract_parasitics`` before it wrote its database, and
extraction re-encodes every wire without the router's patch shapes. The router itself had written them (record
eco-2).
