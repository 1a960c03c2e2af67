Rows-4: the reset handshakes, hunt mark and burst end laid out
================================================================

Three RTL mends changed the block after release 1.0: each reset pin is sampled in one domain and handed to the
others by handshake (``reset_handshake``), the aligner marks the first word after a hunt as a loss, and the parser
ends a burst on numbered packets alone. The block was laid out again from synthesis on the rows floorplan, with
every flow script as in eco-3. Commands: ``make final`` from an empty build folder (8 threads, 12 for detailed routing and the ECO), with the
flow inputs of commit f5ab7d0, then ``make signoff`` on that commit.

Placement, tree and global route
--------------------------------

Synthesis gave 97,254 cells (96,858 in rows-3), 14,377 flops of which 14,356 are scanned, and a starting
utilization of 56.96%. Synthesis took 3 minutes, placement 11, the tree 9, the hold stage 15 and global routing with
repair 15.

::

    [INFO FLW-0925] u_occ_core: 25 cells moved beside clk_core, the farthest from 110 um
    [INFO FLW-0932] clk_core trunk: 5 buffers to 16 taps of 31 buffers, 174 gated and free roots
    [INFO FLW-0951] func legalized: hold 28.0 ps slow, 15.0 ps fast; setup 0.2 ps slow, 190.5 ps fast
    [INFO FLW-0951] shift legalized: hold 30.7 ps slow, 15.0 ps fast; setup 35.7 ps slow, 220.4 ps fast

Global routing ended with no overflow, 22.33% of the routing resources used and 971,176 um of wire. Its repair
inserted 439 hold buffers, and the flow's setup was +0.060 ps and hold +15.0 ps with its merged constraints.

Detailed routing
----------------

Detailed routing took 52 minutes at 12 threads with 38.7 GB of peak memory (a CI run of 21 minutes shared the
machine for part of it) and ended clean.

=====================  ==========  ==========
violations after       rows-3      rows-4
=====================  ==========  ==========
first pass             42,867      41,256
optimization 1         7,074       6,294
optimization 2         5,734       5,027
last pass              0           0
wire                   806,089     781,179 um
=====================  ==========  ==========

ECO
---

The ECO's rounds are those of eco-3. The first found one net over the slew limit, split it, put the count registers
on the chains and routed the block again in full (about 55 minutes). The second func round closed setup by Vt swaps,
and capture found nothing to repair.

::

    [INFO FLW-0971] func before: hold 22.3 ps slow, 0.7 ps fast; setup -38.9 ps slow, 164.2 ps fast
    [INFO FLW-0977] func: 60 slew or capacitance misses on 1 nets, to be split: net22354
    [INFO FLW-0984] scan counts: u_occ_core.pulse_count[0]$_DFFE_PN_, u_occ_core.pulse_count[1]$_DFFE_PN_
                    appended to chain 5 after u_core.u_sched.save_data[13]$_DFFE_PP_, enable from net23674
    [INFO FLW-0984] scan counts: u_occ_rx.pulse_count[0]$_DFFE_PN_, u_occ_rx.pulse_count[1]$_DFFE_PN_
                    appended to chain 0 after u_core.u_regs.packets_in[11]$_SDFF_PP0_, enable from net23402
    [INFO FLW-0978] func: net22354 split, 51 of 101 loads behind eco_split_1 at 268.692 91.589
    [INFO FLW-0971] func after: hold 24.1 ps slow, 1.1 ps fast; setup -29.5 ps slow, 168.9 ps fast
    [INFO FLW-0975] func: 136 Vt swaps chosen
    [INFO FLW-0971] func after: hold 24.1 ps slow, 1.1 ps fast; setup 3.1 ps slow, 168.9 ps fast
    [INFO FLW-0972] capture: routed database meets setup by 3 ps, hold, slew and capacitance, no repair
    [INFO FLW-0972] shift: routed database meets setup by 3 ps, hold, slew and capacitance, no repair
    [INFO FLW-0971] func after: hold 24.1 ps slow, 1.1 ps fast; setup 3.1 ps slow, 168.9 ps fast

The ECO took 108 minutes and the final stage 7. The routed layout needed one routing in full where eco-3 needed two.

Synthesis stamp
---------------

The bench list in design.json grew by one run after synthesis had started, and the synthesis stamp then covered the
whole file, so ``make signoff`` would have laid the block out again. Commit f5ab7d0 makes the stamp cover design.json's
top and source list alone. Before the build's stamp was renewed under that rule, the stamp's old hash was recomputed
from the committed inputs with the bench list of the start, and it matched, so the stages stand for commit f5ab7d0.

Sign-off
--------

``make signoff`` on commit f5ab7d0 reused every stage and took 23 minutes for the command:

::

    PASS  slack        54 of 54 items passed, 558 s
    PASS  clocks       27 of 27 items passed, 1224 s
    PASS  drc          3 of 3 items passed, 956 s
            note: 52213 markers lie in 15 rules that stock blocks break too, and are not judged
    figures: ... power_mw=120.96 setup_slack_ns=0.00308 hold_slack_ns=0.001105
    SIGNOFF PASS flagtail_tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt 7.29% of 105565 cells limit 35% pass
    shift hold proof: pass, SE at 1 on 14356 of 14356 scan flops and on 6 count registers
    scan_en SS 14362 of 14362 enables, worst 929.6 ps pass
    FLUSH PASS
    OCC GATE PASS at SS FF on build/flow/results/6_final.v

The own checks that ``make signoff`` runs after the command all pass: the chain flush (16 chains), the clock report,
the SLVT share, the shift proof, the capture report, the controller pulses at SS and FF, the floorplan check, the
four-state reset check, the controller testbench with its broken copies and the mutant proofs.

==========================  ===================================  ======================================
figure                      eco-3                                rows-4
==========================  ===================================  ======================================
verdict                     PASS, 28 passed                      PASS, 28 passed
worst setup, SS             +3.2 ps                              +3.1 ps (func and capture)
worst hold, FF              +5.6 ps                              +1.1 ps (every mode)
ECO edits                   284 Vt swaps, 4 buffers              136 Vt swaps, 1 buffer
cells at synthesis          96,858                               97,254
cells in the final layout   105,368                              105,565
scan flops traced           14,331                               14,362
skew, clk_core              53.9 ps                              50.6 ps
insertion, clk_core, func   316.4 ps                             320.0 ps
SLVT share                  8.93%                                7.29%
wire                        806,170 um                           781,204 um
power at TT                 121.3 mW                             121.0 mW
IR drop                     2.24%                                2.22% (15.6 mV)
controller pulses           47.1% narrowest                      47.0% narrowest, count shifted in
==========================  ===================================  ======================================

The worst hold slack, +1.1 ps at FF in every mode, is smaller than eco-3's. It lies at a FIFO macro's data input
(``u_align.out_data[58]`` to ``u_fifo.u_ram_lo.u_macro/wdata_in[58]``), whose hold arc comes from the macro's typical
view, so the figure is an estimate. The ECO pads no endpoint that meets hold, and this one met it. Not checked: counts of 0, 1 and 3 on the
final netlist, hold of the scan paths in a simulation with delays, and a release run (``signoff run --release``) on
this database.
