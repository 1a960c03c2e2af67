# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![routed block](runs/rows-9_routed.png)

The picture is the routed block of run rows-9 (`make signoff` in a clean checkout of commit 89f0f1b from an empty build folder, and the recipe of `make routed-image` on its final database). The context store stands in two rows along the north and south edges, banks south and history macros north, in pairs facing each other across vertical channels. The scheduler and the four lanes fill the band between the rows, the FIFO is at the west edge and the reorder buffer at the east. The die is 277.722 x 186.57 um.

## Status

The RTL of this commit is **signed off**. Run rows-9 (record runs/rows-9.rst) is one uninterrupted `make signoff` in a clean checkout of commit 89f0f1b from an empty build folder: the sign-off command gave SIGNOFF PASS with 29 checks passed, and every own check that `make signoff` runs after it passed on the same database. Commits after 89f0f1b change documents and run records only, none of them an input of a flow stage. runs/signoff.csv holds the figures that `signoff run --record` wrote in that run.

## Targets

Layout figures are from run rows-9 (`make signoff` on commit 89f0f1b, record runs/rows-9.rst) unless the row names another command. Simulation, mutant, coverage and reset-check figures are of the present RTL. runs/runs.rst gives every run's commit.

| target | limit | measured | run |
|---|---|---|---|
| sign-off in func, shift and capture at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | rows-9, `make signoff` |
| worst setup slack, every mode and corner | no negative slack | +3.1 ps (func and capture, SS, `u_core.u_rob.release_beat[1]` to `u_core.u_rob.pair_written[156]`), shift +49.7 ps | rows-9, sign-off |
| worst hold slack, every mode and corner | no negative slack | +7.3 ps (func and capture, FF, from the input `rx_data[56]`), shift +7.7 ps | rows-9, sign-off |
| clock checks (clock slew at TT at most 60 ps, port registers within the bound of the mean arrival) | pass | 27 of 27 items pass | rows-9, sign-off |
| skew per fast domain, every mode | 80 ps | clk_core 52.1 ps, clk_rx 19.4 ps, the same in every mode | rows-9, `make clock-report` |
| insertion delay, pin to flop, SS | 350 ps | func and capture: clk_core 327.2 ps, clk_rx 236.6 ps, hclk 150.3 ps (shift, not limited: 417.0, 296.9 and 211.4 ps) | rows-9, `make clock-report` |
| slew and capacitance at every pin | within the limits | pass, 19 of 19 items | rows-9, sign-off |
| static IR drop per rail | 3% | 2.24% (15.7 mV) on VDD, 2.15% on VSS, fed as the integration notes describe (estimate, the macros' power is estimated) | rows-9, sign-off |
| placement, routing, DRC and LVS | no violation | none (DRC on 107 of 532 windows; 54,002 markers in rules that stock blocks also break are not judged) | rows-9, sign-off |
| global route overflow | none | none, 24.17% of the resources used | rows-9, `make grt` |
| SLVT share of cells | at most 35% | 10.00% of 108,894 cells (9.86% by area) | rows-9, `make vt-share` |
| starting utilization | 56% | 56.83% (sign-off's utilisation of the final layout: 60.14%) | rows-9, `make check` and sign-off |
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | rows-9, sign-off's bench and goals; `make bench` |
| power, func workload at TT | none set | 120.5 mW (estimate, 67.6 mW of it in the macros) | rows-9, sign-off |
| cells at synthesis | at most 102,000 (the requirements estimate about 51,000 placed; plan, section Size) | 96,105 by synthesis's report, 108,894 in the final layout | rows-9, sign-off |
| netlist checks: structure, crossings, equivalence, RTL, gate simulation | pass | all pass on the final netlist | rows-9, sign-off |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 28 of 30 (93.3%), 20 of 20 control mutants, 98.5% lines, 98.3% branches | `make verify`; `make mutant-proofs` for the two survivors |
| planted faults | each fails the bench entry that it names | 1 of 1: the aligner's resync fault (a held packet kept at a resync in a gap) fails `resync_gap` | rows-9 sign-off, and `make faults` (also in CI) |
| chain flush, every chain | pass | 16 of 16 on the final netlist, count registers included | rows-9, `make flush` on 6_final.odb |
| capture bounds (second review, case 5) | no negative slack, every scan enable bounded | gate enables +675.3 ps setup (SS) and +59.4 ps hold (FF) at worst, scan_en to 14,358 of 14,358 enables (the count registers' among them) with 893.7 ps to spare | rows-9, `make capture-report` |
| controller pulses on the final netlist with routed delays (exit criterion 2) | exactly two per capture, none under 45% | 18 of 18 captures with two pulses in each controller at SS and FF, the count shifted in from the chains, narrowest phase 46.9% (clk_core, SS) | rows-9, `make occ-gate` |
| controller pulses, RTL | exactly two per capture, none under 45% | pass, four broken controllers rejected | rows-9, `make occ-test` (also in CI) |
| four-state reset check | no unknown control output | pass, four cases with four power-up patterns of the handshake loops each | rows-9, `make reset-x` (also in CI) |
| constraints of func, shift and capture | sign-off's early checks | all pass | `make early` in CI |

### Worst slack by mode and corner

Exit criterion 1 of the hand-off. Capture is timed with clk_core at 888.9 ps and clk_rx at 1,280 ps, as in func.

Generated by scripts/slack_table.py from the sign-off run of commit 89f0f1b (PASS). Slack in ps.

| mode | setup SS | setup TT | setup FF | hold SS | hold TT | hold FF |
|---|---|---|---|---|---|---|
| func | +3.1 | +144.3 | +212.4 | +27.3 | +17.8 | +7.3 |
| shift | +49.7 | +178.3 | +245.8 | +31.1 | +17.4 | +7.7 |
| capture | +3.1 | +144.3 | +212.4 | +27.3 | +17.4 | +7.3 |

## Closed and open

Closed on the rows-9 database (the present RTL), signed off:

- Sign-off in func, shift and capture at SS, TT and FF, with every check passing, on the rows floorplan with the store in north and south rows, by one uninterrupted `make signoff` in a clean checkout from an empty build folder. Exit criteria 1 and 2 are shown on this one database (tables above, and `make occ-gate`).
- Each far register domain answers every request exactly once, at the first edge at which it sees it, carrying the access out when it is out of reset and refusing it in reset, and its acknowledge has no reset. An access refused in reset ends with ERROR and has no effect, one that ends with ERROR at the time-out is carried out later as itself or refused, never with another access's fields, a read in flight at a far reset returns the value at the answer, and no reset of either side makes an acknowledge rise twice (design review S2, S3, S11). `reset_pulses`, `hclk_stopped`, `stopped_far_clock` and `far_reset_slow` check the rule at the ports, and the handshake model, whose 14 mutants (among them a bridge acknowledge cleared by its own reset) each report their error, shows the hand-over's stale acknowledge.
- A write whose data phase hresetn cuts before its data is taken never starts, and one cut later is carried out with its own data (S8). The write data is taken at the first data-phase edge, and the handshake starts at the third edge while the synchronised hresetn is high. `hresetn_data` sweeps hresetn over a write to RX_CTRL and to CORE_CTRL with the master's reset value on hwdata, and 64 of its 96 cases fail on the RTL before the mend.
- The crossing FIFO's reset handshakes: the acknowledge follows the request with no reset, so a core reset during an rx reset's hand-over does not let the next one-cycle rx reset leave the read side unreset (S12). The reset hand-over model checks that every reset of one side is handed to the other, and its mutant with the acknowledge cleared by the destination's reset fails with three resets.
- STATUS bits 0 and 1 and the refusal of new rx and core accesses follow each domain's own synchronised reset through a synchroniser on hclk (`hresetn_last`, `hclk_stopped`).
- A reset pulse of any length acts in every domain that its reset acts on, or in none, and neither FIFO side resets alone, so no word is read twice (`reset_pulses`, single pulses and close pairs). The first word written after any hunt carries a loss mark, so a short address after it is unsynced (`hunt_mark`). PAD or SYNC fill does not hold the last beat of a burst back (`pad_fill`).
- A resync written in an idle gap drops a packet held without its partner, and no record appears that the stream did not carry (`resync_gap`, six cases at rated clocks and with clk_rx at 20 ns). The test fails on a copy whose aligner keeps the held packet at such a resync, and sign-off's faults check plants that fault from tests/cases/faults in every run and in CI.
- The four-state reset check loads the four handshake loops, which have no reset by design, with four power-up patterns 20 ns into the first reset, every other flop starting unknown, and passes in 16 runs; each loop left unknown fails it (design review S13).
- Setup after routing: each stage of a buffer tree is held to 16 loads, and an ECO round that routes the block again also sizes and buffers on setup with the routed parasitics. In rows-9 this took the first round's routed setup at SS from -55.8 ps to -3.5 ps after its routing, and the second round's Vt swaps to +3.1 ps. The round's repair locks again only the cells that it unlocked itself, marks no cell dont_touch and removes no buffer, so the count registers' scan twins and the edits' buffers stay movable, and check_placement after legalization stops the round before it routes.
- The ECO repairs setup by Vt swaps, aims slew at 288 ps of the 320 ps limit and splits a net over that aim behind a new buffer, and puts a buffer in front of an input that misses hold. A round that adds a buffer routes the whole block again and writes its database before extracting, since extraction re-encodes every wire without the router's patch shapes (record eco-2). A hold stage after the rounds slows, by one Vt flavour, the driver of every input under 6 ps of hold at FF, keeping every wire, and stops only when its own swaps lower setup; the rounds and the hold stage slow the drivers of an output port that misses hold.
- The controllers' capture count registers are on the scan chains, at the ends of clk_core chains, added by the ECO's first round. The tester loads the count with every shift, and the controller testbench on the final netlist shifts it in (a broken copy with the chain ends inverted gives one pulse in every controller).
- The clk_core controller's registers sit beside their pin, which took their clock slew from 158.5 ps (rows-1) into the limit.
- `make signoff` runs every own check that the targets table cites and fails when one fails, and the ECO stage's stamp covers the file that defines its rounds.
- CI takes the flow through global placement only and runs its targets four at a time. A clean run of commit 89f0f1b with an empty HOME passed in 34 minutes (2,054 s) on this machine, beside the rows-9 placement and tree stages.

Open, each with its figure and cause:

- The worst setup slack is +3.1 ps at SS, from `u_core.u_rob.release_beat[1]` to `u_core.u_rob.pair_written[156]`, and the worst hold slack +7.3 ps at FF, from the input `rx_data[56]` to `u_align.data_in[56]`, whose driver has no slower flavour within four cells. The margins are small, so a chip-level analysis with other parasitics or derates may see misses inside the block. The hold stage's 6 ps margin on the inputs rests on comparisons of the rounds' extraction with sign-off's (rows-5: 2.4 ps).
- The global route estimate reads the worst paths about 50 ps better than extraction after detailed routing (rows-7: +0.005 ps against -49.1 ps; rows-8 and rows-9: +0.037 ps against -55.8 ps), so the first ECO round carries the setup repair and routes the block again in full (an hour). The cause in the platform's layer resistance and capacitance has not been measured.
- No handshake starts in the time-out cycle (S10). No test reaches that cycle, and the handshake model lets the time-out fire at any edge, so this rests on the start condition alone.
- A reset that the last two hclk edges before a stop sampled can still show in STATUS, and refuse an access, at the first two edges after hclk runs again (S5, stated in the interface, not tested). A chip-level four-state simulation must deposit 0 or 1 on the 26 flops of the four handshake loops during the first reset, as the block's reset check does (S13), and power-up needs all three resets together, since a request that powers up high is otherwise carried out with the fields that powered up (S15).
- The handshake model does not run two far domains with three or more reset pulses, does not model power-up, and lets the time-out fire at any edge from the third. hresetn falling inside the synchroniser's sampling window at the edge that takes the write data, where the data flop and the first synchroniser stage can resolve differently, is not simulated; the rule then rests on the master's reset-to-output delay exceeding that window.
- The count registers join the chains in the ECO on the routed database rather than at stitching, with five delay buffers at each join for the 60 ps by which the chain end is clocked ahead of them in shift. Counts other than 2 are simulated only on the RTL.
- The hold of the clk_rx and hclk chain ends (`scan_out[12]` to `scan_out[15]`) in shift is set by the mean arrival of scan_clk, which the long clk_core tree sets, while those chain ends are clocked 60 to 90 ps earlier. The shift hold stage repairs these ports with a 15 ps margin; shift hold in rows-9 is +7.7 ps at FF at worst, inside a lane chain. A delay on the clk_rx and hclk controllers' scan legs, which would fix the cause, has not been made.
- The clk_core trunk routes at the default rule on M4 to M7 like the rest of the tree, not on M6 and M7 at twice the width and spacing, because the global router takes every clock net into one layer range and counted 200 tracks of use for any net with a non-default rule.
- `make handoff` has not been run on the rows-9 database, so its views are not built. The views are not committed, so the sign-off configuration lists no [[rebuilt]] view.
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

This is what CI runs (`.ci/run` installs the Debian packages it needs first). In its first half, four at a time, it checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), the planted faults (`make faults`, in which sign-off plants each fault of its configuration in a copy of the project and requires the bench entry that it names to fail), the mutants and coverage, the equivalence proofs of the surviving mutants with their refuted companions, the four-state reset check and its broken copy, parses the documents, runs the clock controller testbench with its four broken controllers, and takes the flow from synthesis through global placement. In its second half it holds the globally placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), flushes every scan chain of its netlist (`make flush-test`, with its broken chains and descriptions), proves the shift constraints' hold exception (`make shift-proof` and `make shift-proof-test`), and runs `signoff run --early` on it in all three modes. At global placement the floorplan check reads the rows, which must stay clear of every macro halo, in place of the cells, which the placer has not yet made legal. A clean run of commit 89f0f1b with an empty HOME took 34 minutes (2,054 s) on this machine, beside the rows-9 placement and tree stages. Alone it took 11 minutes at commit 679d929.

Other targets: `make model` runs the protocol models (outside CI; the handshake and reset hand-over models take about 6 minutes on two cores), `make units` the synthesis by unit and at five lanes, `make place` the detailed placement and `make report` its timing (or a routed database's, with TIMING_DB, TIMING_SPEF and TIMING_CORNER), `make image` and `make routed-image` the layout pictures, `make cts`, `make grt`, `make route`, `make eco`, `make eco-hold` (the hold stage after the ECO rounds) and `make final` the later stages, `make clock-report`, `make vt-share` and `make capture-report` the clock, SLVT and capture-bound measurements (`make measure-test` and `make capture-test` show each failing on a bad input), `make occ-gate` the clock controllers cut from the final netlist and simulated with routed delays at SS and FF (`make occ-gate-test` with its four broken copies), `make handoff` the views for chip integration, `make slack-table` the slack table above from the last sign-off report, and `make signoff` the full sign-off: the layout to GDS, `signoff run --record`, and then every own check that the targets table cites (chain flush, clock report, SLVT share, shift proof, capture report and controller pulses on the final database, the floorplan check on the placed one, the four-state reset check, the controller testbench and the mutant proofs), failing when any of them fails. In rows-9, synthesis and floorplan took 7 minutes, placement 22, the tree 14 and the hold stages by mode 24, global routing with repair 19, detailed routing 68 minutes at 12 threads with 39.4 GB of memory, the ECO 141 minutes with one full routing of 60 minutes (41.5 GB), the hold stage 8, the final stage 8 and the sign-off command 35 minutes, then the own checks 18.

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
