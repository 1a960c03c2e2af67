# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![routed block](runs/eco-3_routed.png)

The picture is the routed block of run eco-3 (`make final` and `make routed-image` at commit 679d929). The context store stands in two rows along the north and south edges, banks south and history macros north, in pairs facing each other across vertical channels. The scheduler and the four lanes fill the band between the rows, the FIFO is at the west edge and the reorder buffer at the east. The die is 277.722 x 186.57 um.

## Status

The block is **signed off**. `make signoff` on commit 679d929 gives SIGNOFF PASS with 28 checks passed (frozen, antenna, rebuilt, levels, faults and record not applicable), and the project's own scripts pass on the same database: clock skew and insertion, SLVT share, chain flush, the shift exception's proof, capture bounds and the controller pulses with routed delays. The database is rows-3's routed layout with the ECO of eco-3, which also puts the controllers' capture count registers on the scan chains (records runs/rows-3.rst and runs/eco-3.rst). Its synthesis, placement, tree and routing stages were built from an empty build folder at commit 97d4bac and are unchanged since (each stage reruns only when its inputs' content changes), and the ECO and final stages ran at commits 3eadc82 and 679d929 (the last ECO round, added in 679d929, was run with the stage's own commands on the database of the first four). `signoff run signoff/flagtail_tsd.toml --release` on the same database gives SIGNOFF PASS with 29 checks passed, the comparison with the recorded figures among them (frozen, antenna, rebuilt, levels and faults not applicable; record runs/release-2.rst). Release 1.0 is tagged `v1.0` on commit 679d929. The `make signoff` run of that commit did not start from an empty build folder: it reused the stages whose inputs' content had not changed, as described above. Later commits change only documents and run records.

## Targets

