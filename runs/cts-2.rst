Clock tree 2: first tree of the lane-gate change
================================================

Commit 1a0e163 (placement 6), with the flow of commit d483e46. Command: ``make cts`` in a separate build folder at
8 threads; 54 minutes, 49 of them in timing repair.

The tree builder found 17 clock nets and built 1,658 buffers and 87 delay buffers. The ungated clk_core branch has
8,869 sinks and each lane gate about 1,400. The six macro clock pins held out of the tree joined leaf nets near them.
Setup repair with propagated clocks went from -43.2 ps to +0.08 ps. Hold repair did not finish:

::

    [INFO RSZ-0046] Found 5847 endpoints with hold violations.
            0 | ... | -407.098 | -68665.289 | u_core_bridge.u_request_sync.stage_1$_DFF_P_/D
        final | ... | -117.601 |  -9435.132 | u_core_bridge.u_request_sync.stage_1$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst hold endpoints are D inputs timed on scan_clk from one domain's tree into another's, which never capture
in any mode, because the flow leaves scan_en free. Commit a67e76c adds hold false paths between the domains'
registers once the trees stand, with the reason in the constraint file. On this database that moved the worst hold
from -154.6 ps to -65.4 ps and hold TNS from -37.4 ns to -21.6 ns (placement parasitics, both corners).

``make clock-report`` and ``make vt-share`` on this database (placement parasitics, SS):

============  ==============  ==============  ====================================
domain        skew (func)     insertion       latest and earliest sink
============  ==============  ==============  ====================================
clk_core      91.5 ps         769.8 ps        lane 0 shadow slot, scheduler fetch
clk_rx        72.8 ps         399.8 ps        FIFO macro write clock, aligner
hclk          1.1 ps          188.3 ps
============  ==============  ==============  ====================================

Skew is the same in shift and capture, and insertion in shift is 722.2 ps on clk_core. SLVT cells are 9.9% of
115,737. The clk_core path at SS shows where the insertion goes: 101 ps from the pin through two root buffers, 233
ps through the controller, whose ICGx1 and OR2x2 stood apart with four repair buffers between them, 130 ps in five
delay buffers that balance the ungated branch against the gated ones, and 235 ps in seven tree levels. Commit
a350075 places each controller's gates beside their clock pin and sizes them up; the tree levels and the balance
against the lane gates remain to be designed.

The netlist checks of sign-off ran on this database (``signoff run --only structure,crossings,equiv,rtl,gatesim``
with a configuration that names it): all five passed, with 14 of 14 crossing items. The timing checks need a
routed layout and stopped at extraction.
