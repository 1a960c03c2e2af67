# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![placed block](runs/placed.png)

The picture is the placed block of run placement-7 (`make place` and `make image` at commit a6bafdb, the frozen RTL). Macros are dark grey: the FIFO at the west edge, the four-column context store in the middle and the reorder buffer at the east edge. Registers are coloured by unit: lanes 0 to 3 red, orange, brown and pink, scheduler blue, parser green, reorder buffer and egress purple, aligner and FIFO cyan. Gates are light grey, since flat synthesis keeps unit names only on registers.

## Status

The RTL is frozen (plan, section RTL freeze): the RTL of commit a6bafdb, a die of 277.722 x 186.57 um and a core of 273.402 x 182.25 um. The block is placed within the setup margin, and its clock trees have been built (cts-3), but no layout has been routed to GDS, so the full sign-off run has not been made and the block is not signed off.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | `make bench`, run workload, commit a6bafdb |
| placed setup slack at SS, func, ideal clocks | -44 ps (5% of the period) before RTL freeze | -34.2 ps | placement-7, `make report`, commit a6bafdb |
| setup after the clock tree, flow's figure | no negative slack | +0.015 ps | cts-3, commit a350075 (frozen RTL) |
| hold after the clock tree, flow's figure | no negative slack | -82.3 ps on scan_out[15], TNS -1.33 ns (miss) | cts-3, commit a350075 |
| sign-off in func, shift and capture at SS and FF | SIGNOFF PASS | not yet (needs a routed GDS) | -- |
| constraints of func, shift and capture | sign-off's early checks | all pass (SIGNOFF PARTIAL, as an early run gives) | `make early`, placement-7 |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass | cts-2 (commit 1a0e163, before the freeze), `signoff run --only` on the tree database |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 26 of 30, 20 of 20, 98.6% lines, 98.5% branches | `make verify`, commit a6bafdb |
| chain flush, every chain | pass | 16 of 16 | `make flush-test`, placement-7 |
| skew per fast domain, every mode | 80 ps | clk_core 117.9 ps, clk_rx 82.5 ps (both miss), same in all modes | cts-3, `make clock-report` |
| insertion delay, pin to flop, SS | 350 ps | clk_core 592.2 ps (miss), clk_rx 277.5 ps, hclk 151.5 ps | cts-3, `make clock-report` |
| SLVT share of cells | at most 35% | 11.0% | cts-3, `make vt-share` |
| starting utilization | 56% | 56.86% | placement-7, `make check` |
| global route overflow | none | none, 32.2% of the resources used (the flow's repair reroute had overflowed in route-1) | route-2, commit a350075 |
| detailed routing violations | none | not yet on the frozen RTL; 52,916 after the first pass of route-1 (commit 1a0e163, unfinished) | route-1 |
| static IR drop per rail | 3% | not yet | needs a routed layout |
| placed cells | about 51,000 | 97,483 before clock trees and hold repair (miss) | placement-7 |
| controller pulses | exactly two per capture, none under 45% | pass | `make occ-test` |

Each row names the commit of its run. The RTL and floorplan of the current commit are those of a6bafdb, and its clock-tree and routing settings those of a350075 and b45bd1e. Skew, insertion delay and the SLVT share come from placement parasitics on the clock-tree database of the frozen RTL, and are estimates until the routed layout is measured. The run records under runs/ give the commands and report lines.

## Open items and known weaknesses

- No routed layout, GDS or full sign-off run exists. The frozen RTL is globally routed without overflow (runs/route-2.rst); its detailed routing, the final stages, the hand-off views and `make signoff` are the next work. The route of commit 1a0e163 reached the first pass of detailed routing, with 52,916 violations after 51 minutes, and was not finished (runs/route-1.rst).
- Insertion delay misses 350 ps on clk_core (592.2 ps), and skew misses 80 ps on clk_core and clk_rx. Moving the controllers' gates beside their pins took 178 ps off clk_core, but the trunk, the gates at its taps and the balance between the ungated branch, the lane gates and the bank macros are not yet designed (runs/cts-3.rst).
- Hold after the tree is not fully repaired (-82.3 ps, on the scan outputs, which are timed against the mean scan_clk arrival that the deep clk_core tree sets).
- The cell count misses its target (above) and stands in signoff/pending with the clock figures.
- The chain flush drives every domain from the one scan_clk, so it would not see a chain that mixes domains; the floorplan check covers that. It has no delays, so hold on the scan paths is not simulated.
- OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1. The clock report sets those pins rising by case analysis for the measurement only; the flow's own timing leaves such registers untimed.
- Under a random initial state some RTL assertions (in rob, axis_out, ctx_sched and lane) fire in the first two cycles, because they are guarded only by the synchronised reset. The bench starts from zeros and does not see this.
- Four mutants survive: the rx loss timer's bit 1 after reset, the FIFO read during its read reset, the reorder buffer's write enable on read cycles, and a bank clock gate's test enable stuck at 1. Each changes only state that is overwritten before it is used, or keeps a clock running, and no test has been found that shows it.
- The rotation run prints its throughput but does not check it against 100 Gb/s, and the forward of a context from the save bus is reached only a few times per run.
- The message model's rotation case leaves out a lane holding two queued runs. The protocol models document lists what each model leaves out.
- The capture constraints leave each controller's functional gate enable free and bound `scan_en` to every scan flop's SE pin at 1777.8 ps; their slack is read only by a full timing run.
- The IR-drop feeds assume chip M8 straps 45 um apart over the block (integration notes, Power).

## Test

    make ci

This is what CI runs (`.ci/run` installs the Debian packages it needs first). It checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), parses the documents, runs the clock controller testbench and its broken controllers, takes the flow from synthesis through placement, holds the placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), and flushes every scan chain of the placed netlist (`make flush-test`, with its broken chains), and runs `signoff run --early` on the placed database in all three modes. A clean run of commit d1a3b2d took 50 minutes on this machine, most of it in the flow.

Other targets: `make model` runs the protocol models (outside CI, about 16 minutes), `make units` the synthesis by unit and at five lanes, `make report` the placed timing, `make image` the layout pictures, `make cts`, `make route` and `make final` the later stages, `make clock-report` and `make vt-share` the clock and SLVT measurements (`make measure-test` shows each failing on a bad input), `make handoff` the views for chip integration, and `make signoff` the full sign-off run on the routed layout. The stages after placement take hours and run outside CI.

## Tools

The machine's `signoff` command, which is the project's sign-off, OpenROAD with ORFS ($FLOW_HOME, asap7 platform), Yosys, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), GNU make and Python 3 with docutils.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench and clock controller testbench |
| model/ | reference model (generates tests/cases/) and protocol models |
| constraints/ | SDC for func, shift and capture, by clock and interface |
| flow/ | flow settings and stage scripts (scan, macros, pins, grid, placement, clock tree, routing, ECO) |
| scripts/ | utilization, cells by unit, placed timing, floorplan check, chain flush, clock and SLVT measurements, pictures |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | plan, interface, design review, protocol models, integration notes |
| runs/ | run table, run records and pictures |
