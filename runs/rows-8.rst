Rows-8: select trees of 16 loads and setup sizing in the ECO
============================================================

The RTL is that of rows-7. Rows-7 lost 49 ps of setup in detailed routing on a lane's swap select, whose
placement buffers drove 45 and 73 loads over 80 ps of routed wire a stage, and the ECO's Vt swaps recovered only 14
ps of it, so the hold stage stopped before sign-off. Two flow changes followed. The flow's constraints set a
maximum fanout of 16, so that design repair builds a wide select's tree in deeper, local stages. An ECO round that
routes the block again anyway now also runs the resizer's setup repair (sizing, buffering and cloning) on the
extracted parasitics of its choosing session, to a 15 ps margin, before legalization and routing. The hold stage
stops only when its own swaps lower setup, so that a miss left by the rounds reaches sign-off.

Command: ``make route`` and then ``make signoff`` in one clean checkout from an empty build folder, started at commit
31335fe with the fanout limit of commit 834aa8b added (the same text), 8 threads and 12 for detailed routing and the
ECO. The checkout was moved to commit dc37ef2 (ECO, hold stage, the bench's new test and the fault entry, no input
of a stage already run) before the ECO stage began.

Placement, tree and global route
--------------------------------

Synthesis gave 96,105 cells by its own report, as in rows-7, and the floorplan measured 56.83%. With the fanout
limit, design repair after placement inserted 9,278 buffers on 1,466 nets where rows-7 inserted 7,347 on 1,219.
Global routing ended with no overflow, 24.17% of the routing resources used (rows-7: 23.51%) and 1,039,234 um of wire
(1,012,027). Before its repair the global route stage found 1,041 endpoints below zero and -66.0 ps, where rows-7
found 3,595 and -78.6 ps; after it, the flow read +0.037 ps with its merged constraints.

The same figures from a fresh session on each global route database, timed with the func constraints and the
parasitics of the global routes, show the difference more plainly:

================================  ==========  ==========
global route, func, SS            rows-7      rows-8
================================  ==========  ==========
worst setup                       -31.4 ps    -3.5 ps
endpoints below 0 ps              584         6
TNS                               -9.05 ns    -0.009 ns
================================  ==========  ==========

Detailed routing
----------------

Detailed routing took 66 minutes at 12 threads with 38.6 GB of peak memory and ended clean with 845,419 um of wire
(rows-7: 49 minutes, 822,959 um).

=====================  ==========  ==========
violations after       rows-7      rows-8
=====================  ==========  ==========
first pass             44,018      44,344
optimization 1         7,728       7,117
optimization 2         5,864       6,119
last pass              0           0
=====================  ==========  ==========

The fanout limit did not survive routing. The first ECO round's extraction read -55.8 ps at SS (rows-7: -49.1 ps),
so the global route estimate was about 52 ps better than extraction on the worst paths in both runs, whatever the
trees::

    [INFO FLW-0971] func before: hold 15.6 ps slow, -1.9 ps fast; setup -55.8 ps slow, 212.7 ps fast

ECO
---

