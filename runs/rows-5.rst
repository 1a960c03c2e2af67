Rows-5: STATUS from each domain's own reset, laid out
=====================================================

One RTL mend changed the block after rows-4. STATUS bits 0 and 1 and the refusal of new rx and core accesses came
from the reset hand-over to ``hclk``, whose acknowledge ``hresetn`` held low, so a reset that came and went while
``hresetn`` was low, or while ``hclk`` was stopped, still showed afterwards and the registers answered ERROR. They now
come from each domain's synchronised reset through a synchroniser on ``hclk``, and the hand-over only ends a handshake
in flight with ERROR. The tests ``hresetn_last`` and ``hclk_stopped`` fail on the RTL of rows-4 and pass on the
mend. The block was laid out again from synthesis on the rows floorplan with the flow of rows-4. Commands, all in one clean checkout: ``make
final`` from an empty build folder at commit 5339984 (8 threads, 12 for detailed routing and the ECO), ``make final``
again at commit cbd7122 after the ECO fix below, ``make signoff`` at commit 5a81e92 (SIGNOFF FAIL), and after the
hold stage of commit b6cee35 ``make final`` and ``make signoff`` once more. Each later command reused every stage
whose inputs had not changed.

Placement, tree and global route
--------------------------------

Synthesis gave 96,422 cells by sign-off's count (97,254 in rows-4), 14,360 scanned flops and 21 others, and a
starting utilization of 56.85%. The two new synchronisers add four ``hclk`` flops to the chains. Synthesis took 3 minutes, placement 11, the
tree and hold stages 22 and global routing with repair 17.

::

    [INFO FLW-0925] u_occ_core: 25 cells moved beside clk_core, the farthest from 121 um
    [INFO FLW-0932] clk_core trunk: 5 buffers to 16 taps of 31 buffers, 171 gated and free roots
    [INFO FLW-0951] func legalized: hold 28.1 ps slow, 14.9 ps fast; setup -0.0 ps slow, 203.8 ps fast
    [INFO FLW-0951] shift legalized: hold 37.3 ps slow, 15.0 ps fast; setup 35.0 ps slow, 240.4 ps fast

Global routing ended with no overflow, 22.98% of the routing resources used and 993,822 um of wire. Its repair left
the flow's setup at +0.072 ps and hold at +15.0 ps with its merged constraints.

Detailed routing
----------------

Detailed routing took 52 minutes at 12 threads with 37.8 GB of peak memory and ended clean.

=====================  ==========  ==========
violations after       rows-4      rows-5
=====================  ==========  ==========
first pass             41,256      42,153
optimization 1         6,294       6,763
optimization 2         5,027       5,471
last pass              0           0
wire                   781,179     804,174 um
=====================  ==========  ==========

ECO
---

The first ECO session stopped at its hold pass. The routed database missed hold by 0.4 ps at FF at a functional
input, the first such miss since the pass was written, and the pass asked for that input's setup slack while it
still held the paths of its own search. That query frees the paths found before, and OpenSTA aborted on the next
one::

    [INFO FLW-0971] func before: hold 10.9 ps slow, -0.4 ps fast; setup -34.5 ps slow, 179.5 ps fast
    sta::Properties::getProperty(sta::PathEnd*, ...)
    Signal 6 received

Commit cbd7122 reads every path's endpoint, slack and port flag before any further query. The ECO stage then ran
again from the filled database. Its first round split three nets over the slew limit, delayed the one input that
missed hold, put the count registers on the chains and routed the block again in full (46 minutes). The second func
round closed setup by Vt swaps, and capture found nothing to repair.

::

    [INFO FLW-0977] func: 116 slew or capacitance misses on 3 nets, to be split: net20894 net22622 net18442
    [INFO FLW-0981] func: u_align.data_in[30]$_DFF_P_/D delayed by eco_hold_4
    [INFO FLW-0971] func after: hold 11.3 ps slow, 0.7 ps fast; setup -37.1 ps slow, 186.5 ps fast
    [INFO FLW-0975] func: 142 Vt swaps chosen
    [INFO FLW-0971] func repaired: hold 11.3 ps slow, 0.7 ps fast; setup 3.3 ps slow, 186.5 ps fast
    [INFO FLW-0972] capture: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

The ECO stage took 95 minutes after the fix and the final stage 8.

First sign-off
--------------

