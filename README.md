# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![routed block](runs/rows-3_routed.png)

The picture is the routed block of run rows-3 (`make final` and `make routed-image` at commit 729d5a7). The context store stands in two rows along the north and south edges, banks south and history macros north, in pairs facing each other across vertical channels. The scheduler and the four lanes fill the band between the rows, the FIFO is at the west edge and the reorder buffer at the east. The die is 277.722 x 186.57 um.

## Status

The block is **not signed off**. `make signoff` on commit 729d5a7 (run rows-3, record runs/rows-3.rst, picture runs/rows-3_routed.png) gives SIGNOFF FAIL with 25 checks passed and three failed, routing, drc and lvs. Timing is closed: all 54 slack items (setup, hold, recovery, removal, gating and pulse width) pass in func, shift and capture at SS, TT and FF (worst setup +3.2 ps at SS, worst hold +6.9 ps at FF), and electrical, clocks, corners, power, IR drop and every netlist check pass. The three failures come from the ECO. Its second routing, which added one split buffer and one hold buffer, dropped the router's patch shapes on every net. A later stage puts 190,122 of them back, but the 7 nets that were routed again have none at their new vias, which leaves 35 router-checker markers and 13 DRC markers, all on those nets. In addition, 18 M2 wires, vias or pins of the database are missing from the GDS. The five that sign-off lists are 3 nm M2 pieces with no end extension at path ends that the ECO's second routing wrote. These three items stand in signoff/pending with their figures, and the fix, making the ECO's edits on the global-route database and routing in full, has not been run. The project's own scripts pass on this database (clock skew and insertion, SLVT share, chain flush, capture bounds, four-state reset, controller pulses with routed delays).

## Targets

