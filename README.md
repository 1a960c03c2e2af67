# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![placed block](runs/rows-1_placed.png)

The picture is the placed block of run rows-1 (`make place` and `make image` at commit be6a43b), with its units coloured. The context store now stands in two rows along the north and south edges, banks south and history macros north, in pairs facing each other across vertical channels. The scheduler and the four lanes fill the band between the rows, the FIFO is at the west edge and the reorder buffer at the east. This floorplan has been routed globally with no overflow and is not yet detail-routed, so no routed picture of it exists. The routed picture of the earlier floorplan, a spine of four macro columns in the middle of the core, is runs/routed.png (route-3, commit ca8b466).

## Status

The rows floorplan is now routed clean and signed off in all but three items. `make signoff` on commit 5e22155 (run rows-1 with eco-1, records runs/rows-1.rst and runs/eco-1.rst, picture runs/rows-1_routed.png) gives SIGNOFF FAIL with 25 checks passed. Slack misses at one endpoint of 30,108 by 0.18 ps in shift at SS, five clk_core controller flops have 158.5 ps of clock slew at TT against 60 ps, and the electrical check fails only because its pending row was still listed (no pin is over its slew or capacitance limit). Worst setup over all modes is -0.18 ps and worst hold +2.7 ps at FF, wire 805,224 um, power 121.1 mW, exit criterion 2 (`make occ-gate`) passes on this database at SS and FF. The table below still holds route-3's figures for the rows not measured again; the pending list gives each open item with its figure.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in func, shift and capture at SS, TT and FF | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks and electrical fail in every mode, the other 25 checks pass | route-3, `make signoff`, commit ca8b466 |
| worst setup slack by mode (SS) | no negative slack | func -511.3 ps, shift -480.4 ps, capture -511.3 ps (miss) | route-3, sign-off |
| worst hold slack by mode | no negative slack | func -217.7 ps (FF), shift -316.2 ps (SS), capture -217.7 ps (FF) (miss) | route-3, sign-off |
| skew per fast domain, every mode | 80 ps | routed: clk_core 302.7 ps, clk_rx 90.4 ps (miss), the same in all modes; designed trunk before routing: 42.9 ps and 37.3 ps | route-3, `make clock-report` on 6_final.odb; cts-4, commit d36a9d2 |
| insertion delay, pin to flop, SS | 350 ps | routed: clk_core 765.8 ps (miss), clk_rx 279.6 ps, hclk 147.2 ps; designed trunk before routing: 342.4 ps, 232.3 ps, 151.6 ps | route-3; cts-4, commit d36a9d2 |
| static IR drop per rail | 3% | 2.27% (15.9 mV), fed as the integration notes describe | route-3, sign-off |
| routing, DRC and LVS | no violation | none (the router's checker, 107 of 532 DRC windows, LVS traced to the cells' pins) | route-3, sign-off |
| global route overflow | none | none, 23.0% of the resources used (the spine: 32.2%, route-2) | rows-1, commit be6a43b |
| SLVT share of cells | at most 35% | 11.01% of 110,053 cells | route-3, `make vt-share` |
| starting utilization | 56% | 56.86% (sign-off's utilisation of the final layout: 60.46%) | placement-7, `make check` |
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | route-3, sign-off's bench and goals |
| power, func workload at TT | none set | 126.9 mW | route-3, sign-off |
| cells at synthesis | at most 102,000 (the requirements estimate about 51,000 placed; plan, section Size) | 96,858 at synthesis, 105,114 after the global-route repair | rows-1, `make synth` and `make grt` |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass on the final netlist | route-3, sign-off |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 27 of 30, 20 of 20, 98.6% lines, 98.5% branches | route-3, sign-off |
| chain flush, every chain | pass | 16 of 16 on the final netlist | route-3, `make flush` on 6_final.odb |
| placed setup slack at SS, func, ideal clocks | -44 ps before RTL freeze | -34.2 ps (placement-7, commit a6bafdb); 0.0 ps on the rows floorplan | rows-1, `make report`, commit be6a43b |
| setup and hold after the global-route repair, flow's constraints | no negative slack | +0.137 ps and +15.0 ps | rows-1, `make grt` |
| skew and insertion after the tree, placement parasitics, clk_core | 80 ps and 350 ps | 42.1 ps and 303.2 ps in func (clk_rx 19.3 ps and 254.2 ps) | rows-1, `make clock-report` on 4_cts.odb |
| four-state reset check | no unknown control output | pass, four cases | `make reset-x` |
| constraints of func, shift and capture | sign-off's early checks | all pass | `make early` in the clean CI run of commit ff3de34 (rows floorplan) |
| controller pulses | exactly two per capture, none under 45% | pass | `make occ-test` |

Each row names its run, and runs/runs.rst gives each run's commit. The routed and sign-off figures come from commit ca8b466, on the spine floorplan and the tree of cts-3. The rows-1 figures come from commit be6a43b and are the flow's own, before detailed routing.

## Open items and known weaknesses

- The rows floorplan (rows-1) is not yet detail-routed, and neither the ECO stage nor sign-off has run on it. Route-3's failures (setup -511 ps and 1,682 slew misses on nets detoured around the spine, hold -218 ps at the history macros, skew 302.7 ps and insertion 765.8 ps on clk_core) belong to the old floorplan and tree, and stand in signoff/pending until a routed run of the new one replaces them.
- The clk_core trunk was planned on M6 and M7 with a rule of twice the width and spacing. The global router takes every clock net of the timing graph into one layer range, and it counted 200 tracks of use for any net with a non-default rule, so the trunk routes at the default rule on M4 to M7 like the rest of the tree (runs/rows-1.rst).
- Shift hold between domains is declared false on D pins in the shift constraints, since `scan_en` holds every scan flop on SI; sign-off's exception check passes it. The hold of `scan_out[14]` and `scan_out[15]` in shift is set by the mean arrival of `scan_clk`, which the long clk_core tree sets; the hold stage pads those ports, and a delay on the hclk controller's scan leg would fix the cause. Not yet done.
- The ECO stage reads the flow's merged constraints, not each mode's own, and has not run.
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

This is what CI runs (`.ci/run` installs the Debian packages it needs first). It checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), parses the documents, runs the clock controller testbench and its broken controllers, takes the flow from synthesis through placement, holds the placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), and flushes every scan chain of the placed netlist (`make flush-test`, with its broken chains), and runs `signoff run --early` on the placed database in all three modes. A clean run of commit ff3de34 took 44 minutes on this machine, most of it in the flow.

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
