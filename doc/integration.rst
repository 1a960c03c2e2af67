Flagtail-TSD integration notes
==============================

Flagtail-TSD is delivered as one flat hard block, ``flagtail_tsd``, in ASAP7. The die is 277.722 x 186.57 um and
contains 16 SRAM macros. The block has four clock inputs, three asynchronous resets, full scan with a clock
controller in each functional clock domain, and supply pins on M7. Its signals route on M2 to M7. What is seen at
the ports and registers is specified in Flagtail-TSD interface, and the floorplan and clocking in Flagtail-TSD plan.
Section Release run gives the sign-off run on which this hand-off rests and its verdict.

Pins
----

The flow places the pins from the positions of the macros, so they follow the floorplan. The abstract LEF gives the
exact position of each pin. Pins on the west and east edges are on M4 and pins on the south edge on M5, the
platform's horizontal and vertical pin layers. No pin is on the north edge.

=====  =======================================  =====  ======================================================
edge   pins                                     layer  position
=====  =======================================  =====  ======================================================
west   ``clk_rx``, ``rx_rst_n``, ``rx_valid``,  M4     below the two FIFO macros, at least 4 um clear of them
       ``rx_sync``, ``rx_data[63:0]``
west   ``rx_data[127:64]``                      M4     above the FIFO macros, at least 4 um clear of them
east   ``m_axis_tdata``, ``m_axis_tvalid``,     M4     along the whole edge
       ``m_axis_tlast``, ``m_axis_tready``
south  ``clk_core``                             M5     in the 19 um opening between the two bank pairs of
                                                       the south macro row, about 8 um west of the middle of
                                                       the edge
south  ``hclk``, ``hresetn``, the AHB-Lite      M5     within 26.8 um of the south-west corner, west of the
       slave pins, ``irq``, ``core_rst_n``             south macro row
south  ``scan_clk``, ``scan_en``,               M5     in the same stretch as the AHB-Lite pins
       ``test_mode``, ``scan_in``,
       ``scan_out``
=====  =======================================  =====  ======================================================

The clock controllers stand beside their clock pins, and each pin is the root of its tree. The chip's ``clk_core``
route must therefore reach the middle of the block's south edge, where no signal pin is placed.

Budgets
~~~~~~~

The delays below are set in all three modes. Each counts from the mean arrival of its clock at the block's
registers, not from the clock pin. The inputs are driven by a BUFx4_ASAP7_75t_L and the outputs loaded with 10 fF.

==============  ===============================================  ===========  ============
clock           ports                                            input delay  output delay
                                                                 max / min    max / min
==============  ===============================================  ===========  ============
``clk_rx``      ``rx_data``, ``rx_valid``, ``rx_sync``           512 / 0 ps
``clk_core``    ``m_axis_tdata``, ``m_axis_tvalid``,                          400 / 0 ps
                ``m_axis_tlast``
``clk_core``    ``m_axis_tready``                                400 / 0 ps
``hclk``        ``hsel``, ``haddr``, ``htrans``, ``hwrite``,     2000 / 0 ps
                ``hsize``, ``hwdata``, ``hready``
``hclk``        ``hreadyout``, ``hrdata``, ``hresp``, ``irq``                 2000 / 0 ps
``clk_core``    ``scan_in[11:0]``, ``scan_out[11:0]``            4000 / 0 ps  4000 / 0 ps
``clk_rx``      ``scan_in[13:12]``, ``scan_out[13:12]``          4000 / 0 ps  4000 / 0 ps
``hclk``        ``scan_in[15:14]``, ``scan_out[15:14]``          4000 / 0 ps  4000 / 0 ps
==============  ===============================================  ===========  ============

The scan ports are timed against their chain's functional clock in func and against ``scan_clk`` in shift and
capture.

The test pins and the scan ports are constrained by mode as follows.

=============  =================  =================  =========================================================
port           func               shift              capture
=============  =================  =================  =========================================================
``test_mode``  held at 0          held at 1          held at 1
``scan_en``    held at 0          held at 1          1777.8 ps (two core periods) to the SE pin of every scan
                                                     flop and 888.9 ps to each controller's synchroniser, with
                                                     no hold check
