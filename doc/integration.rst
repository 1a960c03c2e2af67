Integration notes
=================

Flagtail-TSD is delivered as one hard macro, ``flagtail_tsd``, in ASAP7. It has four clock inputs, three asynchronous
resets, full scan with an on-chip clock controller in each fast domain and in ``hclk``, and supply pins on M7. The
ports and registers are specified in the interface document.

Hand-off views
--------------

The Makefile builds every view from a clean checkout: ``make handoff`` runs the flow to GDS and collects the views in
``build/flow/handoff``. The scan-chain description is written by the flow as ``scan_chains.txt`` when it stitches the
chains after global placement. Each corner's Liberty view is written in an OpenROAD session that loads that corner
alone, from the flow's constraints with the input driving cell removed, so the chip's timing adds its own drivers.
The views of route-3 were built from the routed layout of the frozen RTL, which has not passed sign-off (README).

=======================  =========================================================  =========================
view                     contents                                                   state
=======================  =========================================================  =========================
GDS                      routed layout of ``flagtail_tsd``, macros as black boxes    built, route-3
abstract LEF             outline, pins, blockages on M1 to M7                       built, route-3
Liberty                  timing model, one file per corner (slow and fast)          built, route-3
netlist                  scan-stitched, post-route Verilog                          built, route-3
SPEF                     extracted parasitics, one set of RC rules for all corners  built, route-3
SDC                      one file per mode: func, shift, capture                    copied from constraints/
scan-chain description   16 chains with their clock domain, length and order        written at placement
=======================  =========================================================  =========================

The SDC files source the port budget helpers that are installed with the sign-off command (``at_mean_arrival``),
so a chip that reads them needs those helpers or their results. Timing, area, power and IR-drop figures come from
the sign-off run and are given in the README's table of targets and results.

Clocks and pins
---------------

Ingress pins are on the west edge, egress pins on the east edge, and the AHB, clock, reset and test pins on the south
edge, west of the context store's south macro row. The ``clk_core`` pin is in the opening between that row's two
bank pairs, 8 um west of the middle of the south edge. Each clock controller is placed beside its own clock
pin, so the pin is the root of its tree.

==========  ===========  ================  ==================  ==============================================
clock       frequency    source            pin edge            domain
==========  ===========  ================  ==================  ==============================================
clk_core    1.125 GHz    probe PLL         south, middle       parser, scheduler, lanes, reorder buffer, egress
clk_rx      781.25 MHz   PHY deserializer  west                aligner, FIFO write side
hclk        250 MHz      fabric            south               AHB-Lite register file
scan_clk    100 MHz      test pin          south               every scan flop, in shift only
==========  ===========  ================  ==================  ==============================================

``clk_core``, ``clk_rx`` and ``hclk`` are asynchronous to each other. Every path between them is a synchronised
crossing with a bounded max delay, so no timing relation between them is needed at the top level.

Resets
------

``rx_rst_n``, ``core_rst_n`` and ``hresetn`` are active low and can be asserted and released asynchronously. Each is
synchronised into its own domain and drives only synchronous resets inside, so each clock must run while its reset is
low and for four cycles after it rises. A reset of one domain alone is allowed at any time. Its effect on the other
domains is given in the interface document, section Resets.

Test protocol
-------------

``test_mode`` must be high in shift and capture and low in functional use. ``scan_clk`` must be held low while
``scan_en`` changes, because the scan leg of each controller is gated by ``scan_en`` directly.

#. Shift: ``scan_en`` high, ``scan_clk`` pulses and loads the chains, including each controller's count register.
#. Capture: with ``scan_clk`` low, ``scan_en`` falls. Each controller then gives two pulses of its functional clock
   (launch and capture), so the functional clocks must be running.
#. ``scan_en`` rises again, still with ``scan_clk`` low, and shift resumes.

``scan_en`` must stay low for at least 25 ns in capture, since the last pulse can come up to five and a half
functional periods after the fall (22 ns on ``hclk``). After ``test_mode`` rises, the first ``scan_clk`` pulse must
wait 20 ns, so that the functional leg of the ``hclk`` controller has closed. These are the times that the controller
testbench uses.

Chains 0 to 11 are on ``clk_core``, 12 and 13 on ``clk_rx``, and 14 and 15 on ``hclk``. No chain mixes domains, and
paths between domains are not captured at speed.

Power
-----

The supply pins are the M7 straps of the block's grid, 10.8 um apart for each rail and running north to south. The
chip must feed them from its own M8 straps no more than 45 um apart, crossing every M7 pin, because the block's
IR-drop analysis feeds each rail only at those crossings (four rows of feeds at y = 25, 70, 115 and 160 um). The
macro power figures used for IR analysis are estimates:

==================================  ========  =====  ===============
macro                               mW each   count  mW total
==================================  ========  =====  ===============
fakeram7_64x256, fakeram_256x64     2.0       12     24.0
fakeram_256x128                     3.0       2      6.0
fakeregfile_128x64                  1.5       2      3.0
==================================  ========  =====  ===============

The static IR-drop limit inside the block is 3% of the supply on each rail. This drop adds to the drop in the chip
grid above the block, so the chip's budget for its own grid must leave this 3% free.