``make signoff`` at commit 5a81e92 gave SIGNOFF FAIL with 26 checks passed, and every own check after the command
passed (chain flush 16 of 16, clock report, SLVT share, shift proof, capture report, controller pulses at SS and FF,
floorplan check, four-state reset check, controller testbench, mutant proofs)::

    FAIL  crossings    12 of 15 items passed, 210 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: u_core_reset_core.q (clk_core) to
            u_core_state_hclk.stage_1 (hclk), u_rx_reset_rx.q (clk_rx) to u_rx_state_hclk.stage_1 (hclk).
    FAIL  slack        52 of 54 items passed, 559 s
            fail hold/func/FF: -0.001716 ns (at least 0), rx_data[10] to u_align.data_in[10]$_DFF_P_/D;
            2 of 30124 endpoints miss, by 0.003244 ns in all

The new crossing entry named the synchronisers' second stage by its RTL name, while the netlist names the flop
after the output ``q``. The entry now names ``u_rx_reset_rx.q`` and ``u_core_reset_core.q``, and a crossings-only run
on the same database passed 15 of 15.

The hold misses lie on two ingress inputs (``rx_data[10]`` and ``rx_data[12]``), which the ECO rounds read at +0.7
and +0.9 ps, the worst hold they saw, while sign-off read -1.7 and -1.5 ps. The rounds delay only inputs under 2 ps
that miss, and these met. Rerunning the rounds with a wider margin would route the block again in full, so a hold
stage after them (commit b6cee35, flow/eco_hold.tcl) slows the driver of each input under 6 ps at FF by one Vt
flavour, where setup has 40 ps of room, and the ECO's apply session swaps the masters on the last round's database,
which keeps every wire::

    [INFO FLW-0991] hold 0.7 ps at u_align.data_in[10]$_DFF_P_/D: input940 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    [INFO FLW-0991] hold 0.9 ps at u_align.data_in[12]$_DFF_P_/D: input960 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    [INFO FLW-0992] 5 Vt swaps chosen for hold, worst setup 3.3 ps
    [INFO FLW-0974] func: 5 Vt swaps applied, 104694 routed nets kept
    [INFO FLW-0971] func after: hold 11.3 ps slow, 3.7 ps fast; setup 3.3 ps slow, 186.5 ps fast

Sign-off
--------

``make signoff`` on commit b6cee35 reused every stage and took 18 minutes for the command and 11 for the own checks::

    PASS  crossings    15 of 15 items passed, 198 s
    PASS  slack        54 of 54 items passed, 486 s
    PASS  clocks       27 of 27 items passed, 1059 s
    figures: ... power_mw=120.78 setup_slack_ns=0.003277 hold_slack_ns=0.001307
    SIGNOFF PASS flagtail_tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slvt 9.98% of 104517 cells limit 35% pass
    shift hold proof: pass, SE at 1 on 14360 of 14360 scan flops and on 6 count registers
    scan_en SS 14366 of 14366 enables, worst 966.9 ps pass
    FLUSH PASS
    OCC GATE PASS at SS FF on build/flow/results/6_final.v

Every own check that ``make signoff`` runs after the command passes: the chain flush (16 chains), the clock report,
the SLVT share, the shift proof, the capture report, the controller pulses at SS and FF, the floorplan check, the
four-state reset check, the controller testbench with its broken copies and the mutant proofs.

==========================  ======================================  ======================================
figure                      rows-4                                  rows-5
==========================  ======================================  ======================================
verdict                     PASS, 28 passed                         PASS, 28 passed
worst setup, SS             +3.1 ps (func and capture)              +3.3 ps (func and capture)
worst hold, FF              +1.1 ps (every mode)                    +1.3 ps (func and capture)
ECO edits                   136 Vt swaps, 1 buffer                  153 Vt swaps, 4 buffers
cells at synthesis          97,254                                  96,422
cells in the final layout   105,565                                 104,517
scan flops traced           14,362                                  14,366
skew, clk_core              50.6 ps                                 66.7 ps
insertion, clk_core, func   320.0 ps                                332.9 ps
SLVT share                  7.29%                                   9.98%
wire                        781,204 um                              804,193 um
power at TT                 121.0 mW                                120.8 mW
IR drop                     2.22% (15.6 mV)                         2.25% (15.8 mV)
controller pulses           47.0% narrowest, count shifted in       47.0% narrowest, count shifted in
==========================  ======================================  ======================================

The worst hold slack, +1.3 ps at FF, lies on the input ``rx_data[10]`` that the hold stage slowed. The rounds read it
2.4 ps better than sign-off, so the hold stage's 6 ps margin rests on that one comparison. The clk_core skew rose by
16 ps with the new placement and stays 13 ps inside its limit. Not checked: ``make handoff`` on this database, counts
of 0, 1 and 3 on the final netlist, hold of the scan paths in a simulation with delays, and a release run
(``signoff run --release``). The layout was not made by a single ``make signoff`` from an empty folder, since the
ECO stage and the hold stage ran again after their fixes in the same checkout.