``scan_clk``   held at 0          100 MHz clock      100 MHz clock, held low by the tester
scan ports     10 ns max delay    budgets above      10 ns max delay in place of the clock period
               in place of the
               clock period
=============  =================  =================  =========================================================

In all modes ``core_rst_n`` and ``rx_rst_n`` are bounded at 888.9 ps and ``hresetn`` at 4000 ps to their
synchronisers, with no hold check.

Clocks
------

==============  ==========  ========  ================  ===================  =============================================
clock           rate        period    source            pin                  flops
==============  ==========  ========  ================  ===================  =============================================
``clk_core``    1.125 GHz   888.9 ps  probe PLL         south, row opening   parser, scheduler, lanes, reorder buffer,
                                                                             egress, FIFO read side
``clk_rx``      781.25 MHz  1280 ps   PHY deserializer  west, below the      aligner, rx registers, FIFO write side
                                                        FIFO
``hclk``        250 MHz     4000 ps   fabric            south-west           AHB-Lite slave and its registers
``scan_clk``    100 MHz     10 ns     test pin          south-west           every scan flop, in shift only
==============  ==========  ========  ================  ===================  =============================================

The three functional clocks are asynchronous to each other. Each path between them is a synchronised crossing that
the block's constraints bound by the faster clock's period, so the chip needs no timing relation between them. The
constraints add a setup uncertainty of 3% of each period and a hold uncertainty of 8 ps.

Each rx event (a FIFO drop or an alignment loss) is held high for eight ``clk_rx`` cycles and then low for at least
eight, and ``hclk`` samples it through a two-stage synchroniser. Every event is therefore flagged in IRQ_STATUS with
``hclk`` at 125 MHz or faster, a period 2.24 ns shorter than eight ``clk_rx`` periods (10.24 ns). Events while
``hclk`` is stopped or slower are counted in RX_DROPS and ALIGN_LOSS but may not be flagged, so ``hclk`` must run for
IRQ_STATUS to record rx events.

Register accesses complete within the 64-cycle time-out with ``clk_rx`` and ``clk_core`` at 30 MHz or faster. An access
that follows another to the same domain takes up to six cycles of that domain's clock and six of ``hclk``, which is
56 ``hclk`` cycles at 30 MHz. ``clk_rx`` and ``clk_core`` may stop outside their resets. A register access to a
stopped domain then ends with ERROR after 64 ``hclk`` cycles. Its request stays open, and the domain answers it when
its clock runs again, so a write that ended with ERROR this way still takes effect then, unless the domain is in reset
at that answer. Until then every
access to that domain also ends with ERROR after 64 cycles, without effect, while the other domain answers as usual.

Clock controllers
~~~~~~~~~~~~~~~~~

``clk_core``, ``clk_rx`` and ``hclk`` each enter a controller (``u_occ_core``, ``u_occ_rx``, ``u_occ_hclk``) whose
output drives the domain's tree. A controller joins two legs with an OR gate. Each leg is an integrated clock gate,
so a closed leg stays low and a leg opens or closes only in the low phase of its clock.

==========  ================  ===========================================================================
leg         clock             enable
==========  ================  ===========================================================================
scan        ``scan_clk``      ``scan_en`` and ``test_mode``, taken from the pins without a synchroniser
functional  functional clock  high while ``test_mode`` is low. In test mode it is high for the number of
                              edges held in the count register, once the synchronised ``scan_en`` falls
==========  ================  ===========================================================================

In functional use the functional leg is open and the scan leg closed. In shift the scan leg is open, so
``scan_clk`` clocks all chain flops, and the functional clocks reach only the flops inside the controllers. In capture
both legs start closed. Each controller passes the fall of ``scan_en`` through a two-stage synchroniser on its
functional clock, detects the edge and then opens the functional leg for the count of edges, which is 2 (launch and
capture). The lane and bank clock gates take ``test_mode`` on their test enable, so they stay open in shift and
capture. The capture constraints time launch and capture at each domain's functional period.

