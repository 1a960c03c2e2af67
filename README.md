# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![routed block](runs/rows-5_routed.png)

The picture is the routed block of run rows-5 (`make final` in a clean checkout from an empty build folder, last with the flow inputs of commit b6cee35, and the recipe of `make routed-image`). The context store stands in two rows along the north and south edges, banks south and history macros north, in pairs facing each other across vertical channels. The scheduler and the four lanes fill the band between the rows, the FIFO is at the west edge and the reorder buffer at the east. The die is 277.722 x 186.57 um.

## Status

The RTL of this commit is **not signed off**. Its layout run rows-8 (record runs/rows-8.rst) closed the setup that rows-7 missed: the flow now holds each stage of a buffer tree to 16 loads, and an ECO round that routes the block again also sizes and buffers on setup paths with the routed parasitics, which took the routed setup at SS from -55.8 ps to +3.8 ps. `make signoff` then reached the sign-off command, which gave SIGNOFF FAIL on placement, routing and LVS (setup +3.8 ps and hold +7.2 ps passed in every mode and corner): the new repair step had locked the five count registers, whose wider scan twins the same round had just swapped in, on top of their neighbours, so they overlap them in the routed layout, with 10 shorts on M1 beside them. Commit d237176 mends the step and stops such a round on a placement check, but the layout has not been run again with it. The bench has a new test for a resync in an idle gap (`resync_gap`), and sign-off's faults check plants the aligner fault that it catches.

The last signed-off database is run rows-5 (record runs/rows-5.rst), of the RTL two changes back (commit b6cee35): `make signoff` gave SIGNOFF PASS with 28 checks passed, and every own check that it runs after the command passed on the same database. The release run (`signoff run --release`, record runs/release-3.rst) at commit 028e9f8 on it gave SIGNOFF PASS with 29 checks. Release 1.0 (record runs/release-2.rst, commit 679d929) is the design before the mends of rows-4 and rows-5. runs/signoff.csv holds the figures that `signoff run --record` wrote on rows-8 (setup +3.8 ps, hold +7.2 ps, 120.5 mW), whose sign-off failed.

## Targets

