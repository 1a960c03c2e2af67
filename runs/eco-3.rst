ECO 3: the count registers on the chains
========================================

The requirements hold each controller's capture pulse count in a scan-loaded register, and up to eco-2 the three
count registers were on no chain (they loaded 2 on a ``scan_clk`` edge outside test mode). This run puts them on
the chains in the ECO stage, on the routed database of rows-3 (the same synthesis, placement, tree, global and
detailed route, kept in the build folder). Commands: ``make final`` (12 threads for the ECO), then ``make signoff``,
``make occ-gate-test`` and ``make capture-report``.

Edit
----

The first ECO round (flow/scan_counts.tcl) swaps each count register for its scan twin in place and appends it to
the end of a ``clk_core`` chain: ``u_occ_core`` to chain 4, ``u_occ_rx`` and then ``u_occ_hclk`` to chain 0, each
the chain whose end lies nearest. The registers run on ``scan_clk`` alone, on a branch that the tree had balanced
at about 380 ps at SS, with the ``clk_core`` flops' arrival in shift (320 to 404 ps). The ``clk_rx`` and ``hclk``
chains arrive 90 and 180 ps earlier in shift, so they were not used. A trial placement of the edit on the routed
database, timed with that database's extraction, gave these hold slacks at the joins:

=====================================  ============  ===========
join (shift, hold)                     no buffers    5 buffers
=====================================  ============  ===========
chain 4 to ``u_occ_core`` bit 0, SS    -38.5 ps      +53.2 ps
chain 4 to ``u_occ_core`` bit 0, FF    -30.1 ps      +17.6 ps
chain 0 to ``u_occ_rx`` bit 0, FF      -4.6 ps       +48.5 ps
=====================================  ============  ===========

so each join from a chain flop takes five BUFx2 (none where one controller's register follows another's). The
controllers' cut netlist and testbench (``make occ-gate``) now shift the count in from the chain ends.

First try: the chain taken off at its last flop
-----------------------------------------------

