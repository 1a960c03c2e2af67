ECO 1: rounds by mode on the routed rows-1 database
===================================================

Flow of commit 5e22155 on the routed database of rows-1 (5_3_fillcell.odb). Command: ``make eco`` (12 threads). A
round reads one mode's own constraints at SS and FF on parasitics extracted from the routed wires, first func, then
capture, then shift, each on the result of the one before.

Failed attempts
---------------

The first version repaired in one session and routed the changes in place: ``global_route -start_incremental``,
``repair_timing``, ``detailed_placement``, the wires of every touched net destroyed, ``global_route
-end_incremental`` and ``detailed_route``.

1. ``repair_timing -setup`` took func from -60.1 to -27.7 ps with 104 resizes and then stopped the session:

   ::

       [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place20660/Y' and net 'net20659' at
       grid (176985, 102885): found route to 1 pins, expected 34

   Setting the parasitics source to placement, then skipping buffering, cloning and the last pass, gave the same
   error at the same net. With buffer removal skipped too the repair finished at +0.1 ps (443 Vt swaps and 17 sizes
   up).
2. That run then found none of the 1,048 touched nets still routed, and the detailed router's first pass counted
   1,561,673 violations at 30% with 44 of 47 GB of memory in use, so it was stopped. A probe on the same database
   showed that ``remove_fillers``, locking the cells, ``global_route -start_incremental`` and an odb
   ``swapMaster`` between Vt flavours each keep all 105,269 routed nets, so the wires are lost inside the repair,
   whose undo of a rejected move goes through the database journal.

Fix
---

A round now has two sessions. The first extracts, reports and, where setup fails, lets ``repair_timing`` choose Vt
swaps alone (``-sequence vt_swap``, every other move skipped) and writes them to a list. The second reads the routed
database again, applies the list with ``swapMaster``, checks that every routed net keeps its wires and reports the
slack on the same parasitics, since a swap between flavours keeps the footprint, the pins and the wires. A round
that would need new wires (hold buffers, slew or capacitance repair) stops with its figures, since the flow has no
working incremental route on a routed database yet.

Result
------

::

    [INFO FLW-0971] func before: hold 23.9 ps slow, 2.7 ps fast; setup -60.1 ps slow, 149.2 ps fast
    [INFO RSZ-0051] Resized 414 instances: 0 up, 0 up match, 0 down, 414 VT
    [INFO FLW-0975] func: 414 Vt swaps chosen
    [INFO FLW-0974] func: 414 Vt swaps applied, 105269 routed nets kept
    [INFO FLW-0971] func after: hold 23.9 ps slow, 2.7 ps fast; setup 0.1 ps slow, 149.2 ps fast
    [INFO FLW-0972] capture: routed database meets setup, hold, slew and capacitance, no repair
