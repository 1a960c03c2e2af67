Release 2: sign-off with --release on the eco-3 database
=========================================================

``signoff run signoff/flagtail_tsd.toml --release --out build/signoff/release`` at commit efbe0e5, on the final
database of ``make signoff`` at commit 679d929 (run eco-3), left in the build folder. Commit efbe0e5 adds only the
recorded figures of that run (runs/signoff.csv), which the release run compares with its own. It took 14 minutes and
gave SIGNOFF PASS, the same figures as eco-3. Release 1.0 is tagged ``v1.0`` on commit 679d929.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 24 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        17 of 17 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  crossings    14 of 14 items passed, 115 s
    PASS  gatesim      22 of 22 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 183 s
    PASS  mutants      2 of 2 items passed, 199 s
    PASS  lvs          7 of 7 items passed, 238 s
    PASS  macros       19 of 19 items passed, 254 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  power        5 of 5 items passed, 260 s
    PASS  corners      14 of 14 items passed, 261 s
    PASS  slack        54 of 54 items passed, 261 s
    PASS  drc          3 of 3 items passed, 468 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  clocks       27 of 27 items passed, 597 s
    PASS  exceptions   3 of 3 items passed, 598 s
    PASS  sdc          32 of 32 items passed, 598 s
    PASS  constrained  26 of 26 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 654 s
    PASS  routing      5 of 5 items passed, 696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_throughput_gbps=100.09 synth_cells=96858 die_area_um2=51815 core_area_um2=49828 cell_area_um2=14316 wire_length_um=8.0617e+05 power_mw=121.26 period_ns=0.8889 setup_slack_ns=0.003172 hold_slack_ns=0.005607 timed_endpoints=1.0559e+05 exceptions=36 excepted_endpoints=32788 max_delays_ns=17.947
    SIGNOFF PASS flagtail_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing failed. The faults check is not applicable because the configuration lists no project fault, and rebuilt
because no view is committed.