Each count register is a two-bit register on ``scan_clk``, without reset, at the end of a ``clk_core`` chain
(section Scan chains). It shifts with its chain while ``scan_en`` is high and holds its value while ``test_mode`` is
high and ``scan_en`` low, so the tester loads the count in every shift. A count of 0 gives no pulse, and 1 to 3 give
that many. Capture is timed for 2. The controller reads the count only when the synchronised ``scan_en`` falls, and
holds its functional leg closed while ``scan_en`` is high, so shifting the count never disturbs the clock that the
controller drives. A rising edge of ``scan_clk`` while ``test_mode`` and ``scan_en`` are low also loads 2, once
``scan_en`` has been low for two cycles of the controller's functional clock.

Shift and capture
~~~~~~~~~~~~~~~~~

=======  =============  =====================  =================  ===========================================
mode     ``test_mode``  ``scan_en``            ``scan_clk``       functional clocks
=======  =============  =====================  =================  ===========================================
func     0              0                      low                running, reach all flops
shift    1              1                      pulses, 100 MHz    running, reach the controllers only
capture  1              falls, then stays low  low                running, two pulses reach each domain
=======  =============  =====================  =================  ===========================================

A tester runs the block as follows. The times in parentheses are those that the controller testbench uses.

#. Raise ``scan_en`` and then ``test_mode`` (10.4 ns later), both with ``scan_clk`` low. A functional leg closes at
   its clock's next low phase, so the first ``scan_clk`` pulse must come at least one ``hclk`` period (4 ns) after
   ``test_mode`` rises (20 ns).
#. Shift with ``scan_en`` high and ``scan_clk`` pulsing at up to 100 MHz. The shift also loads each count register:
   for a count of 2 its bit 0 takes 0 and its bit 1 takes 1.
#. After the last shift pulse, with ``scan_clk`` low, lower ``scan_en``. Each controller gives its two pulses on
   consecutive edges of its functional clock. The first comes no earlier than the third functional edge after the
   fall, and the last ends within five and a half functional periods of it (22 ns for ``hclk``). ``scan_en`` must
   stay low until the last pulse of each controller has ended (60 ns).
#. Raise ``scan_en`` with ``scan_clk`` low, and shift again (first pulse 5 to 30 ns later).
#. To leave test mode, lower ``test_mode`` and then ``scan_en`` (7 ns later), with ``scan_clk`` low.
#. Assert all three resets together before functional use, as at power-up. The shift leaves every flop at a
   pattern value, and a register handshake left open with its far side not ready is closed only by that domain's
   reset, not by ``hresetn`` alone.

The chip must guarantee the following.

- ``test_mode``, ``scan_en`` and ``scan_clk`` are held low in functional use.
  ``scan_en`` drives the SE pins of the scan flops directly, so a high ``scan_en`` selects the chains whatever the
  mode.
- ``scan_clk`` is low whenever ``scan_en`` or ``test_mode`` changes, and through the whole capture, because the scan
  leg takes its enable from the pins.
- The functional clocks run at their rates through shift and capture, because each controller synchronises
  ``scan_en`` and counts its pulses on them.
- ``scan_en`` stays low in capture until the last pulse has ended, as in step 3.

While ``test_mode`` is high the synchronised resets are held inactive, so the reset pins have no effect in shift and
capture. Paths between the fast domains are not captured at speed.

Scan chains
~~~~~~~~~~~

The flow stitches the chains by location after global placement, and no chain mixes domains.

==========  ============  =====================================
chains      domain        ports
==========  ============  =====================================
0 to 11     ``clk_core``  ``scan_in[11:0]``, ``scan_out[11:0]``
12 and 13   ``clk_rx``    ``scan_in[13:12]``, ``scan_out[13:12]``
14 and 15   ``hclk``      ``scan_in[15:14]``, ``scan_out[15:14]``
==========  ============  =====================================

