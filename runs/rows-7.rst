Rows-7: register handshakes that answer once, laid out
======================================================

One RTL change followed rows-6. Each far register bridge now answers every request exactly once, carrying the access
out when its domain is out of reset and refusing it in reset, and no acknowledge of a register or FIFO reset
handshake has a reset. The far resets' hand-overs to ``hclk`` are gone, the write data is taken at the first
data-phase edge and the handshake starts at the third edge (design review S3 and S8 to S12). The flow changed for the
two causes that rows-6 named: the shift hold stage repairs the ``scan_out`` ports with a 15 ps margin, and the ECO
rounds aim their slew repair at 288 ps of the 320 ps limit, split every net over that aim in a round that routes
anyway, choose setup swaps in a split round too, and slow the drivers of an output port that misses hold.

Command: ``make signoff`` in one clean checkout from an empty build folder, started at commit 61b4782, 8 threads and
12 for detailed routing and the ECO. The checkout was moved forward to commit b4df273 (tests, proofs, documents and
the ECO scripts, no input of a stage already run) before routing ended. The ECO's first session then stopped on a
script fault (below), and ``make signoff`` was run again in the same checkout at commits c17c35e, 2eea35b and
0abd755, each reusing synthesis to detailed routing. Twice the run was stopped by hand in the first ECO round to
correct the round's split rule before its routing began.

Placement, tree and global route
--------------------------------

Synthesis gave 96,105 cells by its own report (96,696 in rows-6); the removed hand-overs and ready flops and the new
write data register about cancel. Synthesis took 4 minutes, placement 13, the tree and hold stages 13 and global
routing with repair 20.

::

    [INFO FLW-0925] u_occ_core: 25 cells moved beside clk_core, the farthest from 109 um
    [INFO FLW-0932] clk_core trunk: 5 buffers to 16 taps of 30 buffers, 169 gated and free roots
    [INFO FLW-0951] func legalized: hold 29.1 ps slow, 15.0 ps fast; setup 0.9 ps slow, 199.9 ps fast
    [INFO FLW-0951] shift legalized: hold 36.6 ps slow, 15.0 ps fast; setup 35.4 ps slow, 235.9 ps fast

With the 15 ps port margin the shift stage found every endpoint at its margin already and added nothing. Global
routing ended with no overflow, 23.51% of the routing resources used and 1,012,027 um of wire. Its repair left the
flow's setup at +0.005 ps and hold at +15.0 ps with its merged constraints.

Detailed routing
----------------

Detailed routing took 49 minutes at 12 threads with 38.2 GB of peak memory and ended clean.

=====================  ==========  ==========
violations after       rows-6      rows-7
=====================  ==========  ==========
first pass             41,690      44,018
optimization 1         6,804       7,728
optimization 2         5,297       5,864
last pass              0           0
wire                   784,608     822,959 um
=====================  ==========  ==========

ECO
---

The first choosing session stopped on a fault of the new slew rule: with the 288 ps aim an output port
(``scan_out[5]``) came among the violators, and the script asked the timer for it as a cell pin. Commit c17c35e takes
a port by its net. The first round then joined the count registers and should have split the nets over the aim for
that routing, but its choosing session was not told of the join (commits 2eea35b and 0abd755). It split four nets,
all of them over the aim and under the limit, put the count registers on the chains, applied 502 Vt swaps and routed
the block again in full (46 minutes, 39.3 GB). No later round found a slew miss or routed again::

    [INFO FLW-0971] func before: hold 19.2 ps slow, 6.3 ps fast; setup -49.1 ps slow, 158.6 ps fast
    [INFO FLW-0977] func: 89 slew or capacitance misses on 4 nets, to be split: net20922 net22670 net23584 net20949
    [INFO FLW-0971] func after: hold 18.1 ps slow, 5.7 ps fast; setup -35.5 ps slow, 158.3 ps fast
    [INFO FLW-0971] func repaired: hold 18.1 ps slow, 5.7 ps fast; setup -35.7 ps slow, 158.3 ps fast
    [INFO FLW-0971] capture after: hold 18.1 ps slow, 2.7 ps fast; setup -35.7 ps slow, 158.3 ps fast