Figures are from `make signoff` on commit 729d5a7 (run rows-3, record runs/rows-3.rst) unless the row names another run. runs/runs.rst gives every run's commit.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in func, shift and capture at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: routing, drc and lvs fail on the ECO's rerouted nets, the other 25 checks pass (miss) | rows-3, `make signoff` |
| worst setup slack, every mode and corner | no negative slack | +3.2 ps (func and capture, SS), shift +51.5 ps | rows-3, sign-off |
| worst hold slack, every mode and corner | no negative slack | +6.9 ps (func and capture, FF), shift +8.2 ps | rows-3, sign-off |
| clock checks (clock slew at TT at most 60 ps, port registers within the bound of the mean arrival) | pass | 27 of 27 items pass | rows-3, sign-off |
| skew per fast domain, every mode | 80 ps | clk_core 52.9 ps, clk_rx 18.8 ps, the same in every mode | rows-3, `make clock-report` |
| insertion delay, pin to flop, SS | 350 ps | func and capture: clk_core 315.8 ps, clk_rx 238.6 ps, hclk 146.3 ps (shift, not limited: 404.9, 295.3 and 206.2 ps) | rows-3, `make clock-report` |
| slew and capacitance at every pin | within the limits | pass, 19 of 19 items | rows-3, sign-off |
| static IR drop per rail | 3% | 2.24% (15.7 mV), fed as the integration notes describe (estimate, the macros' power is estimated) | rows-3, sign-off |
| routing, DRC and LVS | no violation | 35 router-checker markers, 13 DRC markers in 107 of 532 windows and 18 GDS shapes missing, all from the ECO's second routing (miss) | rows-3, sign-off |
| global route overflow | none | none, 23.04% of the resources used | rows-3, `make grt` |
| SLVT share of cells | at most 35% | 8.99% of 105,358 cells | rows-3, `make vt-share` |
| starting utilization | 56% | 56.88% (sign-off's utilisation of the final layout: 59.64%) | rows-3, `make check` |
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | rows-3, sign-off's bench and goals |
| power, func workload at TT | none set | 121.3 mW (estimate, 68.0 mW of it in the macros) | rows-3, sign-off |
| cells at synthesis | at most 102,000 (the requirements estimate about 51,000 placed; plan, section Size) | 96,858 at synthesis, 105,358 in the final layout | rows-3, sign-off |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass on the final netlist | rows-3, sign-off |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 90% of mutants, every control mutant, 98.6% lines, 98.5% branches | rows-3, sign-off |
| chain flush, every chain | pass | 16 of 16 on the final netlist | rows-3, `make flush` on 6_final.odb |
| capture bounds (second review, case 5) | no negative slack, every scan enable bounded | gate enables +680.0 ps setup (SS) and +56.9 ps hold (FF) at worst, scan_en to 14,325 of 14,325 enables with 932.8 ps to spare | rows-3, `make capture-report` |
| controller pulses on the final netlist with routed delays (exit criterion 2) | exactly two per capture, none under 45% | 18 of 18 captures with two pulses in each controller at SS and FF, narrowest phase 47.2% (clk_core leaf, SS) | rows-3, `make occ-gate` |
| controller pulses, RTL | exactly two per capture, none under 45% | pass, four broken controllers rejected | `make occ-test` in CI |
| four-state reset check | no unknown control output | pass, four cases | `make reset-x` in CI |
| constraints of func, shift and capture | sign-off's early checks | all pass | `make early` in CI |

### Worst slack by mode and corner

Exit criterion 1 of the hand-off. Capture is timed with clk_core at 888.9 ps and clk_rx at 1,280 ps, as in func.

Generated by scripts/slack_table.py from the sign-off run of commit 729d5a7 (FAIL). Slack in ps.

| mode | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|
| func | +3.2 | +114.9 | +157.9 | +28.3 | +16.8 | +6.9 |
| shift | +51.5 | +152.9 | +195.9 | +22.7 | +16.7 | +8.2 |
| capture | +3.2 | +114.9 | +157.9 | +28.3 | +16.8 | +6.9 |

## Closed and open

Closed on this database:

- Setup and hold in every mode and corner, slew and capacitance, the clock checks and the project's clock measurements, on the rows floorplan with the store in north and south rows.
- The clk_core controller's registers sit beside their pin, which took their clock slew from 158.5 ps (rows-1) into the limit.
- The ECO repairs setup by Vt swaps, splits a net that still misses the slew limit, and puts a buffer in front of a scan input that misses hold, routing the touched nets in place. A stage then restores the router's patch shapes.
- CI takes the flow through global placement only and runs its targets four at a time. A clean run of commit b3218cd with an empty HOME took 12 minutes on this machine.
- The hand-off views build with `make handoff`, and exit criteria 1 and 2 are shown on this one database (table above, and `make occ-gate`).

Open, each with its figure and cause (signoff/pending holds the sign-off items):

- Routing, DRC and LVS on the 7 nets that the ECO routed again, and 18 M2 shapes missing from the GDS (signoff/pending). The five of the 18 that sign-off lists are 3 nm M2 pieces with no end extension at path ends, written by the ECO's second routing; the other 13 were not read. The planned fix makes the ECO's edits on the global-route database and runs the router in full, so that its own writer and patches serve every net.
- The controllers' pulse-count registers are on no scan chain. The requirements hold the count in a scan-loaded register, and the block's registers load 2 on scan_clk outside test mode (1 with scan_en high), so a tester can set no other count. The fix needs a new scan insertion and layout.
- The hold of `scan_out[14]` and `scan_out[15]` in shift is set by the mean arrival of scan_clk, which the long clk_core tree sets. The hold stage pads those ports, and a delay on the hclk controller's scan leg, which would fix the cause, has not been made.
- The clk_core trunk routes at the default rule on M4 to M7 like the rest of the tree, not on M6 and M7 at twice the width and spacing, because the global router takes every clock net into one layer range and counted 200 tracks of use for any net with a non-default rule.
- The ECO adds hold buffers only at scan inputs. A hold miss on a functional path of the routed database stops it.
- `signoff run signoff/flagtail_tsd.toml --release` has not been run, since nothing may be open for it, and three items are. No release tag is set.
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

This is what CI runs (`.ci/run` installs the Debian packages it needs first). In its first half, four at a time, it checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), the mutants and coverage, the equivalence proofs of the surviving mutants with their refuted companions, the four-state reset check and its broken copy, parses the documents, runs the clock controller testbench with its four broken controllers, and takes the flow from synthesis through global placement. In its second half it holds the globally placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), flushes every scan chain of its netlist (`make flush-test`, with its broken chains and descriptions), proves the shift constraints' hold exception (`make shift-proof` and `make shift-proof-test`), and runs `signoff run --early` on it in all three modes. At global placement the floorplan check reads the rows, which must stay clear of every macro halo, in place of the cells, which the placer has not yet made legal. A clean run of commit b3218cd with an empty HOME took 12 minutes (702 s) on this machine.

Other targets: `make model` runs the protocol models (outside CI, about 16 minutes), `make units` the synthesis by unit and at five lanes, `make place` the detailed placement and `make report` its timing (or a routed database's, with TIMING_DB, TIMING_SPEF and TIMING_CORNER), `make image` and `make routed-image` the layout pictures, `make cts`, `make grt`, `make route`, `make eco` and `make final` the later stages, `make clock-report`, `make vt-share` and `make capture-report` the clock, SLVT and capture-bound measurements (`make measure-test` and `make capture-test` show each failing on a bad input), `make occ-gate` the clock controllers cut from the final netlist and simulated with routed delays at SS and FF, `make handoff` the views for chip integration, `make slack-table` the slack table above from the last sign-off report, and `make signoff` the full sign-off run on the routed layout. In rows-3, synthesis and placement took 10 minutes, the tree and hold stages 20, global routing with repair 13, detailed routing 34 minutes at 12 threads with 38.6 GB of memory, the ECO 42 minutes and sign-off about 30 minutes, then the flush, clock and SLVT measurements.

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
