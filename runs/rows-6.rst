Rows-6: command fields of each far domain, laid out
===================================================

One RTL mend changed the block after rows-5. Both far domains shared one set of register command fields, loaded at
every handshake start, and the request was dropped at every ERROR. A far side whose synchroniser had already taken a
request then served it later with whatever fields ``hclk`` held, which could be the next access's, to the other
domain, so a read of RX_WORDS became a write to RX_CTRL. Each far domain now has its own fields, loaded only at its
own start, a request stays high until its acknowledge (also after the time-out and ``hresetn``), and after a reset the
far side serves nothing until it has seen the request low. The tests ``stopped_far_clock``, ``far_reset_slow`` and
``hresetn_abandon`` fail on the RTL of rows-5 and pass on the mend. The block was laid out again from synthesis with
the flow of rows-5.

Command: ``make signoff`` in one clean checkout from an empty build folder, started at commit 360d4b7 (the RTL
change), 8 threads and 12 for detailed routing and the ECO. During the ECO stage the checkout was moved forward to
commit 52309d0, which adds tests, the handshake model, a mutant proof and documents and changes no RTL, constraint,
flow or sign-off input, so that the sign-off command would run with the new tests. The run stopped in the ECO stage,
before sign-off (section ECO), so this layout is not signed off.

Placement, tree and global route
--------------------------------

Synthesis gave 96,696 cells by sign-off's count (96,422 in rows-5). The per-domain fields, the two ready flops and
their synchronisers add about 60 flops. Synthesis took 3 minutes, placement 11, the tree and hold stages 21 and global
routing with repair 18.

::

    [INFO FLW-0925] u_occ_core: 25 cells moved beside clk_core, the farthest from 106 um
    [INFO FLW-0932] clk_core trunk: 5 buffers to 16 taps of 29 buffers, 172 gated and free roots
    [INFO FLW-0951] func legalized: hold 29.3 ps slow, 15.0 ps fast; setup 0.1 ps slow, 205.3 ps fast
    [INFO FLW-0951] shift legalized: hold 36.8 ps slow, 15.0 ps fast; setup 40.3 ps slow, 239.8 ps fast

Global routing ended with no overflow, 22.42% of the routing resources used and 973,799 um of wire. Its repair left
the flow's setup at +0.006 ps and hold at +15.0 ps with its merged constraints.

Detailed routing
----------------

Detailed routing took 48 minutes at 12 threads with 38.2 GB of peak memory and ended clean.

=====================  ==========  ==========
violations after       rows-5      rows-6
=====================  ==========  ==========
first pass             42,153      41,690
optimization 1         6,763       6,804
optimization 2         5,471       5,297
last pass              0           0
wire                   804,174     784,608 um
=====================  ==========  ==========

ECO
---

Each of the first three rounds found a net over the slew limit that a faster driver could not clear, split it behind
a new buffer and routed the block again in full, about 45 minutes each. In rows-5 only the first round did. The
second round's split left a miss for the next round, and capture, whose case analysis times other nets, split a third
net. Setup at SS stayed at about -41 ps, since a round that splits leaves setup to the next::

    [INFO FLW-0978] func: net21099 split, 45 of 90 loads behind eco_split_1 at 160.867 102.522
    [INFO FLW-0978] func: net22116 split, 47 of 94 loads behind eco_split_2 at 183.871 72.347
    [INFO FLW-0977] func: 8 slew or capacitance misses on 1 nets, to be split: net20627
    [WARNING FLW-0983] func: slew or capacitance misses after the edits, left to the next round
    [INFO FLW-0977] capture: 13 slew or capacitance misses on 1 nets, to be split: net16336
    [INFO FLW-0971] capture after: hold 23.6 ps slow, 1.1 ps fast; setup -43.6 ps slow, 190.3 ps fast

The shift round, the first that must end clean, then stopped on a hold miss at an output port, which the rounds do
not repair::

    [INFO FLW-0971] shift before: hold 30.5 ps slow, -6.1 ps fast; setup 54.7 ps slow, 226.0 ps fast
    Error: eco.tcl, 360 shift: hold -6.1 ps at the output port scan_out[12]

After the tree's hold stage the flow read shift hold at FF at +15.0 ps or more on every endpoint, with placement
parasitics. With routed parasitics after the three full routings, both clk_rx chain ends miss at FF. A report on the
capture round's database with the shift round's extraction gives the cause, the one already open for
``scan_out[14]`` and ``scan_out[15]``: the chain end is clocked through the clk_rx tree (155 ps at FF), while the
port's hold requirement counts from the ``scan_clk`` arrival that the longer clk_core tree sets (242 ps). The tree's
hold stage put two hold buffers before ``scan_out[12]``, which no longer cover it::

    Startpoint: u_rx_bridge.rdata_out[8]$_SDFFCE_PN0P_ (clocked by scan_clk)
    Endpoint: scan_out[12] (output port clocked by scan_clk)
    Corner: fast
      154.9  u_rx_bridge.rdata_out[8]$_SDFFCE_PN0P_/CLK
      244.3  data arrival time
      250.4  data required time
       -6.1  slack (VIOLATED)
    scan_out[13]: -5.8 ps at FF, scan_out[14]: +4.1 ps at FF

What is open
------------

The layout of the mended RTL is not finished and not signed off: the ECO stage, the hold stage, the final stage and
``make signoff`` did not run to the end, and no own check ran on a final database. Two causes are for the flow: a
split should not leave a slew miss for a later round, so that one full routing serves, and the rounds or the hold
stage should delay an output port that misses hold in shift, as they delay inputs. The RTL that this layout carries
also has the open faults S3 and S8 to S12 of the design review, whose fix changes the RTL again, so the next layout
starts from synthesis in any case.
