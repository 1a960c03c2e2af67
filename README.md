# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![routed block](runs/routed.png)

The picture is the routed block of run route-3 (`make final` and `make routed-image` at commit ca8b466, the frozen RTL with the clock trees of cts-3), taken from the final report's routing view. Macros are the pale green blocks: the FIFO at the west edge, the four-column context store in the middle and the reorder buffer at the east edge. The placed block with its units coloured is in runs/placed.png (placement-7).

## Status

The RTL is frozen (plan, section RTL freeze): the RTL of commit a6bafdb, a die of 277.722 x 186.57 um (51,815 um2) and a core of 273.402 x 182.25 um. The frozen RTL is detail-routed to GDS with no routing violation, and the full sign-off run has been made on it in func, shift and capture at SS, TT and FF (route-3). It fails slack, clocks and electrical, so the block is not signed off. Those failures stand in signoff/pending with their causes.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in func, shift and capture at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical fail in every mode, the other 25 checks pass | route-3, `make signoff`, commit ca8b466 |
| worst setup slack by mode (SS) | no negative slack | func -511.3 ps, shift -480.4 ps, capture -511.3 ps (miss) | route-3, sign-off |
| worst hold slack by mode | no negative slack | func -217.7 ps (FF), shift -316.2 ps (SS), capture -217.7 ps (FF) (miss) | route-3, sign-off |
| skew per fast domain, every mode | 80 ps | routed: clk_core 302.7 ps, clk_rx 90.4 ps (miss), the same in all modes; designed trunk before routing: 42.9 ps and 37.3 ps | route-3, `make clock-report` on 6_final.odb; cts-4, commit d36a9d2 |
| insertion delay, pin to flop, SS | 350 ps | routed: clk_core 765.8 ps (miss), clk_rx 279.6 ps, hclk 147.2 ps; designed trunk before routing: 342.4 ps, 232.3 ps, 151.6 ps | route-3; cts-4, commit d36a9d2 |
| static IR drop per rail | 3% | 2.27% (15.9 mV), fed as the integration notes describe | route-3, sign-off |
| routing, DRC and LVS | no violation | none (the router's checker, 107 of 532 DRC windows, LVS traced to the cells' pins) | route-3, sign-off |
| global route overflow | none | none, 32.2% of the resources used | route-2, commit a350075 |
| SLVT share of cells | at most 35% | 11.01% of 110,053 cells | route-3, `make vt-share` |
| starting utilization | 56% | 56.86% (sign-off's utilisation of the final layout: 60.46%) | placement-7, `make check` |
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | route-3, sign-off's bench and goals |
| power, func workload at TT | none set | 126.9 mW | route-3, sign-off |
| placed cells | about 51,000 | 110,053 after clock trees and hold repair (miss) | route-3, sign-off |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass on the final netlist | route-3, sign-off |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 27 of 30, 20 of 20, 98.6% lines, 98.5% branches | route-3, sign-off |
| chain flush, every chain | pass | 16 of 16 on the final netlist | route-3, `make flush` on 6_final.odb |
| placed setup slack at SS, func, ideal clocks | -44 ps before RTL freeze | -34.2 ps | placement-7, `make report`, commit a6bafdb |
| constraints of func, shift and capture | sign-off's early checks | all pass | `make early`, placement-7 |
| controller pulses | exactly two per capture, none under 45% | pass | `make occ-test` |

Each row names its run, and runs/runs.rst gives each run's commit. The routed figures come from commit ca8b466. Since then the clock-tree stage has been replaced by the designed trunk of cts-4 (commit d36a9d2, merged after route-3), which meets the skew and insertion limits with placement parasitics but has not been routed, so no routed figure above belongs to the current flow's tree.

## Open items and known weaknesses

- Routed setup misses by 511 ps at SS, with 1,682 pins over the slew limit. The worst nets cross the context store, for example a buffer net of 375 um of wire whose pins span 125 um. Those nets were buffered with placement parasitics only, since the flow's global-route repair is left out after its reroute overflowed (route-1), and no repair has yet seen routed lengths (runs/route-3.rst).
- Routed hold misses by 218 ps at the history macros, whose clock pins hang on the leaf nets of nearby flops and are clocked about 300 ps after them, and by 316 ps in shift between domains on `scan_clk`, which the flow treats as false for hold and sign-off's shift constraints do not. Chain 15's scan output misses by 84 ps.
- The routed tree of cts-3 has 302.7 ps of clk_core skew and 765.8 ps of insertion, set by the macro clock pins' own wires, and sign-off's port skew and clock slew items fail with it. The designed trunk of cts-4 gives each macro clock pin its own buffer and meets both limits before routing (insertion by 7.6 ps only), but its trunk nets have no routing layers or rules of their own yet, and it is not routed.
- The ECO stage (`make eco`) is written but has not been run, and is not in the chain to the final stage.
- The cell count misses its target (above).
- The chain flush drives every domain from the one scan_clk, so it would not see a chain that mixes domains; the floorplan check covers that. It has no delays, so hold on the scan paths is not simulated.
- OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1. The clock report sets those pins rising by case analysis for the measurement only; the flow's own timing leaves such registers untimed.
- Under a random initial state some RTL assertions (in rob, axis_out, ctx_sched and lane) fire in the first two cycles, because they are guarded only by the synchronised reset. The bench starts from zeros and does not see this.
- Three of the 30 mutants survive in sign-off's run, and each is equivalent to the RTL at the ports, so no test can catch it. Three more (and one control mutant) were set aside by sign-off, among them a bank clock gate's test enable stuck at 1, which had survived in earlier runs. The three survivors are these.
  - The rx loss timer's bit 1 inverted (`u_rx_regs.loss_timer[1]`). After a loss the timer then reads 13, 14, 15, 12, 9, 10, 11, 8, 5, 6, 7, 4, 1, 2, 3 and 0 in place of 15 down to 0, so bit 3, which is the loss flag, and the return to zero fall in the same cycles. It differs only in the first two cycles after the rx reset, when it reads 2 and 3 in place of 0. No loss can start the timer then, because `loss_count` is reset with it and its next value needs a word registered after the reset.
  - The FIFO read enabled during its read reset (`~read_reset` stuck at 1 in `u_fifo.read_enable`). The reset holds the pointers, `read_pending` and the queue count whatever the enable, so the extra reads change only the RAM read data and `read_loss`. These enter the prefetch queue only in a cycle with `read_pending` set, and that flag is set only by a read outside the reset, which loads both again at the same edge.
  - The write enable of reorder buffer macro 1 stuck at 1 (`u_core.u_rob.u_ram_1.we`). The macro is enabled without a write only while `read_now` holds off every lane write, so the extra write puts zeros at `read_address`, the beat released in the cycle before. The read of that cycle returns the old word, since the macro reads before it writes, and the beat's pair flags were cleared at its release. Its address is next written for sequence numbers 1024 later, and the parser keeps fewer than 1024 outstanding because it stops above 1012 (Flagtail-TSD plan, Module boundaries). That write therefore comes after the zeros and replaces all 128 bits before the beat is read again.
  - These are written arguments. For the first two an equivalence run with sby was also made on the unit alone, outside the repository, and is not kept; the third rests on the argument alone.
- The forward of a context from the save bus is reached only a few times per run. The rotation run checks its throughput against 100 Gb/s.
- The message model's rotation case leaves out a lane holding two queued runs. The protocol models document lists what each model leaves out.
- The capture constraints leave each controller's functional gate enable free and bound `scan_en` to every scan flop's SE pin at 1777.8 ps. Capture was timed in full in route-3, and its worst setup and hold paths are the functional ones of func.
- The IR-drop feeds assume chip M8 straps 45 um apart over the block (integration notes, Power). DRC ran on a sample of 107 of the die's 532 windows, and 52,731 markers in 16 rules that stock blocks also break were not judged by sign-off.

## Test

    make ci

This is what CI runs (`.ci/run` installs the Debian packages it needs first). It checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), parses the documents, runs the clock controller testbench and its broken controllers, takes the flow from synthesis through placement, holds the placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), and flushes every scan chain of the placed netlist (`make flush-test`, with its broken chains), and runs `signoff run --early` on the placed database in all three modes. A clean run of commit 9d36601 took 41 minutes on this machine, most of it in the flow.

Other targets: `make model` runs the protocol models (outside CI, about 16 minutes), `make units` the synthesis by unit and at five lanes, `make report` the placed timing (or a routed database's, with TIMING_DB, TIMING_SPEF and TIMING_CORNER), `make image` and `make routed-image` the layout pictures, `make cts`, `make grt`, `make route`, `make eco` and `make final` the later stages, `make clock-report` and `make vt-share` the clock and SLVT measurements (`make measure-test` shows each failing on a bad input), `make handoff` the views for chip integration, and `make signoff` the full sign-off run on the routed layout. The stages after placement take hours and run outside CI. In route-3, detailed routing took 2 hours 7 minutes at 12 threads with 41.6 GB of memory, the final stages 17 minutes and the sign-off run 34 minutes.

## Tools

The machine's `signoff` command, which is the project's sign-off, OpenROAD with ORFS ($FLOW_HOME, asap7 platform), Yosys, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), ImageMagick (for `make routed-image`), GNU make and Python 3 with docutils.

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