Layout figures are from `make signoff` on commit b6cee35 (run rows-5, record runs/rows-5.rst), the RTL two changes back, unless the row names rows-8 or another command. No layout of the present RTL has passed sign-off. Simulation, mutant, coverage and reset-check figures are of the present RTL. runs/runs.rst gives every run's commit.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in func, shift and capture at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | rows-5, `make signoff` |
| worst setup slack, every mode and corner | no negative slack | +3.3 ps (func and capture, SS), shift +45.7 ps | rows-5, sign-off |
| worst hold slack, every mode and corner | no negative slack | +1.3 ps (func and capture, FF), shift +8.5 ps | rows-5, sign-off |
| clock checks (clock slew at TT at most 60 ps, port registers within the bound of the mean arrival) | pass | 27 of 27 items pass | rows-5, sign-off |
| skew per fast domain, every mode | 80 ps | clk_core 66.7 ps, clk_rx 23.5 ps, the same in every mode | rows-5, `make clock-report` |
| insertion delay, pin to flop, SS | 350 ps | func and capture: clk_core 332.9 ps, clk_rx 242.8 ps, hclk 148.9 ps (shift, not limited: 422.4, 306.9 and 212.9 ps) | rows-5, `make clock-report` |
| slew and capacitance at every pin | within the limits | pass, 19 of 19 items | rows-5, sign-off |
| static IR drop per rail | 3% | 2.25% (15.8 mV), fed as the integration notes describe (estimate, the macros' power is estimated) | rows-5, sign-off |
| routing, DRC and LVS | no violation | none (DRC on 107 of 532 windows; 52,779 markers in 15 rules that stock blocks also break are not judged) | rows-5, sign-off |
| global route overflow | none | none, 22.98% of the resources used (rows-8: none, 24.17%) | rows-5, `make grt` |
| setup and hold, present RTL | no negative slack | sign-off's slack check passes in every mode and corner (54 of 54 items); after the hold stage the flow read setup +3.8 ps at SS and hold +4.6 ps at FF. Sign-off's own figures: setup +3.8 ps, hold +7.2 ps. Sign-off fails on placement (five overlapping count registers), routing and LVS | rows-8, `make signoff` |
| SLVT share of cells | at most 35% | 9.98% of 104,517 cells | rows-5, `make vt-share` |
| starting utilization | 56% | 56.85% (sign-off's utilisation of the final layout: 59.49%) | rows-5, `make check` and sign-off |
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s, also on the present RTL | rows-5, sign-off's bench and goals; `make bench` |
| power, func workload at TT | none set | 120.8 mW (estimate, 67.8 mW of it in the macros) | rows-5, sign-off |
| cells at synthesis | at most 102,000 (the requirements estimate about 51,000 placed; plan, section Size) | 96,422 at synthesis, 104,517 in the final layout (rows-8: 96,105 by synthesis's report) | rows-5, sign-off |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass on the final netlist | rows-5, sign-off |
| mutants and coverage, present RTL | 26 of 30, 14 of 20, 90% lines and branches | 28 of 30 (93.3%), 20 of 20 control mutants, 98.5% lines, 98.3% branches | `make verify`; `make mutant-proofs` for the two survivors |
| planted faults, present RTL | each fails the bench entry that it names | 1 of 1: the aligner's resync fault (a held packet kept at a resync in a gap) fails `resync_gap` | `make faults` (also in CI), and rows-8 sign-off |
| chain flush, every chain | pass | 16 of 16 on the final netlist, count registers included | rows-5, `make flush` on 6_final.odb |
| capture bounds (second review, case 5) | no negative slack, every scan enable bounded | gate enables +673.9 ps setup (SS) and +58.4 ps hold (FF) at worst, scan_en to 14,366 of 14,366 enables (the count registers' among them) with 966.9 ps to spare | rows-5, `make capture-report` |
| controller pulses on the final netlist with routed delays (exit criterion 2) | exactly two per capture, none under 45% | 18 of 18 captures with two pulses in each controller at SS and FF, the count shifted in from the chains, narrowest phase 47.0% (clk_core leaf, SS) | rows-5, `make occ-gate` |
| controller pulses, RTL | exactly two per capture, none under 45% | pass, four broken controllers rejected | rows-5, `make occ-test` (also in CI) |
| four-state reset check, present RTL | no unknown control output | pass, four cases with four power-up patterns of the handshake loops each | `make reset-x` (also in CI) |
| constraints of func, shift and capture | sign-off's early checks | all pass | `make early` in CI |

### Worst slack by mode and corner

Exit criterion 1 of the hand-off. Capture is timed with clk_core at 888.9 ps and clk_rx at 1,280 ps, as in func.

Generated by scripts/slack_table.py from the sign-off run of commit b6cee35 (PASS). Slack in ps.

| mode | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|
| func | +3.3 | +122.5 | +178.2 | +7.8 | +6.3 | +1.3 |
| shift | +45.7 | +161.0 | +221.0 | +36.1 | +21.3 | +8.5 |
| capture | +3.3 | +122.5 | +178.2 | +24.9 | +13.4 | +1.3 |

## Closed and open

Closed on the rows-5 database (RTL before the per-domain command fields):

- Sign-off in func, shift and capture at SS, TT and FF, with every check passing, on the rows floorplan with the store in north and south rows, after the mends of rows-4 and the STATUS mend.
- STATUS bits 0 and 1 and the refusal of new rx and core accesses follow each domain's own synchronised reset through a synchroniser on hclk. After rx and core resets released before hresetn, STATUS reads 0 and the far registers answer from the third edge (test `hresetn_last`), and after a reset while hclk is stopped from the first edge after it runs again (`hclk_stopped`). Both tests fail on the RTL of rows-4.
- A hold stage after the ECO rounds slows, by one Vt flavour, the driver of every input under 6 ps of hold at FF, which keeps every wire. It took the two ingress inputs that sign-off read 1.7 and 1.5 ps short, where the rounds saw +0.7 and +0.9 ps, to +1.3 and +1.6 ps (record rows-5).
- A reset pulse of any length acts in every domain that its reset acts on, or in none, and neither FIFO side resets alone, so no word is read twice (test `reset_pulses`, single pulses and close pairs). The first word written after any hunt carries a loss mark, so a short address after it is unsynced (`hunt_mark`). PAD or SYNC fill no longer holds the last beat of a burst back (`pad_fill`). Each of the three tests fails on the RTL before the mend.
- `make signoff` runs every own check that the targets table cites and fails when one fails, and the ECO stage's stamp covers the file that defines its rounds.
- The clk_core controller's registers sit beside their pin, which took their clock slew from 158.5 ps (rows-1) into the limit.
- The ECO repairs setup by Vt swaps, splits a net that still misses the slew limit, and puts a buffer in front of an input that misses hold. A round that adds a buffer routes the whole block again and writes its database before extracting, since extraction re-encodes every wire without the router's patch shapes, which was the cause of rows-3's routing, DRC and LVS failures (record eco-2).
- The controllers' capture count registers are on the scan chains, at the ends of clk_core chains 5 and 2, added by the ECO's first round (records eco-3 and rows-5). The tester loads the count with every shift, and the controller testbench on the final netlist shifts it in (a broken copy with the chain ends inverted gives one pulse in every controller).
- CI takes the flow through global placement only and runs its targets four at a time.
- Exit criteria 1 and 2 are shown on this one database (table above, and `make occ-gate`). `make handoff` last ran on the rows-4 database (commit 343224e, 4 minutes, the scan description tracing 16 chains and 14,362 flops) and has not been run on rows-5.

Closed on the present RTL, in simulation, proof, model, CI and the rows-8 layout, without a passing sign-off:

- Each far register domain answers every request exactly once, at the first edge at which it sees it, carrying the access out when it is out of reset and refusing it in reset, and its acknowledge has no reset. An access that ends with ERROR at a far reset has no effect, a read in flight at a far reset returns the value at the answer, and no reset of either side makes an acknowledge rise twice (design review S3, S11). The far resets' hand-overs to hclk and the ready flag are gone. `reset_pulses`, `hclk_stopped`, `stopped_far_clock` and `far_reset_slow` check the rule at the ports, and the hand-over's stale acknowledge is shown by the handshake model, whose 14 mutants (among them a bridge acknowledge cleared by its own reset) each report their error.
- A write whose data phase hresetn cuts before its data is taken never starts, and one cut later is carried out with its own data (S8). The write data is taken at the first data-phase edge, and the handshake starts at the third edge while the synchronised hresetn is high. `hresetn_data` sweeps hresetn over a write to RX_CTRL and to CORE_CTRL with the master's reset value on hwdata, and 64 of its 96 cases fail on the RTL before the mend.
- The crossing FIFO's reset handshakes: the acknowledge follows the request with no reset, so a core reset during an rx reset's hand-over no longer lets the next one-cycle rx reset leave the read side unreset (S12). The reset hand-over model checks that every reset of one side is handed to the other, and its mutant with the acknowledge cleared by the destination's reset, the RTL before the mend, fails with three resets.
- No handshake starts in the time-out cycle (S10). No test reaches that cycle, and the handshake model lets the time-out fire at any edge, so this rests on the start condition alone.
- The four-state reset check loads the four handshake loops, which have no reset by design, with four power-up patterns 20 ns into the first reset, every other flop starting unknown, and passes in 16 runs; each loop left unknown fails it (design review S13).
- The ECO's slew repair aims at 288 ps of the 320 ps limit and splits every net over that aim in a round that routes anyway, so rows-7 routed the block again once, where rows-6 did three times. The shift hold stage's 15 ps margin on the scan_out ports left scan_out[12] at +5.5 ps at FF after routing, where rows-6 read -6.1 ps. The rounds and the hold stage slow the drivers of an output port that misses hold (not needed in rows-7).
- A resync written in an idle gap drops a packet held without its partner, and no record appears that the stream did not carry (`resync_gap`, six cases at rated clocks and with clk_rx at 20 ns). The test fails on a copy whose aligner keeps the held packet at such a resync, and sign-off's faults check plants that fault from tests/cases/faults in every run and in CI.
- Setup after routing: each stage of a buffer tree is held to 16 loads, and an ECO round that routes the block again also sizes and buffers on setup with the routed parasitics. In rows-8 this took the first round's routed setup at SS from -55.8 ps to -0.0 ps after its routing and +3.8 ps after Vt swaps, and sign-off's slack check passes in every mode and corner. The hold stage now stops only when its own swaps lower setup, so a miss left by the rounds reaches sign-off.
- A clean CI run of commit dc37ef2 with an empty HOME passed in 28 minutes (1,704 s) on this machine, beside the rows-8 ECO stage. Later commits change the ECO script, which CI does not run, and documents.

Open, each with its figure and cause:

- The present RTL has no signed-off layout. Run rows-8 (record rows-8) routed clean and met setup and hold, but sign-off fails on placement, routing (10 M1 shorts) and LVS (two merged nets): the ECO's new setup repair locked the five controller count registers, which the same round had swapped to their wider scan twins, so detailed placement left them overlapping their neighbours (DPL-0033), all at the same place. Commit d237176 locks again only the cells that the repair unlocked and adds a placement check to the round; the layout has not been run with it. The own checks after the command were not judged on rows-8.
- The global route estimate reads the worst paths about 50 ps better than extraction after detailed routing (rows-7: +0.005 ps against -49.1 ps; rows-8: +0.037 ps against -55.8 ps), so the first ECO round carries the setup repair. The cause in the platform's layer resistance and capacitance has not been measured.
- Rows-8 was not made by one uninterrupted `make signoff`: `make route` ran first, the ECO's second round stopped on a dont_touch flag that the first round had written (commit 1207ca6), the flag was cleared on the first round's database by a one-off session, and the later rounds ran by hand before `make signoff` went on (record rows-8). Rows-7 had stopped twice on ECO faults as well.
- The rows-5 layout was not made by one `make signoff` from an empty folder: `make final` built it from empty at commit 5339984, the ECO stage ran again at cbd7122 and the hold stage at b6cee35, and `make signoff` reused those stages.
- A reset that the last two hclk edges before a stop sampled can still show in STATUS, and refuse an access, at the first two edges after hclk runs again (S5, stated in the interface, not tested). A chip-level four-state simulation must deposit 0 or 1 on the 26 flops of the four handshake loops during the first reset, as the block's reset check does (S13), and power-up needs all three resets together, since a request that powers up high is otherwise carried out with the fields that powered up (S15).
- The handshake model does not run two far domains with three or more reset pulses, does not model power-up, and lets the time-out fire at any edge from the third. hresetn falling inside the synchroniser's sampling window at the edge that takes the write data, where the data flop and the first synchroniser stage can resolve differently, is not simulated; the rule then rests on the master's reset-to-output delay exceeding that window.
- The worst hold slack is +1.3 ps at FF, from the input `rx_data[10]` to `u_align.data_in[10]`, after the hold stage's Vt swap. The ECO rounds read that input 2.4 ps better than sign-off does, so their 2 ps margin did not cover it; the hold stage's 6 ps margin rests on that one comparison.
- The count registers join the chains in the ECO on the routed database rather than at stitching, with five delay buffers at each join for the 60 ps by which the chain end is clocked ahead of them in shift. Counts other than 2 are simulated only on the RTL.
- The hold of the clk_rx and hclk chain ends (`scan_out[12]` to `scan_out[15]`) in shift is set by the mean arrival of scan_clk, which the long clk_core tree sets, while those chain ends are clocked 60 to 90 ps earlier. The shift hold stage repairs these ports with a 15 ps margin, which routing consumed to +5.5 ps at FF on `scan_out[12]` in rows-7. A delay on the clk_rx and hclk controllers' scan legs, which would fix the cause, has not been made.
- The clk_core trunk routes at the default rule on M4 to M7 like the rest of the tree, not on M6 and M7 at twice the width and spacing, because the global router takes every clock net into one layer range and counted 200 tracks of use for any net with a non-default rule.
- The views are built and not committed, so the sign-off configuration lists no [[rebuilt]] view.
- Two of the 30 mutants survive in sign-off's run, the rx loss timer's bit 1 and the write enable of reorder buffer macro 1. `make mutant-proofs` (SymbiYosys, in CI, about a minute) proves each equivalent to the RTL, and a third, the FIFO read enabled during its read reset, which an earlier draw held. Control mutant 102 of the present draw (the FAR_WAIT term of the handshake start tied to 1) is not equivalent and is caught by the bench run of the reset and handshake tests; `make mutant-proofs-test` refutes it and four mutants of the proved lines that are not equivalent by counterexamples:
  - The rx loss timer's bit 1 inverted (`u_rx_regs.loss_timer[1]`), proved by PDR on rx_regs with the aligner that drives its loss count. At the ports of rx_regs alone it is not equivalent, since a loss count in the first cycle after the reset, which the aligner (reset with the timer) cannot give, tells the two apart.
  - The FIFO read enabled during its read reset, proved by k-induction with the invariant that every register matches except the RAM read data and `read_loss` while `read_pending` is low.
  - The write enable of reorder buffer macro 1 stuck at 1, proved by k-induction at the buffer's ports. It assumes that no lane write finds its pair flag set, which is the buffer's own assertion and holds in every testbench run but is not proved. The parser's bound on outstanding sequence numbers that it rests on is proved on the parser: at most 1,020, because the parser's room flag is registered (the margin to the 1,027 at which macro 1's slot is written again is 7).
  - The macros are stand-ins that store nothing and return a free word on each read, the same word in both copies for the same address and cycle while both have written that address alike. This covers every content. The reorder buffer's proof needs the macro's read-before-write order, and fails with a write-first stand-in.
- Sign-off notes that the false path inside one clock at constraints/shift.sdc line 36 needs the project's proof. Shift hold between domains is declared false there on the scan flops' D pins, and `make shift-proof` proves it exact: under the shift constraints' case analysis SE is at 1 on every scan flop that the exception names, and those are the flops of the chain description (in CI on the globally placed database, and after sign-off on the routed one; `make shift-proof-test` shows it failing on a cut enable).
- The reset tests (`reset_pulses` in the testbench) simulate without delays, so the 0.1 ns of setup and hold in the shortest pulse that always acts (integration notes, Resets) is not simulated, and no `hresetn` pulse shorter than 40 ns is tested. A core reset empties, uncounted, the words written in the last four or fewer clk_rx cycles before it reaches the rx side.
- `pad_fill` fills 128 ns of PAD or SYNC packets after each burst, not 2 us, and the reference model does not model a word that waits untaken under backpressure.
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

This is what CI runs (`.ci/run` installs the Debian packages it needs first). In its first half, four at a time, it checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), the planted faults (`make faults`, in which sign-off plants each fault of its configuration in a copy of the project and requires the bench entry that it names to fail), the mutants and coverage, the equivalence proofs of the surviving mutants with their refuted companions, the four-state reset check and its broken copy, parses the documents, runs the clock controller testbench with its four broken controllers, and takes the flow from synthesis through global placement. In its second half it holds the globally placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), flushes every scan chain of its netlist (`make flush-test`, with its broken chains and descriptions), proves the shift constraints' hold exception (`make shift-proof` and `make shift-proof-test`), and runs `signoff run --early` on it in all three modes. At global placement the floorplan check reads the rows, which must stay clear of every macro halo, in place of the cells, which the placer has not yet made legal. A clean run of commit 0abd755 with an empty HOME took 16 minutes (938 s) on this machine, beside the rows-7 ECO stage. Alone it took 11 minutes at commit 679d929.

Other targets: `make model` runs the protocol models (outside CI; the handshake and reset hand-over models take about 6 minutes on two cores), `make units` the synthesis by unit and at five lanes, `make place` the detailed placement and `make report` its timing (or a routed database's, with TIMING_DB, TIMING_SPEF and TIMING_CORNER), `make image` and `make routed-image` the layout pictures, `make cts`, `make grt`, `make route`, `make eco`, `make eco-hold` (the hold stage after the ECO rounds) and `make final` the later stages, `make clock-report`, `make vt-share` and `make capture-report` the clock, SLVT and capture-bound measurements (`make measure-test` and `make capture-test` show each failing on a bad input), `make occ-gate` the clock controllers cut from the final netlist and simulated with routed delays at SS and FF (`make occ-gate-test` with its four broken copies), `make handoff` the views for chip integration, `make slack-table` the slack table above from the last sign-off report, and `make signoff` the full sign-off: the layout to GDS, `signoff run --record`, and then every own check that the targets table cites (chain flush, clock report, SLVT share, shift proof, capture report and controller pulses on the final database, the floorplan check on the placed one, the four-state reset check, the controller testbench and the mutant proofs), failing when any of them fails. In rows-5, synthesis took 3 minutes, placement 11, the tree and hold stages 22, global routing with repair 17, detailed routing 52 minutes at 12 threads with 37.8 GB of memory, the ECO 95 minutes with one full routing of 46 minutes, the hold stage 12, the final stage 8 and the sign-off command 18 minutes, then the own checks 11.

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