The first round (func, with the count registers' joins) found one input under 2 ps of hold at FF and one net over
the slew aim, so it routed anyway. Its apply session read the choosing session's extraction, delayed the input,
split the net, joined the count registers, and then ran the setup repair. On the routed parasitics, with the nets
that it changed estimated from placement, the repair took the worst setup from -55.8 ps to +4.1 ps (3,335
endpoints inside the 15 ps margin at its start) by resizing 1,140 cells (1,005 of them Vt swaps), inserting 39
buffers, cloning 4 gates and removing 2 buffers. Routing the block again in full took 58 minutes (41.8 GB peak) and
ended clean, and its extraction read setup at -0.0 ps::

    [INFO FLW-0971] func before sizing: hold 19.3 ps slow, 1.2 ps fast; setup -55.8 ps slow, 212.7 ps fast
    [INFO FLW-0971] func sized: hold 19.3 ps slow, 1.2 ps fast; setup 4.1 ps slow, 212.7 ps fast
    [INFO FLW-0971] func after: hold 19.7 ps slow, 1.6 ps fast; setup -0.0 ps slow, 211.3 ps fast

So the routing of the changed nets cost only about 4 ps, where the global route estimate had cost 52 ps on the
whole block. The second round's choosing session then stopped on a script fault: the repair's dont_touch on the
buffers of the round's own edits had been written to the database, and the slew repair's swap of one of them
failed (``ODB-0368 Attempt to change master of dont_touch instance scan_count_out_4_u_occ_core``). Commit 1207ca6
clears the flag after the repair. In this run the flag was cleared on the first round's database by a one-off
session (14 instances, the buffers of the round's edits, none flagged before it), the other four rounds were run
by hand with the commands of ``make eco-rounds`` at commit 1207ca6, and the stage's stamp was renewed, so that
``make signoff`` reused the stage. The second round chose 16 Vt swaps for +3.8 ps, and no later round found
anything to repair.

::

    [INFO FLW-0971] func after: hold 19.7 ps slow, 1.6 ps fast; setup 3.8 ps slow, 211.3 ps fast
    [INFO FLW-0972] capture: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

Hold stage, final and sign-off
------------------------------

The hold stage slowed the drivers of three ingress inputs under its 6 ps margin by one Vt flavour and left setup
where the rounds had left it. One input, ``u_align.data_in[56]``, stayed at +4.6 ps at FF because no driver within
four cells has a slower flavour::

    [INFO FLW-0992] 3 Vt swaps chosen for hold, worst setup 3.8 ps (3.8 ps before them)
    [INFO FLW-0971] func after: hold 26.1 ps slow, 4.6 ps fast; setup 3.8 ps slow, 211.3 ps fast

The final stage wrote the GDS, and ``make signoff`` ran the sign-off command (at commit d237176 in the checkout,
whose change is to the ECO script only). It gave SIGNOFF FAIL with 26 checks passed and three failed, all from one
cause. Setup is +3.8 ps at SS and hold +7.2 ps, and the slack, clocks, electrical, IR, DRC, equivalence, RTL, gate
simulation, mutants, faults and bench checks passed::

    FAIL  placement    3 of 4 items passed, 71 s
    FAIL  lvs          6 of 7 items passed, 634 s
    PASS  slack        54 of 54 items passed, 1036 s
    FAIL  routing      4 of 5 items passed, 1691 s
    PASS  faults       1 of 1 items passed, 309 s
    SIGNOFF FAIL flagtail_tsd (not signed off): 26 passed; failed: placement, routing, lvs; not applicable: frozen, antenna, rebuilt, levels, record

The placement check found the five controller count registers on top of their neighbours::

    [WARNING DPL-0005] Overlap check failed (5).
     u_occ_core.pulse_count\[0\]$_DFFE_PN_ (SDFHx1_ASAP7_75t_L) overlaps _128035_ (NOR2x1_ASAP7_75t_R)
    [ERROR DPL-0033] detailed placement checks failed.

The first round swaps each count register for its wider scan twin and leaves it movable, so that legalization
finds it a place. The new setup repair took a snapshot after that swap and, after the repair, locked every cell
whose master it had not changed, the five scan twins among them, so legalization left them where the plain flops
had stood. The routing check found 10 shorts on M1 beside one of them (``net35041``, the rx controller's count
enable, among them), and LVS two merged nets there. Commit d237176 locks
again only the cells that the repair itself unlocked and runs check_placement before the round's routing, so that
such a fault stops the round. No layout has been made with it.

The routed picture is runs/rows-8_routed.png (``make routed-image`` on this run's final database).

What is open
------------

The layout of the present RTL does not pass sign-off, and the own checks that ``make signoff`` runs after the
command were not judged on it. The next run must repeat the ECO's first round with commit d237176, which routes the
block again (about an hour). The global route estimate remains about 50 ps better than extraction on the worst
paths, and the ECO's first round, not the earlier stages, carries the repair of that loss.
