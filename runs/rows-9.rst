Rows-9: the present RTL laid out and signed off by one make signoff
====================================================================

The RTL is that of rows-7 and rows-8. Rows-8 met setup and hold after routing, but its ECO's first round left the
five controller count registers, which the round swaps to their wider scan twins, locked where the plain flops had
stood, so sign-off failed on placement, routing and LVS. The round's setup repair now locks again only the cells
that it unlocked itself, marks no cell dont_touch and removes no buffer, so the count registers' twins and the
buffers of the round's own edits stay movable and sizable, and the round runs check_placement after legalization,
which stops it before routing when a cell overlaps another.

Command: ``make signoff`` in one clean checkout of commit 89f0f1b from an empty build folder, 8 threads and 12 for
detailed routing and the ECO, uninterrupted. Nothing was run by hand in the checkout or its build folder before the
command ended.

Placement, tree and global route
--------------------------------

Synthesis, placement, the tree, the hold stages by mode and global routing repeat rows-8 exactly (their inputs are
the same, at a fixed thread count): 96,105 cells by synthesis's report, 56.83% at the floorplan, global routing with
no overflow, 24.17% of the routing resources and 1,039,234 um of wire.

XXX
Stage times, from the logs' dates: synthesis and floorplan 7 minutes, placement 22, the tree 14, the hold stages
by mode 24, global routing with repair 19, detailed routing 68 minutes at 12 threads (38.5 GB peak) ending clean, the
ECO 141 minutes, the hold stage 8, the final stage 8, the sign-off command 35 and the own
checks 18.

ECO
---

The first round (func, with the count registers' joins) chose the same edits as in rows-8: 4 Vt swaps, the count
registers on the chains, one net over the slew aim split, one input under 2 ps of hold at FF delayed. Its apply
session then ran the setup repair on the choosing session's extraction, which took the worst setup from -55.8 ps to
+4.1 ps by resizing 1,142 cells (1,006 of them Vt swaps), inserting 39 buffers and cloning 4 gates, with no buffer
removed. Legalization moved the new and resized cells, the count registers' twins and the edits' buffers, and
check_placement passed before the round routed the block again in full (60 minutes, 41.5 GB peak, clean)::

    [INFO FLW-0971] func before sizing: hold 19.3 ps slow, 1.2 ps fast; setup -55.8 ps slow, 212.7 ps fast
    [INFO FLW-0971] func sized: hold 19.3 ps slow, 1.2 ps fast; setup 4.1 ps slow, 212.7 ps fast
    [INFO FLW-0987] func: setup repair resized 122 cells and added 43
    [INFO FLW-0979] func: 1 nets split and 1 inputs delayed, 109077 routed nets
    [INFO FLW-0971] func after: hold 20.1 ps slow, 1.9 ps fast; setup -3.5 ps slow, 211.5 ps fast

(FLW 987 counts resizes other than Vt swaps, and added cells with the edits' own buffers.) The second func round
chose 15 Vt swaps for +3.1 ps; capture and shift found nothing to repair::

    [INFO FLW-0971] func after: hold 20.1 ps slow, 1.9 ps fast; setup 3.1 ps slow, 211.5 ps fast
    [INFO FLW-0972] capture: routed database meets setup by 3 ps, hold, slew and capacitance, no repair
    [INFO FLW-0972] shift: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

The last func round found nothing to repair. The hold stage slowed the drivers of two ingress inputs under its 6 ps
margin by one Vt flavour and left setup where the rounds had left it. ``u_align.data_in[56]`` stayed at +4.9 ps at FF,
since no driver within four cells has a slower flavour::

    [INFO FLW-0992] 2 Vt swaps chosen for hold, worst setup 3.1 ps (3.1 ps before them)
    [INFO FLW-0971] func after: hold 25.0 ps slow, 4.9 ps fast; setup 3.1 ps slow, 211.5 ps fast

Sign-off
--------

The final stage wrote the GDS, and ``make signoff`` ran the sign-off command (35 minutes), which gave SIGNOFF PASS
with 29 checks passed, placement, routing and LVS among them::

    PASS  placement    4 of 4 items passed, 64 s
    PASS  lvs          7 of 7 items passed, 707 s
    PASS  slack        54 of 54 items passed, 732 s
    PASS  clocks       27 of 27 items passed, 1532 s
    PASS  routing      5 of 5 items passed, 1700 s
    PASS  faults       1 of 1 items passed, 296 s
    figures: bench_throughput_gbps=100.09 synth_cells=96089 ... wire_length_um=8.4572e+05 power_mw=120.49
             period_ns=0.8889 setup_slack_ns=0.003103 hold_slack_ns=0.007264
    SIGNOFF PASS flagtail_tsd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup path runs from ``u_core.u_rob.release_beat[1]`` to ``u_core.u_rob.pair_written[156]`` (+3.1 ps at SS,
func and capture), and the worst hold path from the input ``rx_data[56]`` to ``u_align.data_in[56]`` (+7.3 ps at FF),
the input whose driver had no slower flavour for the hold stage. Sign-off read that input 2.4 ps better than the hold
stage's extraction (+4.9 ps).

Every own check that ``make signoff`` runs after the command passed on the same database, and the command exited
with 0 after 18 minutes of them::

    FLUSH PASS
    clock report: pass  (skew clk_core func 52.1 ps, insertion clk_core func 327.2 ps)
    slvt 10.00% of 108894 cells limit 35% pass
    shift hold proof: pass, SE at 1 on 14352 of 14352 scan flops and on 6 count registers
    scan_en SS 14358 of 14358 enables, worst 893.7 ps pass
    capture report: pass
    RESET-X PASS: 4 cases with 4 loop patterns each
    OCC PASS
    OCC TEST PASS: the testbench rejects 4 broken controllers
    OCC GATE PASS  (SS and FF, 18 of 18 captures with two pulses, narrowest phase 46.9%)
    MUTANT PROOFS PASS: 3 mutants equivalent to the RTL, 1 guarantee proved
    make signoff rc=0

They are the chain flush (16 chains), the clock report, the SLVT share, the shift proof, the capture report, the
controller pulses on the final netlist at SS and FF, the floorplan check, the four-state reset check, the controller
testbench with its broken copies and the mutant proofs.

==========================  ======================================  ======================================
figure                      rows-5 (RTL before the mends)           rows-9
==========================  ======================================  ======================================
verdict                     PASS, 28 passed                         PASS, 29 passed
worst setup, SS             +3.3 ps (func and capture)              +3.1 ps (func and capture)
worst hold, FF              +1.3 ps (func and capture)              +7.3 ps (func and capture)
cells at synthesis          96,422                                  96,105 (sign-off's count 96,089)
cells in the final layout   104,517                                 108,894
skew, clk_core              66.7 ps                                 52.1 ps
insertion, clk_core, func   332.9 ps                                327.2 ps
SLVT share                  9.98%                                   10.00%
wire                        804,193 um                              845,719 um
power at TT                 120.8 mW                                120.5 mW
IR drop                     2.25% (15.8 mV)                         2.24% (15.7 mV)
utilisation (sign-off)      59.49%                                  60.14%
==========================  ======================================  ======================================

The routed picture is runs/rows-9_routed.png (``make routed-image``'s recipe on this run's final database).

What is open
------------

Not run on this database: ``make handoff`` (the views), counts of 0, 1 and 3 on the final netlist, hold of the scan
paths in a simulation with delays, and a release run (``signoff run --release``). The global route estimate remains
about 50 ps better than extraction on the worst paths, so the ECO's first round carries the setup repair and routes
the block again in full.