Each chain runs as a loop through its slab of the core, so both of its ends lie near the south edge. No chain ends
on the first stage of a synchroniser. The scan flop has only an inverted output, so a flop at an even position
from ``scan_in`` holds the bit shifted in and one at an odd position its complement. An inverter or a buffer before
``scan_out`` makes each chain pass its input unchanged. The scan-chain description in the hand-off contains one line
per chain (index, clock, scan input, scan output and length) followed by the flops of each chain in order from
``scan_in``, each marked true or inverted. The chain lengths follow from the placed design and are given only there.
The controllers' count registers are added at the ends of ``clk_core`` chains by the ECO stage, after routing.
Those of ``u_occ_core`` end the chain whose last flop lies nearest them (chain 5 in this layout), and those of
``u_occ_rx`` and ``u_occ_hclk``, in that order, end chain 0. Bit 0 of each register comes before bit 1. The registers
run on ``scan_clk`` alone, on a branch that the tree balanced with the arrival of ``scan_clk`` at the ``clk_core``
flops in shift, so they belong to no functional domain. The ``clk_rx`` and ``hclk`` chains are clocked 90 and
180 ps earlier in shift and would need that much delay at the join. Five delay buffers at each join cover the up to
60 ps by which the chain's last flop is clocked ahead of the registers. The other flops of the controllers (the
``scan_en`` synchronisers and the pulse counters) are in no chain.

Resets
------

``rx_rst_n``, ``core_rst_n`` and ``hresetn`` are active low and can be asserted and released asynchronously. Each is
sampled by a two-stage synchroniser in one clock domain only and reaches the other domains that it acts on by a
four-phase request and acknowledge handshake. It drives only synchronous resets.

==============  ===================================  ===================================================================
reset           sampled on                           effect
==============  ===================================  ===================================================================
``rx_rst_n``    ``clk_rx``, handed to ``clk_core``   aligner back to hunting, rx counters and RX_CTRL to their reset
                                                     values, both FIFO sides emptied. STATUS bit 0 reads 1 meanwhile
``core_rst_n``  ``clk_core``, handed to ``clk_rx``   lanes, scheduler, reorder buffer, egress, core counters and
                                                     CORE_CTRL cleared, both FIFO sides emptied, STATUS bit 1 at 1.
                                                     All 256 contexts are then initialised in 256 cycles, and STATUS
                                                     bit 3 rises when this is done
``hresetn``     ``hclk``                             all ``hclk`` registers to their reset values, a register handshake
                                                     in flight abandoned. The rx and core domains keep running
==============  ===================================  ===================================================================

A pulse that spans a rising edge of its synchronising clock with the flop's setup and hold always acts. At the rated
clocks that is one period plus 0.1 ns: 1.4 ns on ``rx_rst_n``, 1.0 ns on ``core_rst_n`` and 4.1 ns on ``hresetn``. A
shorter pulse acts in all its domains or in none.

Each clock must run while its reset is low and for four cycles after it rises. Because either of ``rx_rst_n`` and
``core_rst_n`` holds both sides of the crossing FIFO, ``clk_rx`` and ``clk_core`` must both run while either of
them is low and until the FIFO's reset handshake has completed. The handshake takes up to five cycles of the reset's
own clock and four of the other after the pin rises, at most 10 ns at the rated clocks.

At power-up all three resets must be asserted together, so that a register request that powers up high is refused
by its far domain in reset rather than carried out with unknown command fields. A reset of one domain alone is allowed at any time, also in mid-traffic. While a domain is in reset its ports behave
as follows.

=========================================  ===========================================================================
ports                                      while the logic behind them is in reset
=========================================  ===========================================================================
``rx_data``, ``rx_valid``, ``rx_sync``     ignored while the rx side is in reset. During a core reset alone the
                                           aligner runs, and each word that reaches the FIFO is dropped, counted in
                                           RX_DROPS and flagged in IRQ_STATUS bit 0. The first word written after an
                                           rx reset or after a drop carries a loss mark
``m_axis_tvalid``                          low during a core reset and during the context initialisation that follows
``m_axis_tlast``                           low during a core reset
``m_axis_tdata``                           not reset. It holds its last value, which is unknown after power-up, and is
                                           valid only with ``m_axis_tvalid``
``m_axis_tready``                          ignored while ``m_axis_tvalid`` is low
``hreadyout``, ``hresp``, ``hrdata``       during ``hresetn`` the slave answers each transfer with ``hreadyout``
                                           high, OKAY and read data zero, and the transfer has no effect. Transfers
                                           are taken from the third rising edge of ``hclk`` after ``hresetn`` rises
``irq``                                    low during ``hresetn``, since IRQ_STATUS and IRQ_ENABLE are cleared. An rx
                                           or core reset does not clear IRQ_STATUS
