Route 3: the frozen RTL to GDS, and the first full sign-off run
================================================================

Commit ca8b466 (the frozen RTL a6bafdb with the clock-tree flow of a350075, cts-3, and the route settings of
b45bd1e). Commands: ``make route`` from the saved global route of route-2, ``make final``, then ``make signoff``
(``signoff run signoff/flagtail_tsd.toml --record``, the chain flush on ``6_final.odb``, ``make clock-report`` and
``make vt-share``). Detailed routing ran at 12 threads.

Detailed routing
----------------

Detailed routing took 2 hours 7 minutes, 7 of them in pin access, with 41.6 GB of peak memory, and ended with no
violation. The first pass left 46,734 violations (route-1 at 8 threads: 52,916 in 51 minutes), and the third
repair pass brought them under 300:

======================  ===========  ============
pass                    violations   minutes
======================  ===========  ============
0 (first route)         46,734       33.6
1                       7,615        38.6
2                       6,319        26.8
3                       264          13.8
4                       15           2.1
5 to 7                  4, 4, 0      1.7
======================  ===========  ============

The signal wire is 1,113,003 um long with 1,353,492 vias, and M3 carries the most (334,830 um) ahead of M4
(219,529), M2 (185,845), M5 (177,725), M6 (139,826) and M7 (55,248). Fill, the final report and the GDS merge took
17 minutes.

Sign-off
--------

The run took 34 minutes and ended with ``SIGNOFF FAIL``. Three checks failed, each in all three modes:

::

    FAIL  electrical   1 of 19 items passed, 1016 s
    FAIL  slack        33 of 54 items passed, 1024 s
    FAIL  clocks       18 of 27 items passed, 1868 s
    SIGNOFF FAIL flagtail_tsd (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Everything else passed: lock, design, bench, coverage, mutants, size, structure, crossings, equiv, rtl, gatesim,
placement, macros, grid, routing (no router marker, open or short), drc (107 of 532 windows, none failing), lvs
(metal and vias traced to the cells' pins, since the kit has no LVS deck), power (126.9 mW), ir (2.27%, 15.9 mV
against 3%), corners, parasitics, sdc, constrained, exceptions and goals (100.09 Gb/s). The figures went to
runs/signoff.csv.

Worst slack in ns by mode and corner:

=======  ==========  ==========  ==========  ==========  ==========  ==========
mode     setup SS    hold SS     setup TT    hold TT     setup FF    hold FF
=======  ==========  ==========  ==========  ==========  ==========  ==========
func     -0.511      -0.162      -0.250      -0.196      -0.121      -0.218
shift    -0.480      -0.316      -0.272      -0.256      -0.155      -0.230
capture  -0.511      -0.162      -0.250      -0.196      -0.121      -0.218
=======  ==========  ==========  ==========  ==========  ==========  ==========

Setup at SS misses on 8,311 of 30,025 endpoints. The worst path leaves the scheduler's grant register and crosses
the context store on a four-pin buffer net of 375 um of wire (the pins span 125 um), with 877 ps of slew at the far
buffer and 294 ps in the wire alone:

::

      5    9.6  105.1  106.3  613.3 v u_core.u_sched.grant_active$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
      3   76.8   27.9   46.0  666.6 v place28868/Y (BUFx6f_ASAP7_75t_L)
               877.4  293.6  960.2 v place28867/A (BUFx6f_ASAP7_75t_L)
      2   61.0  683.5  207.2 1485.2 ^ _159348_/Y (OR4x1_ASAP7_75t_SL)
               839.7  180.4 1665.6 ^ place25808/A (BUFx3_ASAP7_75t_L)
                            -511.3   slack (VIOLATED)

Over all 110,145 signal nets the routed wire is 1.33 times the nets' half-perimeter (1,114,333 um against
840,424 um), and 1.41 times over the 4,538 nets of more than 50 um. Of these, 299 nets of at most six pins are more
than twice their half-perimeter, and they are centred on the context store (x 120 to 190 um, y 70 to 117 um). Among
them are the scheduler's bank write data and a leaf net of the history clock with 324 um of wire over 138 um, which
feeds a history macro's clock pin.

The same nets are the electrical failures (1,682 pins over the 320 ps slew limit at SS, two over their capacitance
limit). These nets were buffered only with placement parasitics. The global-route repair is left out of the flow
(route-1), so no repair has seen routed lengths, and the flow's +0.015 ps after the tree did not survive routing.

Hold misses come from three causes. At FF the history macros' clock pins, hung on the leaf net of the nearest flop,
are clocked about 300 ps after the flops that drive their address and write data (-0.218 ns on a history macro's
``wd_in``). In shift, paths between the domains on ``scan_clk`` reach a synchroniser's D pin (-0.316 ns at SS); the
flow treats them as false for hold, the sign-off constraints of shift do not. Chain 15's scan output still misses by
84 ps.

The clocks check fails on port skew (the registers at clk_core ports are up to 154 ps from the mean arrival, against
44 ps) and on eight lane flops' clock slew at TT (146.8 ps against 60).

The project's own measurements on the routed database:

=======================  ==================================  ===========================================
figure                   routed (make clock-report, SPEF)    cts-3 (placement parasitics)
=======================  ==================================  ===========================================
clk_core skew            302.7 ps                            117.9 ps
clk_rx skew              90.4 ps                             82.5 ps
hclk skew                2.4 ps                              1.1 ps
clk_core insertion, SS   765.8 ps (shift 813.1)              592.2 ps (shift 650.4)
clk_rx insertion, SS     279.6 ps                            277.5 ps
hclk insertion, SS       147.2 ps                            151.5 ps
SLVT share               11.01% of 110,053 cells             11.0%
=======================  ==================================  ===========================================

The latest clk_core sink is a history macro's clock pin (765.8 ps) and the earliest another (463.1 ps), so the skew
is set by the macro pins' own wires from the leaf nets. The chain flush passed on the final netlist (16 chains,
14,325 flops) once the flush bench had a model of the controllers' ICGx3 gates. ``make handoff`` wrote the LEF, the
slow and fast timing views (each in a session of its own, with no input driving cell) and copied the GDS, netlist,
SPEF, constraints and chain description.

Open after this run
-------------------

- Setup, slew and capacitance on the long nets across the context store: repair with routed or global-route
  parasitics, and the cause of the detours.
- Hold at the history macros and skew: the macro clock pins need a designed feed (cts-4 gives each its own buffer).
- Hold between domains on ``scan_clk`` in shift, and chain 15's output.
- The ECO stage (``make eco``) is written but has not been run.
