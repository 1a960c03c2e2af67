Placement 2: head register and parallel release lookup
======================================================

Commit cd57e17 with setup repair added after placement (``flow/resize.tcl`` with ``-repair_tns 100``). Command:
``make place``. The run was stopped during repair.

Synthesis gave 97,991 cells and 14,192 flops, and the floorplan measured 56.7%. At the start of repair the worst
slack was -295.7 ps (against -481.1 ps in placement 1). Repair reached -149.9 ps after 3,300 moves in 15 minutes and
then only lowered the total, so the run was stopped.

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -295.663 |   -30736.7 |  -728831.1 |   5961 | u_core.g_lane\[3\].u_lane.record\[42\]
    3301* |      41 |    2040 |      203 |     31 |   216 |    +0.1% | -149.943 |   -14630.7 |  -144903.2 |   5961 | u_core.g_lane\[3\].u_lane.record\[46\]

The path that repair could not shorten ran from the lane's head register through the 48-bit timestamp adder into the
record register, with the carry mapped as a chain of MAJ and OA21 gates (about 540 ps for the adder alone). The
same adder fed the timestamp accumulator of the active slot.

Fix for the next run: the timestamp sum is formed from six 8-bit blocks, each computed for both carries in, with the
carry only selecting between them. The repair was limited to 10% of the failing endpoints (``-repair_tns 10``) to
bound its run time.
