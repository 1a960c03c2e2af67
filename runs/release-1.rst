Release 1: sign-off with --release on the eco-2 database
=========================================================

``signoff run signoff/flagtail_tsd.toml --release --out build/signoff/release`` at commit 49e7197, on the final
database of ``make signoff`` at commit 2a7201c (run eco-2), which was left in the build folder. The release run adds
the comparison of the main figures with runs/signoff.csv and takes the same time as a plain run (14 minutes). It gave
SIGNOFF PASS, the same verdict and figures as eco-2.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  bench        17 of 17 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 78 s
    PASS  gatesim      22 of 22 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 221 s
    PASS  mutants      2 of 2 items passed, 238 s
    PASS  crossings    14 of 14 items passed, 250 s
    PASS  lvs          7 of 7 items passed, 300 s
    PASS  electrical   19 of 19 items passed, 337 s
    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  corners      14 of 14 items passed, 340 s
    PASS  slack        54 of 54 items passed, 343 s
    PASS  macros       19 of 19 items passed, 366 s
    PASS  power        5 of 5 items passed, 378 s
    PASS  drc          3 of 3 items passed, 592 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  clocks       27 of 27 items passed, 768 s
    PASS  exceptions   3 of 3 items passed, 768 s
    PASS  sdc          32 of 32 items passed, 769 s
    PASS  rtl          7 of 7 items passed, 773 s
    PASS  constrained  26 of 26 items passed, 782 s
    PASS  routing      5 of 5 items passed, 839 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_gbps=100.09 synth_cells=96858 die_area_um2=51815 core_area_um2=49828 cell_area_um2=14315 wire_length_um=8.0606e+05 power_mw=121.25 period_ns=0.8889 setup_slack_ns=0.003086 hold_slack_ns=0.006325 timed_endpoints=1.0557e+05 exceptions=36 excepted_endpoints=32778 max_delays_ns=17.947
    SIGNOFF PASS flagtail_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing failed. The faults check is not applicable because the configuration lists no project fault, and rebuilt
because no view is committed.