AHB-Lite access to an rx or core register  ERROR within two ``hclk`` cycles while that domain is in reset (STATUS bit
                                           0 or 1), with no handshake. A handshake in flight when its domain enters
                                           reset ends with ERROR. STATUS follows each domain's present state, so
                                           the registers answer as soon as the domain is out of reset, also when
                                           ``hresetn`` is released last
=========================================  ===========================================================================

When all three resets are asserted together they can be released in any order. Each side of the FIFO leaves reset
only once the other side has acknowledged the reset, and the aligner starts hunting for SYNC once ``rx_rst_n`` has
been synchronised. The core registers can be reached as soon as the core is out of reset, while the contexts are
still being initialised.
Words that arrive during the initialisation are written to the FIFO but not read. The FIFO holds 128 words, so a
source that sends a word in each ``clk_rx`` cycle (1280 ps) fills it before the 256 core cycles (228 ns) end, and the
later words are dropped and counted. A source that waits for STATUS bit 3 avoids these drops.

Power
-----

The block's supply pins are the M7 straps of its grid. They run north to south over the whole core height, 0.544 um
wide with 0.544 um between a VSS strap and the VDD strap beside it, at a pitch of 10.8 um for each rail. The chip
feeds them from its M8 straps, which must cross all M7 pins of both rails and stand no more than 45 um apart.
The block's IR-drop analysis fed each rail only at those crossings, so the drop along the M7 pins between them is
included.

================================  ==========================================================================
input                             value used by the IR analysis
================================  ==========================================================================
VSS pins                          26 straps at x = 4.16 + 10.8 k um (k = 0 to 25)
VDD pins                          26 straps at x = 5.248 + 10.8 k um (k = 0 to 25)
feed points                       each M7 pin of both rails at y = 25, 70, 115 and 160 um, 104 points a rail,
                                  from which the drop is measured
netlist and parasitics            final netlist of the hand-off database with its extracted parasitics
activity                          the testbench's sustained workload (test ``workload``) simulated on that
                                  netlist in func, with ``clk_core`` at 888.9 ps
corner                            typical, 0.7 V
macro power                       each macro's own Liberty power plus an estimate added to every instance:
                                  2.0 mW for each of the 12 fakeram7_64x256 and fakeram_256x64, 3.0 mW for
                                  each of the 2 fakeram_256x128, 1.5 mW for each of the 2
                                  fakeregfile_128x64, 33.0 mW in all
resistance                        the ASAP7 kit's layer and via resistances
================================  ==========================================================================

The static IR-drop limit inside the block is 3% of the supply on each rail, from the M8 feed points down to the
cells. The drop in the chip's grid above the feed points adds to it, so the chip must keep the drop of its grid down
to the M8 straps within its total budget less the block's 3%. Sign-off of run rows-9 found 120.5 mW for the block,
67.6 mW of it in the macros, about 172 mA on each rail (1.7 mA a feed point on average), and a drop of 2.24% (15.7 mV) on VDD. The macro power is estimated, so both figures are estimates.

Hand-off views
--------------

The views for chip integration are built from the final database of one ``make signoff`` run, in the checkout of
that run. ``make handoff`` takes the flow to its final database, which the stage stamps leave as it is in an
unchanged checkout, and then runs ``make views``. That target reads only the results already in build/flow/results,
fails when one of them is missing, and collects the views in build/flow/handoff.

======================  ==========================  ====================================================================
view                    file                        contents
======================  ==========================  ====================================================================
GDS                     ``6_final.gds``             merged layout of ``flagtail_tsd`` with its fill cells, the fakeram
                                                    macros as empty cells
abstract LEF            ``flagtail_tsd.lef``        outline, the 517 signal pins and the M7 supply pins ``VDD`` and
                                                    ``VSS`` with their layers and shapes, and an obstruction on every
                                                    layer that the block uses
Liberty, SS             ``flagtail_tsd_slow.lib``   func timing model at the slow corner (library ``flagtail_tsd_slow``)
Liberty, FF             ``flagtail_tsd_fast.lib``   func timing model at the fast corner (library ``flagtail_tsd_fast``)
netlist                 ``6_final.v``               flat netlist of the final database, chains stitched
SPEF                    ``6_final.spef``            routed parasitics, one extraction for every corner
SDC                     ``constraints/``            ``func.sdc``, ``shift.sdc`` and ``capture.sdc`` with the files they
                                                    read (``clocks.sdc``, ``ports.sdc``, ``scan.sdc``)
