# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz. It takes 128-bit PHY words on clk_rx, finds the 8-byte packets of up to 256 thread contexts, decodes them in four lanes against each context's saved state, and sends one 64-bit record per packet, in arrival order, on a 256-bit AXI4-Stream port. Control is AHB-Lite. The block has full scan and a clock controller in each clock domain.

![placed block](runs/placed.png)

The picture is the placed block of run placement-4 (`make place` and `make image` at commit af41a0b). Macros are dark grey: the FIFO at the west edge, the four-column context store in the middle and the reorder buffer at the east edge. Registers are coloured by unit: lanes 0 to 3 red, orange, brown and pink, scheduler blue, parser green, reorder buffer and egress purple, aligner and FIFO cyan. Gates are light grey, since flat synthesis keeps unit names only on registers.

## Status

The specification, the protocol models, the RTL at full size, its testbench, the clock controller testbench, the constraints of the three modes and the flow through placement are in place. The block is placed but not yet routed, so it is not signed off. Clock trees, routing, GDS and the full sign-off run are the next work.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at least 100 Gb/s | 100.09 Gb/s | `make bench`, run workload |
| placed setup slack at SS, func, ideal clocks | -44 ps (5% of the period) before RTL freeze | -66.5 ps (miss) | placement-4, `make report` |
| setup and hold, func, shift, capture, SS and FF | no negative slack | not yet | needs a routed layout |
| constraints of func, shift and capture | sign-off's early checks | all pass (SIGNOFF PARTIAL, as an early run gives) | `make early` on the placed database, in CI |
| mutants and coverage | 26 of 30, 14 of 20, 90% lines and branches | 26 of 30, 20 of 20, 98.6% lines, 98.5% branches | `make verify` |
| skew per fast domain, every mode | 80 ps | not yet | needs clock trees |
| insertion delay, pin to flop | 350 ps | not yet | needs clock trees |
| SLVT share of cells | at most 35% | not yet | needs clock trees |
| starting utilization | 56% | 56.6% | placement-4, `make floorplan` |
| static IR drop per rail | 3% | not yet | needs a routed layout |
| placed cells | about 51,000 | 100,234 before clock trees and hold repair (miss) | placement-4 |
| controller pulses | exactly two per capture, none under 45% | pass | `make occ-test` |

The figures come from commit af41a0b, whose RTL and flow are those of the current commit. The early run, mutants, coverage and throughput are those of `make ci` on a clean checkout.

Two targets are missed at placement. The block has about twice the asked cell count at NUM_LANES = 4, the fewest lanes allowed (97,137 cells at synthesis, 105,175 with five lanes). The plan, section Size, gives the cells by unit. Placed setup slack is short of the 5% margin, in the lanes' decode loop and in the release path from the parser to the lane queues; runs/placement-4.rst lists the paths. Both stand in signoff/pending.

## Open items and known weaknesses

- Placed setup slack and the cell count miss their targets (above), and stand in signoff/pending.
- Under a random initial state some RTL assertions (in rob, axis_out, ctx_sched and lane) fire in the first two cycles, because they are guarded only by the synchronised reset. The bench starts from zeros and does not see this.
- Four mutants survive: the rx loss timer's bit 1 after reset, the FIFO read during its read reset, the reorder buffer's write enable on read cycles, and a bank clock gate's test enable stuck at 1. Each changes only state that is overwritten before it is used, or keeps a clock running, and no test has been found that shows it.
- The rotation run prints its throughput but does not check it against 100 Gb/s, and the forward of a context from the save bus is reached only a few times per run.
- The message model's rotation case leaves out a lane holding two queued runs. The protocol models document lists what each model leaves out.
- The capture constraints leave each controller's functional gate enable free and bound `scan_en` to every scan flop's SE pin at 1777.8 ps. They pass the early checks in all three modes, but their slack is read only by a full timing run, which needs the clock trees.
- Clock trees, hold repair, routing, GDS, IR drop and the full sign-off run in all modes and corners have not been run.

## Test

    make ci

This is what CI runs (`.ci/run` installs the Debian packages it needs first). It checks the locked limits, runs the design checks and the testbench (`signoff run signoff/flagtail_tsd.toml --only design,bench`), parses the documents, runs the clock controller testbench and its broken controllers, takes the flow from synthesis through placement, holds the placed design to the floorplan and scan plan (`make check`, and `make check-test`, which must catch each injected fault), and runs `signoff run --early` on the placed database in all three modes. A clean run took 58 minutes on this machine, most of it in the flow.

Other targets: `make model` runs the protocol models (outside CI, about 16 minutes), `make units` the synthesis by unit and at five lanes, `make report` the placed timing, and `make image` the layout pictures.

## Tools

The machine's `signoff` command, which is the project's sign-off, OpenROAD with ORFS ($FLOW_HOME, asap7 platform), Yosys, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), GNU make and Python 3 with docutils.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | top-level testbench and clock controller testbench |
| model/ | reference model (generates tests/cases/) and protocol models |
| constraints/ | SDC for func, shift and capture, by clock and interface |
| flow/ | flow settings and stage scripts (scan, macros, pins, grid, placement) |
| scripts/ | utilization, cells by unit, placed timing, floorplan check, pictures |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | plan, interface, design review, protocol models, integration notes |
| runs/ | run table, run records and pictures |