The first version moved the buffer that followed the chain's last flop onto the count registers. ``make signoff``
on commit ec1a86a failed:

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 20 of 14391 registers' next states differ from the synthesised netlist:
            u_core.u_parser.head_0[0], u_core.u_parser.head_1[0], u_core.u_parser.held[0], ...
    FAIL  gatesim      11 of 22 items passed
    FAIL  rtl          5 of 6 items passed
    FAIL  crossings    14 of 15 items passed
            fail other/*: *, u_occ_core.pulse_count, ...: matches no crossing that an earlier entry has not taken
    ERROR power        the workload test=workload fails on the final netlist

The buffer after ``u_fifo.queue[0][0]`` (chain 0) also drove functional logic, which then read the count register.
The edit now leaves the flop's net as it is, takes the ``scan_out`` port off its old driver, gives it a new buffer or
inverter of the old path's polarity after the last count register, and removes the cells left without a load. On
the trial database sign-off's equiv check passed and the chain flush passed. The crossing entry for the count
registers' SI was dropped, since sign-off searches crossings with ``scan_en`` at 0 and finds none there.

Second try
----------

::

    [INFO FLW-0971] func before: hold 22.8 ps slow, 0.4 ps fast; setup -40.4 ps slow, 166.2 ps fast
    [INFO FLW-0984] scan counts: u_occ_core.pulse_count[0]$_DFFE_PN_, u_occ_core.pulse_count[1]$_DFFE_PN_
                    appended to chain 4 after u_core.u_sched.save_data[87]$_DFFE_PP_, enable from net23921
    [INFO FLW-0984] scan counts: u_occ_rx.pulse_count[0]$_DFFE_PN_, u_occ_rx.pulse_count[1]$_DFFE_PN_
                    appended to chain 0 after u_fifo.queue[0][0]$_DFFE_PP_, enable from net23612
    [INFO FLW-0984] scan counts: u_occ_hclk.pulse_count[0]$_DFFE_PN_, u_occ_hclk.pulse_count[1]$_DFFE_PN_
                    appended to chain 0 after u_occ_rx.pulse_count[1]$_DFFE_PN_, enable from net23606
    [INFO FLW-0978] func: net20813 split, 47 of 93 loads behind eco_split_1 at 108.419 129.872
    [INFO FLW-0981] func: u_core.g_lane[3].u_lane.queue[453]$_DFF_P_/SI delayed by eco_hold_2
    Took 2268 seconds: detailed_route ...
    [INFO FLW-0971] func after: hold 27.0 ps slow, 5.2 ps fast; setup -48.6 ps slow, 168.2 ps fast
    [INFO FLW-0977] func: 32 slew or capacitance misses on 2 nets, to be split: net20844 net17485
    Took 2298 seconds: detailed_route ...
    [INFO FLW-0971] func after: hold 27.2 ps slow, 6.3 ps fast; setup -41.8 ps slow, 167.7 ps fast
    [INFO FLW-0971] capture repaired: hold 27.0 ps slow, 5.6 ps fast; setup 3.2 ps slow, 167.7 ps fast
    [INFO FLW-0975] capture: 277 Vt swaps chosen
    [INFO FLW-0972] shift: routed database meets setup by 3 ps, hold, slew and capacitance, no repair

The new routing of the first round left two nets over the slew limit, so the second func round split them and
routed the block a second time (each routing about 38 minutes), and setup was left to the capture round. ``make
signoff`` on commit 3eadc82 then failed on slack alone:

::

    FAIL  slack        53 of 54 items passed
            fail setup/func/SS: -0.019654 ns (at least 0), u_core_reset_core.q$_DFF_P_/QN to
            u_core.g_lane[1].u_lane.u_gate.u_icg_copy7/ENA; 3 of 30097 endpoints miss, by 0.03925 ns in all

Capture holds the test enable of the lane and bank clock gates at 1, so the ECO's capture round does not time their
functional enables, and in eco-2 the second func round had repaired them. A last func round after shift now repairs
setup again by Vt swaps. It was run with the stage's own commands on the database of the first four rounds, which a
clean build reproduces at the pinned thread count.

Result
------

::

    [INFO FLW-0971] func before: hold 27.2 ps slow, 6.3 ps fast; setup -19.7 ps slow, 167.7 ps fast
    [INFO FLW-0971] func repaired: hold 27.2 ps slow, 6.3 ps fast; setup 3.2 ps slow, 167.7 ps fast
    [INFO FLW-0975] func: 2 Vt swaps chosen

``make signoff`` on commit 679d929 (``make final`` having run the last round):

::

    PASS  slack        54 of 54 items passed
    PASS  clocks       27 of 27 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS flagtail_tsd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    shift hold proof: pass, SE at 1 on 14325 of 14325 scan flops and on 6 count registers
    FLUSH PASS

The own measurements pass on the same database (clock report, SLVT share, flush of 16 chains, shift proof, capture
report, and ``make occ-gate-test`` with its four broken copies, the new one with the chain ends inverted giving one
pulse in every controller). The ECO took 113 minutes with its two routings, and the last round 6 more.

==========================  ===================  ======================================
figure                      eco-2                eco-3
==========================  ===================  ======================================
verdict                     PASS, 28 passed      PASS, 28 passed
worst setup, SS             +3.1 ps              +3.2 ps
worst hold, FF              +6.3 ps              +5.6 ps (shift and capture)
edits                       308 Vt swaps,        284 Vt swaps, 4 buffers, 6 scan twins,
                            2 buffers            10 join buffers, 2 port drivers
count registers on chains   none                 6, chains 0 and 4
scan flops traced           14,325               14,331
skew, clk_core              52.3 ps              53.9 ps
insertion, clk_core, func   314.9 ps             316.4 ps
SLVT share                  8.96%                8.93% of 105,368 cells
wire                        806,062 um           806,170 um
power at TT                 121.3 mW             121.3 mW
IR drop                     2.24%                2.24%
controller pulses           47.2% narrowest      47.1% narrowest, count shifted in
==========================  ===================  ======================================

Not checked: counts of 0, 1 and 3 on the final netlist (the RTL bench covers 1 and 3), and the hold of the joins
in a simulation with delays (the flush has none). The hold of every join is timed by sign-off in shift.