scan-chain description  ``scan_chains.txt``         each chain with its domain, ports, length and order, and the bits
                                                    of the controllers' count registers
======================  ==========================  ====================================================================

Abstract
~~~~~~~~

The abstract has the die as its size and no site. Each pin is written with the shapes of its own port in the final
database. The obstruction on each layer from M1 to M7 (and on the threshold-voltage layers) covers the extent of the
block's shapes, which reaches the die edge on the west, east and south sides and stops 0.607 um below the north edge,
where no shape lies. The chip therefore can't route over the block on M1 to M7, and it reaches the supply pins from
M8.

Timing models
~~~~~~~~~~~~~

Each Liberty model is written by ``write_timing_model`` in an OpenROAD session of its own, which loads one corner's
libraries, the final database and the SPEF for that corner. With both corners loaded, the fast model would get the
slow clock-to-output.

The sessions read the func constraints with ``set_driving_cell`` left out, because ``write_timing_model`` counts the
driving cell of a clock port into every arc, and the chip's own drivers are timed at the top. On the route-3 database
the driving cell moved the arrival at ``m_axis_tdata[0]`` at SS from 641.16 ps to 652.31 ps, and ``set_drive 0``
after it did not remove it. In func the enable of each controller's functional clock gate is held at 1, and OpenSTA
passes no rising edge through such a gate. Those three pins (``u_occ_*.u_func_gate.u_icg/ENA``) are given a rising
case, as in the hold stage of the flow, so that every register behind the controllers is timed.

The models hold the arcs of ``clk_core``, ``clk_rx`` and ``hclk``: setup and hold at the inputs, clock-to-output at
the outputs against the output load, and the minimum and maximum clock tree path of each clock port. ``scan_clk``,
``scan_en`` and ``test_mode`` are held low in func, so the models carry no shift or capture timing. A chip that times
shift or capture uses the netlist and SPEF with that mode's constraints. The reset inputs have setup arcs only,
because their hold is not checked. The macros have typical views only, so every arc through a macro is an estimate in
both models.

Constraints
~~~~~~~~~~~

The mode constraints are the block's flat constraints. They name pins inside the block (the controllers' gates and
synchronisers and the scan flops' SE pins), so they apply to the netlist with its SPEF and not to the Liberty models.
``ports.sdc`` reads the ``at_mean_arrival`` helper from the installation of the sign-off command, and a chip flow that
reads these files needs that helper or the arrivals that it gives.

Scan-chain description
~~~~~~~~~~~~~~~~~~~~~~

The description is written by scripts/scan_description.tcl. It traces every chain in the final database from its
``scan_in`` port to its ``scan_out`` port, through any buffer that the flow has added, and fails when the order, a
length or a domain differs from the record that the flow wrote at stitching and the ECO completed, when a chain
mixes domains, or when a scan flop or a count register is on no chain. The file has three parts:

- one line per chain: index, domain, controller, ``scan_in`` and ``scan_out`` port, length, and whether
  ``scan_out`` gives the bit shifted in (true) or its complement (inverted),
- one line per bit of each controller's count register: controller, domain, bit, flop, clock, and the chain,
  position and polarity of the flop,
- the flops of each chain from ``scan_in``, position 0 first, each marked true when it holds the bit shifted in and
  inverted when it holds its complement.

A count register's flop holds the bit of the count itself, so a count of 2 is loaded by shifting 0 into bit 0
and 1 into bit 1, each through the polarity that its position gives.

Release run
~~~~~~~~~~~

The hand-off rests on run rows-9: one ``make signoff`` in a clean checkout of commit 89f0f1b from an empty build
folder, which gave SIGNOFF PASS with 29 checks passed, and every own check that it runs passed on the same
database. Among them the clock controllers pass their testbench with routed delays at SS and FF, with the count
shifted in from the chains (``make occ-gate``: 18 of 18 captures with two pulses in each controller at SS and FF, the count shifted in from the chains, narrowest phase 46.9% (clk_core, SS)). ``make handoff`` has not been run on this database, so its views are not yet built. The RTL of that commit is the RTL of this
revision.

