Clock tree 3: the frozen RTL, controllers beside their pins
============================================================

Commit a350075 (placement 7 of the frozen RTL, with the controllers' gates moved beside their clock pins and the
flow's hold false paths between domains on scan_clk). Command: ``make cts`` in a separate build folder at 8 threads;
40 minutes, 35 of them in timing repair.

The tree builder made 1,684 buffers and 63 delay buffers (cts-2: 1,658 and 87). Setup repair ended at +0.015 ps.
Hold repair started from -203.9 ps and 4,962 endpoints and ended at -82.3 ps with -1.33 ns of hold TNS (cts-2:
-117.6 ps and -9.4 ns), on the scan output of chain 15:

::

        0 | ... | -203.858 | -45593.457 | scan_out[15]
    final | ... |  -82.306 |  -1329.209 | scan_out[15]

The scan outputs are timed against the mean arrival of scan_clk over all flops, which the deep clk_core tree sets,
while chain 15's last flop sits on the short hclk tree.

``make clock-report`` and ``make vt-share`` on this database (placement parasitics, SS):

============  =============  =========================  ============================================
domain        skew           insertion (func, capture)  latest and earliest sink
============  =============  =========================  ============================================
clk_core      117.9 ps       592.2 ps (cts-2: 769.8)    lane 0 active slot, bank 0 macro clock pin
clk_rx        82.5 ps        277.5 ps (cts-2: 399.8)    FIFO macro write clock, rx register resync
hclk          1.1 ps         151.5 ps
============  =============  =========================  ============================================

The skew is the same in all three modes, and the clk_core insertion in shift is 650.4 ps. SLVT cells are 11.0% of
110,053 cells. Moving the controllers' gates took 178 ps off clk_core and 122 ps off clk_rx, which now meets
350 ps, but skew grew. The clk_core clock gates are reached 212 to 344 ps after the pin, and their branches add about
290 ps more to the lane flops, while the bank macros, alone behind their gates, are reached at 474 ps. The tree
builder balances the gated branches only coarsely. Still open: a designed trunk with the gates at its taps, and
the bank macros hung on the same level as the flops.

A scratch tree of the same placement with ``clock_tree_synthesis -balance_levels`` gave the same figures to the
tenth of a picosecond: the tool reports the option as obsolete (CTS-0132).
