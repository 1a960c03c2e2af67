Runs
====

Placed timing is at SS in func with the flow's constraints, ideal clocks and placement parasitics. TNS counts
failing endpoints. Later stages give the flow's own figures after their repair, with propagated clocks.

===========  ========  =================================  ========  ========  ======  ==========  ======  ===========================
run          commit    stage reached                      WNS (ps)  TNS (ns)  hold    overflow    DRC     area
===========  ========  =================================  ========  ========  ======  ==========  ======  ===========================
placement-1  1c6ed28   placement, no setup repair         -481.1    -1461.3   --      --          --      96,123 cells synth., 55.8%
placement-2  cd57e17   placement, repair stopped          -149.9    -144.9    --      --          --      97,991 cells synth., 56.7%
placement-3  af41a0b*  placement                          -72.2     -14.1     --      --          --      not recorded
placement-4  af41a0b   placement                          -66.5     -19.3     --      --          --      97,137 cells synth., 56.6%
cts-1        d483e46   clock tree, repair stopped         -160.7    -11.6     --      --          --      not recorded
placement-5  4fe6679   placement, repair stopped          -61.8     -4.0      --      --          --      not recorded
placement-6  1a0e163   placement                          -13.6     -0.03     --      --          --      100,803 cells synth., 57.6%
placement-7  a6bafdb   placement                          -34.2     -1.53     --      --          --      96,771 cells synth., 56.9%
cts-2        1a0e163   clock tree                         +0.08     --        -117.6  --          --      not recorded
route-1      1a0e163   global route with repair, stopped  --        --        --      3 (repair)  --      33.4% of routing resources
cts-3        a350075   clock tree                         +0.015    --        -82.3   --          --      110,053 cells
route-2      a350075   global route                       --        --        --      0           --      32.2% of routing resources
route-1      1a0e163   detailed route, first pass         --        --        --      0           52,916  1,158,483 um of wire
route-3      ca8b466   GDS and sign-off, routed timing    -511.3    -943.6    -316.2  0           0       1,113,003 um of wire
cts-4        d36a9d2   clock tree, designed trunk         -0.298    --        +15.0   --          --      105,738 cells
rows-1       be6a43b   global route with repair           +0.137    0.0       +15.0   0           --      105,114 cells, 23.0% used
rows-2       be6a43b   global route with repair           +0.206    0.0       +15.0   0           --      104,557 cells, 24.4% used
rows-1       be6a43b   detailed route                     -60.1     -6.33     +2.7    0           0       805,224 um of wire
eco-1        5e22155   ECO by Vt swaps, func to shift     -0.0      --        +2.7    0           0       427 Vt swaps
rows-3       729d5a7   detailed route                     -40.4     --        -0.4    0           0       806,089 um of wire
rows-3       729d5a7   ECO, patches and sign-off          +3.2      --        +6.9    0           0       342 Vt swaps, 2 buffers
eco-2        ca60e4d   ECO routed in full, sign-off       +3.1      --        +6.3    0           38,491  308 Vt swaps, 2 buffers
eco-2        2a7201c   ECO written before extraction,     +3.1      --        +6.3    0           0       308 Vt swaps, 2 buffers
                       SIGNOFF PASS
release-1    49e7197   sign-off --release on eco-2        +3.1      --        +6.3    0           0       308 Vt swaps, 2 buffers
                       database, SIGNOFF PASS
eco-3        ec1a86a   count registers on chains,         +3.1      --        +5.6    0           0       equiv, rtl, gatesim fail
                       sign-off FAIL
eco-3        3eadc82   chains taken off at the port,      -19.7     -0.04     +5.6    0           0       3 gate enables miss
                       sign-off FAIL
eco-3        679d929   last func round, SIGNOFF PASS      +3.2      --        +5.6    0           0       284 Vt swaps, 4 buffers
release-2    efbe0e5   sign-off --release on eco-3        +3.2      --        +5.6    0           0       284 Vt swaps, 4 buffers
                       database, SIGNOFF PASS
rows-4       f5ab7d0   global route with repair           +0.060    0.0       +15.0   0           --      97,254 cells synth., 22.3% used
rows-4       f5ab7d0   detailed route                     -38.9     --        +0.7    0           0       781,179 um of wire
rows-4       f5ab7d0   ECO and sign-off, SIGNOFF PASS     +3.1      --        +1.1    0           0       136 Vt swaps, 1 buffer
rows-5       5339984   global route with repair           +0.072    0.0       +15.0   0           --      96,422 cells synth., 23.0% used
rows-5       5339984   detailed route                     -34.5     --        -0.4    0           0       804,174 um of wire
rows-5       5a81e92   ECO and sign-off, FAIL             +3.3      --        -1.7    0           0       148 Vt swaps, 4 buffers
rows-5       b6cee35   hold stage and sign-off, PASS      +3.3      --        +1.3    0           0       153 Vt swaps, 4 buffers
release-3    028e9f8   sign-off --release on rows-5,      +3.3      --        +1.3    0           0       153 Vt swaps, 4 buffers
                       SIGNOFF PASS