Setup does not close. Routing took the worst setup from +0.005 ps at global route to -49.1 ps at SS, and Vt swaps
recovered 14 ps of it in the first round and nothing in the second. The worst path runs from lane 1's
``queue_count[3]`` to its ``shadow_data`` bits through the lane's swap select (``swap``, from the queue count), which steers the active and shadow
slots and fans out in four buffer stages to 73 loads. Every
combinational cell on it is already SLVT, the two flops are scan flops that the flow does not swap, and the routed
wires of the last two stages take 87 and 82 ps with 263 and 251 ps of slew at their loads. The capture flop's clock,
through the lane's gate, also arrives 50 ps before the launch flop's::

    Startpoint: u_core.g_lane[1].u_lane.queue_count[3]$_SDFF_PN0_
    Endpoint: u_core.g_lane[1].u_lane.shadow_data[85]$_DFFE_PP_
    Corner: slow
     45   64.0   38.9   42.2  799.4 v place20996/Y (BUFx10_ASAP7_75t_SL)
               263.0   87.1  886.5 v place20990/A (BUFx16f_ASAP7_75t_SL)
     73   73.9   40.5   63.1  949.6 v place20990/Y (BUFx16f_ASAP7_75t_SL)
               251.1   82.2 1031.8 v _154650_/A2 (OA211x2_ASAP7_75t_SL)
                            1129.7   data arrival time
                            1094.2   data required time
                             -35.5   slack (VIOLATED)

The ECO keeps every wire by design and can only swap Vt flavours, so it has no move left for this path. Rows-5 closed
the same kind of routed loss (-34.5 ps) by swaps, because its worst paths still had slower cells. A fix needs setup
margin before routing, where the repair can still buffer and size (global route repair aims at 0 ps today), or a
sizing round in the ECO that routes again.

The shift round met hold with no repair, and the 15 ps port margin held after routing: a report on the capture
round's database with the shift round's extraction reads ``scan_out[12]`` at +5.5 ps at FF (rows-6: -6.1 ps),
``scan_out[13]`` at +33.2 ps, ``scan_out[14]`` and ``scan_out[15]`` at +9.2 ps::

    [INFO FLW-0971] shift before: hold 27.5 ps slow, 2.7 ps fast; setup 52.5 ps slow, 192.4 ps fast
    [INFO FLW-0972] shift: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

Routing took about 25 ps of the port margin, so the margin of 15 ps on top of the stage's own 15 ps leaves 5 ps.

Hold stage
----------

The last func round found nothing to swap, and the hold stage stopped on its setup check after choosing one hold
swap, so the final stage, the sign-off command and the own checks did not run::

    [INFO FLW-0975] func: 0 Vt swaps chosen
    [INFO FLW-0992] 1 Vt swaps chosen for hold, worst setup -35.7 ps
    Error: eco_hold.tcl, 134 setup -35.7 ps after the hold swaps

Setup margin before routing
---------------------------

To see how much margin the global route repair can buy, its stage was run once more on the tree database of this
run, outside the project's stamps, with the flow settings of commit 0abd755 and ``SETUP_SLACK_MARGIN=40`` (ORFS
target ``do-5_1_grt``, 6 threads). The repair reached +6.8 ps with 2,914 endpoints still inside the 40 ps margin,
where it reaches +0.005 ps with no margin. A margin at that stage therefore buys at most about 7 ps here, well short
of the 35.7 ps that routing costs on this path. The swap select needs a change of structure, such as copies of it formed
from registered terms and placed with their loads, or an ECO that sizes, buffers and routes again.

What is open
------------

The layout of the present RTL is not finished and not signed off. The final stage, ``make signoff``, the own checks
and ``make handoff`` did not run on it. The last signed-off database remains rows-5 (commit b6cee35).
