Release 3: sign-off with --release on the rows-5 database
=========================================================

``signoff run signoff/flagtail_tsd.toml --release --out build/signoff/release3`` at commit 028e9f8, on the final
database of ``make signoff`` at commit b6cee35 (run rows-5), left in the build folder of the same checkout. Commit
028e9f8 adds only documents and the recorded figures of that run (runs/signoff.csv), which the release run compares
with its own. It took 17 minutes and gave SIGNOFF PASS with 29 checks, the record check among them, with the figures
of rows-5.

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  bench        18 of 18 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  crossings    15 of 15 items passed, 176 s
    PASS  mutants      2 of 2 items passed, 251 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  parasitics   3 of 3 items passed, 379 s
    PASS  electrical   19 of 19 items passed, 379 s
    PASS  slack        54 of 54 items passed, 389 s
    PASS  lvs          7 of 7 items passed, 390 s
    PASS  corners      14 of 14 items passed, 390 s
    PASS  gatesim      24 of 24 items passed, 410 s
    PASS  power        5 of 5 items passed, 453 s
    PASS  macros       19 of 19 items passed, 511 s
    PASS  ir           2 of 2 items passed, 699 s
    PASS  drc          3 of 3 items passed, 721 s
    PASS  rtl          7 of 7 items passed, 904 s
    PASS  clocks       27 of 27 items passed, 1019 s
    PASS  sdc          32 of 32 items passed, 1020 s
    PASS  exceptions   3 of 3 items passed, 1020 s
    PASS  constrained  26 of 26 items passed, 1032 s
    PASS  routing      5 of 5 items passed, 1052 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS flagtail_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