rows-6       360d4b7   global route with repair           +0.006    0.0       +15.0   0           --      96,696 cells synth., 22.4% used
rows-6       360d4b7   detailed route                     -48.6     --        +2.0    0           0       784,608 um of wire
rows-6       52309d0   ECO, stopped in the shift round    -43.6     --        -6.1    0           0       3 nets split, 5 Vt swaps
rows-7       61b4782   global route with repair           +0.005    0.0       +15.0   0           --      96,105 cells synth., 23.5% used
rows-7       61b4782   detailed route                     -49.1     --        +6.3    0           0       822,959 um of wire
rows-7       0abd755   ECO, setup not closed              -35.7     --        +2.7    0           0       4 nets split, 594 Vt swaps
rows-8       834aa8b   global route with repair           +0.037    0.0       +15.0   0           --      96,105 cells synth., 24.2% used
rows-8       834aa8b   detailed route                     -55.8     --        -1.9    0           0       845,419 um of wire
rows-8       1207ca6   ECO with setup sizing              +3.8      --        +1.6    0           0       1,140 resized, 39 buffers, 16 swaps
rows-8       d237176   hold stage and sign-off, FAIL      +3.8      --        +7.2    0           10      5 overlaps, 10 shorts, 2 LVS
rows-9       89f0f1b   global route with repair           +0.037    0.0       +15.0   0           --      96,105 cells synth., 24.2% used
rows-9       89f0f1b   detailed route                     -55.8     --        -1.9    0           0       845,419 um of wire
rows-9       89f0f1b   ECO with setup sizing              +3.1      --        +1.9    0           0       1,142 resized, 39 buffers, 19 swaps
rows-9       89f0f1b   hold stage and sign-off, PASS      +3.1      --        +7.3    0           0       108,894 cells in the layout
===========  ========  =================================  ========  ========  ======  ==========  ======  ===========================

\* without the counter change of that commit. The figures of placement-2, placement-3, cts-1 and placement-5 come from
the last line of the repair log that was read, before detailed placement; the other placements from ``make report``.
The clock-tree rows give the flow's setup and hold after its repair, with placement parasitics. The route-3 row gives
sign-off's worst setup and its TNS at SS in func, and the worst hold of any mode and corner (shift, SS). The rows-1
and rows-2 rows give the flow's figures after its global-route repair, with the merged constraints and global-route
parasitics. The second rows-1 row and
the eco-1 row give the worst setup at SS and hold at FF of the three modes on the extracted parasitics, before and
after the ECO. The first rows-3 row gives the same for its routed database, and the second sign-off's worst setup
and hold over every mode and corner, as do the eco rows. The DRC figure of eco-2 counts sign-off's DRC markers in its
sampled windows, all from the patch shapes that extraction had dropped. The rows-4 rows were built from an empty build folder
with the flow inputs of commit f5ab7d0, before that commit was made (it changed only the synthesis stamp's rule). The rows-5 rows were
built in one clean checkout from an empty build folder, the ECO with the fix of commit cbd7122 and the hold stage of
commit b6cee35 (record rows-5). The rows-6 rows were built by one ``make signoff`` in a clean checkout from an empty build
folder, started at commit 360d4b7; the detailed-route row gives the first ECO round's reading before its edits (func,
SS and FF), and the ECO row capture's reading after the third round and the shift round's hold at FF (record
rows-6). The rows-7 rows were built by ``make signoff`` in a clean
checkout from an empty build folder, started at commit 61b4782 and run again in the same checkout at commit 0abd755
after the ECO fixes, reusing synthesis to routing; the detailed-route row gives the first ECO round's reading before
its edits, and the ECO row the capture round's reading after the rounds (record rows-7). The rows-8 rows were built in one clean checkout from an
empty build folder with the flow inputs of commit 834aa8b up to detailed routing; the first ECO round ran at commit
dc37ef2 and the later rounds by hand at commit 1207ca6 after the second round's script fault, and ``make signoff``
then reused the stage. The detailed-route row gives the first round's reading before its edits, and the ECO row the
last func round's reading (record rows-8). The rows-9 rows were built by one uninterrupted ``make signoff`` in a clean checkout of commit 89f0f1b from
an empty build folder; the detailed-route row gives the first ECO round's reading before its edits, the ECO row the last
func round's reading, and the last row sign-off's worst setup and hold (record rows-9).
