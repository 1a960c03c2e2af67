Placement 5: atom count in the parser, lane gate from registers
===============================================================

Commit 4fe6679. Command: ``make place`` in a separate build folder, stopped during setup repair.

The atom count saturation, mask and population count moved from the lanes' decode loop into the parser, and the
lanes' queues and head registers moved to the free clock. Repair after placement started from -194.8 ps (placement 4:
-307 ps) and then stalled on the lanes' queue and head registers:

::

       Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
         0* | ... | -194.789 |   -10355.7 |  -281809.0 |   3613 | u_core.g_lane\[3\].u_lane.head_entry\[67\]$_DFF_P_/D
       460* | ... |  -66.273 |    -4296.4 |  -117693.7 |   3613 | u_core.g_lane\[3\].u_lane.head_entry\[41\]$_DFF_P_/D
       940* | ... |  -61.798 |    -3993.3 |   -84577.1 |   3613 | u_core.g_lane\[1\].u_lane.record\[11\]$_SDFFCE_PN0P_/D

These endpoints are written from the parser's release: the 16:1 read mux of the parser's packet queue, the lane
choice and the wires to all four lanes in one cycle. The run was stopped, and the parser's two queue heads became
registers loaded with the entries that will stand at the read pointer once the cycle's pops and pushes are done
(commit 1a0e163). The bench's cycle behaviour is unchanged.