Figures are from `make signoff` on commit 679d929 (run eco-3, record runs/eco-3.rst) unless the row names another run. runs/runs.rst gives every run's commit.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in func, shift and capture at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | eco-3, `make signoff` |
| worst setup slack, every mode and corner | no negative slack | +3.2 ps (func and capture, SS), shift +51.6 ps | eco-3, sign-off |
| worst hold slack, every mode and corner | no negative slack | +5.6 ps (shift and capture, FF), func +7.4 ps | eco-3, sign-off |
| clock checks (clock slew at TT at most 60 ps, port registers within the bound of the mean arrival) | pass | 27 of 27 items pass | eco-3, sign-off |
| skew per fast domain, every mode | 80 ps | clk_core 53.9 ps, clk_rx 18.5 ps, the same in every mode | eco-3, `make clock-report` |
| insertion delay, pin to flop, SS | 350 ps | func and capture: clk_core 316.4 ps, clk_rx 238.8 ps, hclk 147.2 ps (shift, not limited: 406.4, 295.2 and 206.3 ps) | eco-3, `make clock-report` |
| slew and capacitance at every pin | within the limits | pass, 19 of 19 items | eco-3, sign-off |
| static IR drop per rail | 3% | 2.24% (15.7 mV), fed as the integration notes describe (estimate, the macros' power is estimated) | eco-3, sign-off |
| routing, DRC and LVS | no violation | none (DRC on 107 of 532 windows; 53,434 markers in rules that stock blocks also break are not judged) | eco-3, sign-off |
| global route overflow | none | none, 23.04% of the resources used | rows-3, `make grt` (unchanged since) |
| SLVT share of cells | at most 35% | 8.93% of 105,368 cells | eco-3, `make vt-share` |
| starting utilization | 56% | 56.88% (sign-off's utilisation of the final layout: 59.64%) | rows-3, `make check`; eco-3, sign-off |
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | eco-3, sign-off's bench and goals |
| power, func workload at TT | none set | 121.3 mW (estimate, 68.0 mW of it in the macros) | eco-3, sign-off |
| cells at synthesis | at most 102,000 (the requirements estimate about 51,000 placed; plan, section Size) | 96,858 at synthesis, 105,368 in the final layout | eco-3, sign-off |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass on the final netlist | eco-3, sign-off |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 90% of mutants, every control mutant, 98.6% lines, 98.5% branches | eco-3, sign-off; `make mutant-proofs` for the three survivors |
| chain flush, every chain | pass | 16 of 16 on the final netlist, count registers included | eco-3, `make flush` on 6_final.odb |
| capture bounds (second review, case 5) | no negative slack, every scan enable bounded | gate enables +681.4 ps setup (SS) and +56.1 ps hold (FF) at worst, scan_en to 14,331 of 14,331 enables (the count registers' among them) with 920.0 ps to spare | eco-3, `make capture-report` |
| controller pulses on the final netlist with routed delays (exit criterion 2) | exactly two per capture, none under 45% | 18 of 18 captures with two pulses in each controller at SS and FF, the count shifted in from the chains, narrowest phase 47.1% (clk_core leaf, SS) | eco-3, `make occ-gate` |
| controller pulses, RTL | exactly two per capture, none under 45% | pass, four broken controllers rejected | `make occ-test` in CI |
| four-state reset check | no unknown control output | pass, four cases | `make reset-x` in CI |
| constraints of func, shift and capture | sign-off's early checks | all pass | `make early` in CI |

### Worst slack by mode and corner

Exit criterion 1 of the hand-off. Capture is timed with clk_core at 888.9 ps and clk_rx at 1,280 ps, as in func.

Generated by scripts/slack_table.py from the sign-off run of commit 679d929 (PASS). Slack in ps.

| mode | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|
| func | +3.2 | +116.3 | +159.6 | +29.1 | +17.4 | +7.4 |
| shift | +51.6 | +154.0 | +197.0 | +23.5 | +13.4 | +5.6 |
| capture | +3.2 | +116.3 | +159.6 | +27.0 | +13.4 | +5.6 |

## Closed and open

Closed on this database:

- Sign-off in func, shift and capture at SS, TT and FF, with every check passing, on the rows floorplan with the store in north and south rows.
- The clk_core controller's registers sit beside their pin, which took their clock slew from 158.5 ps (rows-1) into the limit.
- The ECO repairs setup by Vt swaps, splits a net that still misses the slew limit, and puts a buffer in front of an input that misses hold. A round that adds a buffer routes the whole block again and writes its database before extracting, since extraction re-encodes every wire without the router's patch shapes, which was the cause of rows-3's routing, DRC and LVS failures (record eco-2).
- The controllers' capture count registers are on the scan chains, at the ends of clk_core chains 4 and 0, added by the ECO's first round (record eco-3). The tester loads the count with every shift, and the controller testbench on the final netlist shifts it in (a broken copy with the chain ends inverted gives one pulse in every controller).
- CI takes the flow through global placement only and runs its targets four at a time. A clean run of commit 679d929 with an empty HOME took 11 minutes (662 s) on this machine.
- The hand-off views build with `make handoff`, and exit criteria 1 and 2 are shown on this one database (table above, and `make occ-gate`).

Open, each with its figure and cause:

- The count registers join the chains in the ECO on the routed database rather than at stitching, with five delay buffers at each join for the 60 ps by which the chain end is clocked ahead of them in shift. Counts other than 2 are simulated only on the RTL.
- The hold of `scan_out[14]` and `scan_out[15]` in shift is set by the mean arrival of scan_clk, which the long clk_core tree sets. The hold stage pads those ports, and a delay on the hclk controller's scan leg, which would fix the cause, has not been made.
- The clk_core trunk routes at the default rule on M4 to M7 like the rest of the tree, not on M6 and M7 at twice the width and spacing, because the global router takes every clock net into one layer range and counted 200 tracks of use for any net with a non-default rule.
- The views are built and not committed, so the sign-off configuration lists no [[rebuilt]] view.
- Three of the 30 mutants survive in sign-off's run. `make mutant-proofs` (SymbiYosys, in CI, about a minute) proves each equivalent to the RTL, and `make mutant-proofs-test` shows four mutants of the same lines that are not equivalent refuted by counterexamples:
  - The rx loss timer's bit 1 inverted (`u_rx_regs.loss_timer[1]`), proved by PDR on rx_regs with the aligner that drives its loss count. At the ports of rx_regs alone it is not equivalent, since a loss count in the first cycle after the reset, which the aligner (reset with the timer) cannot give, tells the two apart.
  - The FIFO read enabled during its read reset, proved by k-induction with the invariant that every register matches except the RAM read data and `read_loss` while `read_pending` is low.
  - The write enable of reorder buffer macro 1 stuck at 1, proved by k-induction at the buffer's ports. It assumes that no lane write finds its pair flag set, which is the buffer's own assertion and holds in every testbench run but is not proved. The parser's bound on outstanding sequence numbers that it rests on is proved on the parser: at most 1,020, because the parser's room flag is registered (the margin to the 1,027 at which macro 1's slot is written again is 7).
  - The macros are stand-ins that store nothing and return a free word on each read, the same word in both copies for the same address and cycle while both have written that address alike. This covers every content. The reorder buffer's proof needs the macro's read-before-write order, and fails with a write-first stand-in.
- Sign-off notes that the false path inside one clock at constraints/shift.sdc line 36 needs the project's proof. Shift hold between domains is declared false there on the scan flops' D pins, and `make shift-proof` proves it exact: under the shift constraints' case analysis SE is at 1 on every scan flop that the exception names, and those are the flops of the chain description (in CI on the globally placed database, and after sign-off on the routed one; `make shift-proof-test` shows it failing on a cut enable).
- The chain flush drives every domain from the one scan_clk and has no delays, so hold on the scan paths is not simulated. That no chain mixes domains is held by the floorplan check.
- OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1. The clock report, the ECO and the hold stage set those pins rising by case analysis.
- Under a random initial state some RTL assertions (in rob, axis_out, ctx_sched and lane) fire in the first two cycles, because they are guarded only by the synchronised reset. The testbench starts from zeros and does not see this.
- The forward of a context from the save bus is reached only a few times per run. The message model's rotation case leaves out a lane holding two queued runs.
- The IR-drop feeds assume chip M8 straps 45 um apart over the block (integration notes, Power). DRC ran on a sample of 107 of the die's 532 windows, and markers in rules that stock blocks also break are not judged by sign-off.
- The SRAM macros are the kit's fakeram models with typical timing views, no layout and estimated power, so power, IR drop and every arc through a macro are estimates.

## Hand-off

`make handoff` builds, from the final database, the merged GDS, the abstract LEF, Liberty for func at SS and at FF (one corner a session, from an SDC without the driving cell), the final netlist, the routed SPEF, the three mode SDC files and the traced scan-chain description, in build/flow/handoff. None of them is committed. The integration notes (doc/integration.rst) describe the pins, clocks, test, resets, power feed, views and every known weakness for the chip team.

## Test

    make ci

This is what CI runs (`.ci/run` installs the Debian packages it needs first). In its first half, four at a time, it checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), the mutants and coverage, the equivalence proofs of the surviving mutants with their refuted companions, the four-state reset check and its broken copy, parses the documents, runs the clock controller testbench with its four broken controllers, and takes the flow from synthesis through global placement. In its second half it holds the globally placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), flushes every scan chain of its netlist (`make flush-test`, with its broken chains and descriptions), proves the shift constraints' hold exception (`make shift-proof` and `make shift-proof-test`), and runs `signoff run --early` on it in all three modes. At global placement the floorplan check reads the rows, which must stay clear of every macro halo, in place of the cells, which the placer has not yet made legal. A clean run of commit 679d929 with an empty HOME took 11 minutes (662 s) on this machine.

Other targets: `make model` runs the protocol models (outside CI, about 16 minutes), `make units` the synthesis by unit and at five lanes, `make place` the detailed placement and `make report` its timing (or a routed database's, with TIMING_DB, TIMING_SPEF and TIMING_CORNER), `make image` and `make routed-image` the layout pictures, `make cts`, `make grt`, `make route`, `make eco` and `make final` the later stages, `make clock-report`, `make vt-share` and `make capture-report` the clock, SLVT and capture-bound measurements (`make measure-test` and `make capture-test` show each failing on a bad input), `make occ-gate` the clock controllers cut from the final netlist and simulated with routed delays at SS and FF (`make occ-gate-test` with its four broken copies), `make handoff` the views for chip integration, `make slack-table` the slack table above from the last sign-off report, and `make signoff` the full sign-off run on the routed layout. In rows-3, synthesis and placement took 10 minutes, the tree and hold stages 20, global routing with repair 13, detailed routing 34 minutes at 12 threads with 38.6 GB of memory, the ECO 113 minutes in eco-3 (two full routings of 38 minutes in it) and its last round 6 and sign-off 17 minutes, then the flush, clock, SLVT and shift-proof measurements, about 10 minutes.

## Tools

The machine's `signoff` command, which is the project's sign-off, OpenROAD with ORFS ($FLOW_HOME, asap7 platform), Yosys, Verilator, Icarus Verilog 13 (the clock controller benches with routed delays), SymbiYosys with Yices and ABC (the mutant proofs), KLayout, rumur (for `make model`), ImageMagick (for `make routed-image`), GNU make and Python 3 with docutils.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench, clock controller testbenches, chain flush and four-state reset benches |
| model/ | reference model (generates tests/cases/) and protocol models |
| constraints/ | SDC for func, shift and capture, by clock and interface |
| flow/ | flow settings and stage scripts (scan, macros, pins, grid, placement, clock tree, hold by mode, routing, ECO, views) |
| tests/ | testbench cases generated by the reference model (cases/), equivalence proofs of the surviving mutants (equiv/) |
| scripts/ | utilization, cells by unit, placed timing, floorplan check, chain flush, clock, SLVT and capture measurements, shift exception proof, scan description, slack table, pictures |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | plan, interface, design review, protocol models, integration notes |
| runs/ | run table, run records, sign-off figures and pictures |