Known weaknesses and open items
-------------------------------

- The worst setup slack is +3.1 ps at SS, from ``u_core.u_rob.release_beat[1]`` to ``u_core.u_rob.pair_written[156]``, and the worst hold slack +7.3 ps at FF, from the input ``rx_data[56]`` to ``u_align.data_in[56]``, whose driver has no slower flavour within four cells. The margins are small, so a chip-level
  analysis with other parasitics or derates may see misses inside the block.
- The clock limits are 80 ps of skew in each fast domain and 350 ps of insertion delay from the pin to a flop. On
  the routed database ``clk_core`` has 52.1 ps of skew and 327.2 ps of insertion in func, and ``clk_rx`` 19.4 ps and
  236.6 ps. In shift, which has no insertion limit, the insertion is 417.0 ps on ``clk_core``.
- The port budgets count from the mean clock arrival at the port registers, and sign-off's clock checks, which bound
  the port registers' spread about that mean, pass on rows-9.
- The ``clk_core`` trunk routes at the default width and spacing on M4 to M7, like the rest of the tree, and not with
  the planned rule of twice the width and spacing on M6 and M7. The global router puts all clock nets in one layer
  range, and it counted 200 tracks of use for any net with a non-default rule.
- In shift the hold of ``scan_out[14]`` and ``scan_out[15]`` is set by the mean arrival of ``scan_clk``, which the
  long ``clk_core`` tree sets. The hold stage pads these two ports. A delay on the scan leg of the ``hclk``
  controller would remove the cause and has not been made.
- The count registers join the chains in the ECO stage on the routed database, not at stitching. The controller
  testbench on the final netlist loads them by shift with each chain end held at 0 (a count of 2), and a broken copy
  with the chain ends inverted must give one pulse in every controller. Counts of 0 and 3 are not simulated, and
  capture is timed for two pulses only.
- The chain flush drives all domains from the one ``scan_clk`` and has no delays, so hold on the scan paths is not
  simulated. That no chain mixes domains is held by the floorplan check.
- OpenSTA passes no rising clock edge through a clock gate whose enable or test enable is held at 1. The clock
  report sets those edges by case analysis for its measurement only, and the flow's own timing leaves such registers
  untimed. A chip-level analysis with the same timer will see the same.
- The ECO stage repairs setup by Vt swaps, which keep every routed wire. A slew miss that a faster driver can't
  clear is split behind a new buffer, and a hold miss gets a buffer in front of the input (at a functional input
  only where setup has 40 ps of room). A round that adds a buffer routes the whole block again (record eco-2).
  The first round also puts the count registers on the chains, and a last func round after shift repairs the
  lane and bank clock gates' enables, which capture's case analysis leaves untimed (record eco-3).
  Extraction in OpenROAD re-encodes every wire without the router's patch shapes, so a script that extracts
  parasitics from a routed database must not write that database back.
- The four handshake loops (the FIFO's two reset handshakes, and the two register bridges with ``u_ahb.rx_request``
  and ``u_ahb.core_request``) have no reset, so that no acknowledge rises twice for one request. In a four-state
  simulation they stay unknown for ever, and so do ``m_axis_tvalid`` and ``m_axis_tlast``. Real flops hold 0 or 1,
  and the loops settle while the resets are held. A chip-level four-state simulation must deposit 0 or 1 on their 26
  flops during the first reset, as the block's reset check does (plan, section Reset check).
- From a random initial state some RTL assertions (in the reorder buffer, the egress, the scheduler and the lanes)
  fire in the first two cycles, because they are guarded only by the synchronised reset. A chip-level simulation
  that starts from random values will see them. The block's testbench starts from zeros.
- The IR-drop result rests on chip M8 straps no more than 45 um apart over the block. A wider pitch has not been
  analysed.
- DRC ran on a sample of 107 of the die's 532 windows, and 52,213 markers in 15 rules that stock blocks also break
  were not judged. A DRC run of the chip over the merged GDS may report them.
- The SRAM macros are the kit's fakeram models, with typical timing views, no layout and estimated power. Each
  figure that rests on them is an estimate.
