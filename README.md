# Flagtail-TSD

Flagtail-TSD is a multi-context trace-stream decoder block in ASAP7 at 1.125 GHz: 128-bit PHY words in on clk_rx, packets of up to 256 thread contexts decoded in four lanes against saved context state, and 64-bit records out in arrival order on a 256-bit AXI4-Stream port, with AHB-Lite control, full scan and a clock controller per domain.

No layout exists yet, so there is no picture.

## Status

Only the specification has been written: the interface specification, the first part of the plan, the design review table and the integration notes (doc/). The RTL, testbench, reference model, protocol models, constraints and flow have not been written, so every target below is open.

| target | limit | measured |
|---|---|---|
| setup and hold, func, shift, capture, SS and FF | no negative slack | not yet |
| skew per fast domain, every mode | 80 ps | not yet |
| insertion delay, pin to flop | 350 ps | not yet |
| SLVT share of cells | 35% | not yet |
| starting utilization | 56% | not yet |
| static IR drop per rail | 3% | not yet |
| throughput | 100 Gb/s | not yet |
| placed cells | about 51,000 | not yet |

## Test

    make ci

This runs `signoff run signoff/flagtail_tsd.toml --only lock`. The document check (`make docs`) currently fails on a malformed table in the plan and is not part of CI until that is fixed.

## Tools

The machine's `signoff` command (the project's sign-off), Yosys, OpenROAD with ORFS, Verilator, Icarus Verilog, KLayout and Python 3 with docutils.
