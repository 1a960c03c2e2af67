ECO 2: the ECO's edits routed again in full
===========================================

The ECO of commit ca60e4d on the routed database of rows-3 (the same synthesis, placement, tree, global route and
detailed route, kept in the build folder). Command: ``make final`` (12 threads for the ECO), then ``make signoff``.
It did not remove the fault, and it found the real cause, which commit 1c010e9 fixes (section Cause found).

Cause
-----

In rows-3 the ECO's first round added two buffers (a split of ``net20813`` for slew and a hold buffer at a scan
input) and ran the detailed router on the routed block to connect them. That router run wrote every net back without
the patch shapes of the first routing and wrote short M2 path ends that the GDS writer dropped. A later stage put
190,122 patches back, but the 7 rerouted nets kept none at their new vias, and routing, DRC and LVS failed
(runs/rows-3.rst).

Fix
---

A round that adds a buffer now removes every signal wire after the edits and ``global_route -end_incremental``,
and routes the whole block again on the global routes, as the routing stage does. The router's own writer then
serves every net, so the patches stage is gone. A miss that the new routing makes is left to the next round, which
reads the written database, and only the last round stops on one. The first try of this stopped on one pin 0.12 ps
over the slew limit after the routing and wrote nothing, so 44 minutes of routing were lost, and the round now
writes its database before it judges it.

The same commit lets a hold miss on a functional input take a buffer where the endpoint's setup slack in that
mode is at least 40 ps. None was needed in this run.

Rounds
------

::

    [INFO FLW-0971] func before: hold 22.8 ps slow, 0.4 ps fast; setup -40.4 ps slow, 166.2 ps fast
    [INFO FLW-0978] func: net20813 split, 47 of 93 loads behind eco_split_1 at 108.419 129.872
    [INFO FLW-0981] func: u_core.g_lane[3].u_lane.queue[453]$_DFF_P_/SI delayed by eco_hold_2
    [INFO FLW-0982] func: wires of 105507 nets removed, 4 nets global-routed again
    Took 2172 seconds: detailed_route ... -droute_end_iter 64 -verbose 1
    [INFO FLW-0971] func after: hold 25.4 ps slow, 4.7 ps fast; setup -42.2 ps slow, 164.2 ps fast
    _118353_/B2                           320.00  320.12   -0.12 (VIOLATED)
    [WARNING FLW-0983] func: slew or capacitance misses after the edits, left to the next round
    [INFO FLW-0976] func: round 1 of slew repair, 1 drivers to SLVT, 0 misses left
    [INFO FLW-0971] func after: hold 25.4 ps slow, 4.7 ps fast; setup 3.0 ps slow, 164.2 ps fast
    [INFO FLW-0971] capture after: hold 25.4 ps slow, 4.7 ps fast; setup 3.1 ps slow, 164.2 ps fast
    [INFO FLW-0972] shift: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

The second routing took 36 minutes at 12 threads with 39.5 GB of peak memory and ended clean (42,468 violations
after the first pass, then 6,975, 5,682, 219, 20, 3, 3 and 0), with 806,061 um of wire against 806,089 um after the
first routing. Setup at SS moved by 1.8 ps, which the next func round repaired by Vt swaps. The whole ECO took 67
minutes, against 42 in rows-3.

==========================  =======================  ===========================
figure (flow's extraction)  rows-3 ECO               eco-2
==========================  =======================  ===========================
setup SS, func and capture  +3.0 ps                  +3.0 ps
setup SS, shift             +51.5 ps                 +48.3 ps
hold FF, func and capture   +5.4 ps                  +4.7 ps
hold FF, shift              +8.2 ps                  +9.2 ps
edits                       342 Vt swaps, 2 buffers  308 Vt swaps, 2 buffers
routing after the edits     7 nets, in place         every net, in full
patch shapes                190,122 put back         9 (extraction dropped them)
==========================  =======================  ===========================

Sign-off
--------

``make signoff`` on commit ca60e4d gave SIGNOFF OPEN (not signed off) with 25 checks passed. Slack (54 of 54),
clocks (27 of 27), electrical, IR drop and every netlist check pass, with a worst setup of +3.1 ps at SS and a worst
hold of +6.3 ps at FF. Routing, DRC and LVS failed again, now all over the die:

::

    fail rule/V1.M2.EN.2: 33774 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/M3.S.6: 3984 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail gds/wires: 20 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 29.115 um, ...
    fail rules/Min_Area/M2: 28654 in .../routing/violations.txt ...
    fail rules/Corner_Spacing/M3: 10388 in .../routing/violations.txt ...

These are the figures of rows-3's first sign-off, before the patches stage, so the full routing had not helped.

Cause found
-----------

The database that the ECO's routing round wrote held 9 patch shapes (``RECT`` in the DEF's nets), against 190,207
in the routing stage's database. The same count of 9 came from the routing stage's own database after only
``extract_parasitics`` had run on it in a session (``read_db``, ``extract_parasitics``, ``write_def``). Extraction
re-encodes every wire and leaves the patches out, and the routing round extracted before it wrote its database. The
rounds that only swap Vt read a SPEF and never extract, which is why eco-1 passed DRC. So it was never the routing in
the ECO that dropped the patches, in rows-3 either, and the short M2 path ends that the GDS lost are likely the same
re-encoding's.

Commit 1c010e9 writes the database before the extraction. The full routing of the round is kept.

Sign-off after the fix
----------------------

With commit 1c010e9 the ECO was run again from the same routed database and gave the same edits and figures. The
round's database holds 190,562 patch shapes, and the Vt-swap rounds keep them. ``make signoff`` on commit a7282f0
failed only because nothing failed under the three pending rows for routing, DRC and LVS. With the rows removed,
``make signoff`` on commit 2a7201c gave:

::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  slack        54 of 54 items passed
    PASS  routing      5 of 5 items passed
    SIGNOFF PASS flagtail_tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off run took 17 minutes, then 10 minutes for the flush, clock, SLVT and shift-proof measurements, which all
pass (README, table of targets). Worst slack by mode and corner is in runs/signoff_slack.md.

==========================  ===================  ===================
figure (sign-off)           rows-3               eco-2
==========================  ===================  ===================
verdict                     FAIL, 25 passed      PASS, 28 passed
worst setup, SS             +3.2 ps              +3.1 ps
worst hold, FF              +6.9 ps              +6.3 ps
DRC, routing, LVS           48 markers, 18       none
                            shapes missing
skew, clk_core              52.9 ps              52.3 ps
insertion, clk_core, func   315.8 ps             314.9 ps
wire                        806,105 um           806,062 um
power at TT                 121.3 mW             121.3 mW
IR drop                     2.24%                2.24%
==========================  ===================  ===================
