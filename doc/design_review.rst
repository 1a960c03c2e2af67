Design review
=============

The plan was checked against the requirements by working concrete cases through it: traffic patterns through the
scheduler and the FIFO, resets and mode changes, and the area, clock and timing budgets recomputed from the floorplan.
Each fault that could be shown with a failing case is listed below with the fix now in the design and the test or run
that covers it. A second pass over the revised plan found five more cases (R1 to R5), which are listed the same way.
The first routed layout gave five more (L1 to L5), and the floorplan that L1 asked for was reviewed in the same way
before its first run (F1 to F7). The reset handshakes that replaced a synchroniser of every reset pin in every domain, and
the loss mark after a hunt, were reviewed in the same way before their layout (H1 to H5). S1 is a fault of that
change seen at the ports afterwards, and the mend of STATUS and the register refusal that followed was reviewed in
the same way (S2 to S7). S2 to S4 were there before it. The mend of S2, command fields of each far domain's own,
was reviewed in the same way before its layout (S8 to S10, and S3 again), and a protocol model of the handshakes
found S11 and, in the FIFO's hand-overs, S12. One change mends S3 and S8 to S12: each far bridge answers every request
exactly once and refuses it in reset, and no acknowledge has a reset. It was reviewed in the same way before its
layout (S13 to S15).

Run names refer to the records under runs/. Test names without a prefix are runs of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - id
     - failing case
     - severity
     - fix in the design
     - covered by
   * - O1
     - A run is queued to the lane that holds its context, and that lane then swaps the context out over the save bus.
       The lane reaches the run with the context in neither slot, or decodes it from stale state.
     - serious
     - A run goes to the holding lane only when it continues that lane's last queued run. Otherwise the context is
       sent over the save bus at once with lookup priority, and the forward also selects the save bus.
     - rotation, protocol models
   * - O2
     - Two contexts alternating every four packets both stay bound to lane 0, which then gets more packets than it
       can decode. The parser stalls and the FIFO drops about a quarter of the words while three lanes idle.
     - serious
     - The rule of O1.
     - alternate (throughput at least 100 Gb/s, no drops)
   * - O3
     - A burst whose packet count is not a multiple of four stops, and its last beat waits for sequence numbers that
       are never issued. L5, a limit case, is the same fault.
     - serious
     - After 16 idle core cycles the parser closes the open run, pads the sequence number to a multiple of four and
       the last beat carries ``m_axis_tlast``.
     - bursts
   * - O4
     - Holding a run's first word until its lane is chosen costs two cycles a run, which limits the parser to
       72 Gb/s.
     - moderate
     - An assignment queue releases a run's packets only once its lane is known, while the parser goes on reading a
       word every cycle (see R3).
     - workload, short_runs
   * - L1
     - With ``scan_en`` synchronised into ``scan_clk``, a tester that stops ``scan_clk`` before lowering ``scan_en``
       leaves the scan leg selected and capture gets no pulse. The controller's own flops would also shift pattern
       data.
     - serious
     - The scan leg is gated by ``scan_en`` directly and ``scan_en`` is synchronised into the functional domain only.
       One ICG carries the select and the count. The controller's synchroniser and counter are not scanned.
     - OCC testbench
   * - L2
     - The test-mode constraints could not be written as planned. False paths between domains in capture drop the
       bound on every crossing, case analysis on ``test_mode`` does not pass the select flops, and the controllers'
       own flops have no clock in shift.
     - serious
     - Case analysis on each controller's leg-select pins, every running clock created in every mode, and the same
       bounded max delay on crossings in all three modes.
     - ``signoff run --early`` in func, shift and capture (placement-7, all pass); route-3, the full run on the
       routed layout: sdc, constrained and exceptions pass in all three modes, and every crossing keeps its bound.
       Slack fails in every mode (open, see route-3)
   * - L3
     - A reset of one FIFO side alone moves one pointer, so the other side sees a wrong fill level and decodes stale
       or repeated words.
     - serious
     - Either reset resets both sides. Words are dropped and counted until both sides are out of reset.
     - rx_reset, core_reset
   * - L4
     - An AHB read of an rx register with ``clk_rx`` stopped and ``rx_rst_n`` low starts a handshake that never ends,
       and ``hreadyout`` stays low.
     - serious
     - The raw resets are synchronised into ``hclk``. An access to a domain in reset gets ERROR without a handshake,
       and a handshake ends with ERROR after 64 ``hclk`` cycles or when its far side resets.
     - ahb, rx_reset, core_reset
   * - B1
     - The twelve bank and history macros have 523 um of pin edge, but a two-sided spine offers 336 um.
     - serious
     - A spine of four macro columns with a central channel of at least 20 um.
     - route-2 and route-3: the global route of the frozen RTL has no overflow (M2 and M3 44% used) and detailed
       routing ends with no violation. In route-1 the reroute after the flow's global-route repair had
       overflowed by one track in three places at the central channel's mouths, so that repair is left out
   * - B2
     - Three controller gates in series, a clock gate, 294 um of wire and two fan-out levels exceed 350 ps of
       insertion delay before derate.
     - serious
     - A two-cell controller (ICG and OR2), SLVT clock cells, the ``clk_core`` pin at the middle of the south edge,
       and the trunk on M6 and M7.
     - ``make clock-report``: routed (route-3, cts-3's tree) clk_core insertion 765.8 ps and skew 302.7 ps, set
       by the macro clock pins' wires, both missed; the designed trunk of cts-4 gives 342.4 ps and 42.9 ps
       before routing (clk_rx 37.3 ps). Open until a tree with the trunk is routed
   * - B3
     - Lookup, lane choice and the address fan-out to twelve macros in series do not fit in cycle 1.
     - serious
     - The macros' address and enable come from the header register alone, with the lookup in parallel (speculative
       read).
     - route-3, ``make report`` with the routed parasitics: setup to the macros' address and enable pins at SS
       has 55.6 ps to spare (a bank macro's address). Hold at FF misses by 216.9 ps at a history macro's address,
       because its clock pin is clocked about 300 ps after the driving flops (open, see B2)
   * - B4
     - The cell ceiling lets a synthesis half again above the estimate pass, and no count by unit was given, although
       the macro inputs alone need thousands of hold buffers.
     - moderate
     - Cells are counted by unit from the first synthesis, and NUM_LANES is set from that count.
     - placement-7: 96,771 cells at synthesis, 97,483 placed; route-3: 110,053 after the clock trees and hold
       repair
   * - N1
     - The history store is 69% busy at full rate, not 35%, because every fetch and save uses all eight macros.
     - not a fault
     - None needed. The plan states the figure.
     - workload
   * - R1
     - With a backlog and a new context every two packets, every header reads the history store, so the save
       register never writes. The four shadows fill with unsaved contexts and the repeated speculative read blocks
       the save that would free one.
     - serious
     - A waiting header issues no read, so saves drain. A lane is chosen only if its shadow is empty. Excess traffic
       backs up into the FIFO.
     - short_runs, protocol models
   * - R2
     - Words dropped after a core reset or an overflow can hold a new full address for a context that is still
       marked synced. The next short address is joined to stale upper bits and the record looks valid.
     - serious
     - Every FIFO word written after a drop, and the first after an rx reset, carries a loss mark. The parser keeps a
       table of contexts seen since the last loss and clears synced on the first packet of each context after it.
     - overflow, core_reset, rx_reset
   * - R3
     - A fixed three-cycle packet delay line does not match a scheduler that takes one header a cycle. Two one-packet
       runs in one word send the second packet to a lane that is not yet chosen.
     - serious
     - The delay line is replaced by the assignment queue of O4, which releases a run only after its lane is chosen.
       The parser stalls when the header or packet queue is full.
     - short_runs, random
   * - R4
     - With SYNC in the upper half of a PHY word, the last packet of a burst has no partner and stays in the aligner,
       where the parser's idle flush cannot reach it.
     - serious
     - After 32 idle ``clk_rx`` cycles the aligner writes the held packet with a PAD packet in the high half.
     - realign, bursts
   * - R5
     - Case analysis makes the functional ICG's enable constant in every mode, so the setup path from the pulse
       counter to the gate is never checked. The delay of ``scan_en`` to the scan flops after it falls is also
       unbounded.
     - serious
     - In capture the functional ICG's enable is left free, so its check runs at the functional period. ``scan_en``
       to the scan flops has a max delay shorter than the earliest launch pulse.
     - ``make capture-report`` on the routed database of rows-3: the worst gate enable meets setup by 680.0 ps
       (``clk_core``, SS) and hold by 56.9 ps (``clk_core``, FF), and ``scan_en`` reaches all 14,325 scan enables
       within its bound with 932.8 ps to spare at SS and 1,213.3 ps at FF. OCC testbench
   * - L1
     - The spine makes the store buses cross macro columns on M6 alone. The worst path of route-3 leaves the
       scheduler's grant register over a buffer net of 375 um of wire whose pins span 125 um, at 877 ps of slew, and
       routed setup is -511 ps at SS against -34 ps placed. A 138 um column offers about 2,100 M6 tracks, while the
       fetch broadcast and the lanes' save data cross an outer column on each side.
     - serious
     - The store is placed in two rows along the north and south edges, pairs facing each other across vertical
       channels, with the scheduler and the lanes in the band between (plan, section Floorplan).
     - rows-1 and rows-2 global routes (no overflow); rows-1 and rows-3 detailed routes (clean, 805,224 and
       806,089 um of wire, routed setup at SS -60.1 and -40.4 ps before the ECO against -511 ps on the spine)
   * - L2
     - The flow never repairs with routed lengths. The global-route repair was switched off after route-1 and the ECO
       stage never ran, so the long nets keep their placement-time buffering (1,682 pins over the slew limit).
     - serious
     - The global-route repair is back with 20% of the slew and capacitance limits held in reserve, design repair
       buffers every net at most every 120 um after placement, and the ECO on the routed database is a stage before
       the final one.
     - rows-1 global route (18 slew repairs, no overflow); the ECO of eco-1 and rows-3 (one net of 93 loads
       over the slew limit after routing, split behind a new buffer and routed again)
   * - L3
     - The flow repairs against one merged mode with hold false between every pair of domains, while sign-off times
       func, shift and capture, so 316 ps of hold in shift between domains on ``scan_clk`` was first seen at sign-off.
     - serious
     - Hold is repaired after the tree against each mode's own constraints at SS and FF, one session a mode, and the
       exception that shift needs stands in the shift constraints with its reason.
     - rows-1 hold stage (hold at least 15 ps in every mode at SS and FF with placement parasitics); sign-off's
       exception check on the shift constraints, run on route-3's layout
   * - L4
     - The capture bound on ``scan_en`` selects SE pins by the name SDFH*, so a flop resized to another scan master
       drops out of the bound with no message.
     - moderate
     - Every scan flop's enable pin is selected without a name pattern, and the count is compared with the chain
       description.
     - ``make se-count-test``, run on route-3's layout (14,325 pins against 14,325 flops); ``make capture-report``
       counts the bounded enables again on rows-3 (14,325)
   * - L5
     - No four-state check of the control outputs after reset. Run from an all-X start, ``m_axis_tlast`` stayed unknown
       after every reset until the first beat.
     - moderate
     - ``make reset-x`` runs the check in CI, and ``m_axis_tlast`` has a reset (plan, section RTL freeze).
     - reset-x, reset-x-test
   * - F1
     - The vertical cut of the band west of the scheduler carries 3,530 to 3,700 nets (both slots of two lanes, the
       fetch bus, the western macros' data, packets and records) against about 3,790 tracks, 93 to 98%.
     - serious
     - The plan counts M6 over the macro rows (about 4,700 tracks in all) and states the detour. If the global route
       overflows there or the save path misses, each lane selects its own slot, which halves the save data.
     - rows-1 global route: no overflow, M6 19.5% used
   * - F2
     - An 18 um opening and 16 um history channels leave rows of 13.9 and 12 um beside macros, which get no tap cells,
       and the north-west strip was misstated.
     - moderate
     - A 19 um opening, 18.5 um history channels with the pairs back to back two sites apart, and the strips as the
       script places them (28.7 and 20.6 um).
     - ``make check``
   * - F3
     - The reorder buffer's write acknowledge is a combinational round trip from the westmost lane to the buffer's
       arbiter and back, about 330 um, with no budget in the plan.
     - moderate
     - Budgeted in the plan (about 470 ps with repeaters). The path is read at the global route before the store is
       accepted, and the acknowledge would be registered if it misses.
     - rows-1 global route: setup +0.137 ps after repair with the flow's constraints
   * - F4
     - The trunk's box runs from the FIFO's read side to the egress register, so the farthest tap is about 240 um
       from the controller, not 200, and shift adds the ``scan_clk`` leg with no budget.
     - moderate
     - Budget restated as 263 ps in func and about 321 ps in shift.
     - ``make clock-report`` on the routed database
   * - F5
     - The slew rule's arithmetic was wrong: a detour of half again on a 120 um net reaches 241 ps, three quarters of
       the limit.
     - minor
     - Stated as such. The global-route repair reads the routed lengths with 20% held in reserve.
     - sign-off's electrical check
   * - F6
     - 840 of the 2,212 macro inputs are tied, and the others sit on 928 nets, so the channel and hold-buffer counts
       were too high.
     - minor
     - Counts corrected in the plan.
     - none needed
   * - F7
     - The fetch and save registers cannot be within 100 um of every macro pin, the bank read row left about 475 ps
       unstated, and the save select is 8:1, not 4:1.
     - minor
     - Figures restated in the plan.
     - none needed
   * - H1
     - Two ``rx_rst_n`` pulses about six ``clk_rx`` cycles apart while words flow. The second comes while the first
       handshake's acknowledge is still returning, so the write side clears its pointers but cannot raise a new
       request, and the read side reads four words a second time.
     - serious
     - The far side also stays in reset while the handshake's pending flag is seen. The flag changes in the same
       cycle as the pointers.
     - reset_pulses (pairs of pulses)
   * - H2
     - A one-cycle ``rx_rst_n`` pulse with ``clk_core`` stopped just after it. The write side stays in reset until
       ``clk_core`` returns the acknowledge, and every word is dropped, while the integration notes asked for
       ``clk_core`` only while a reset is low.
     - moderate
     - The integration notes require both FIFO clocks to run until the handshake has completed, and give its length.
     - none needed
   * - H3
     - All resets asserted, ``core_rst_n`` released 20 ns before ``rx_rst_n``. The read side leaves reset before the
       write side, against the integration notes' order rule, though with the write pointer held at 0 it only sees
       the FIFO empty.
     - minor
     - The order rule is replaced by the handshake rule.
     - none needed
   * - H4
     - A one-cycle ``core_rst_n`` pulse in traffic. The rx side writes for up to four more ``clk_rx`` cycles before the
       request reaches it, and those words are emptied with the FIFO without a drop count.
     - minor
     - None. The core reset clears every context, so no record depends on them. The interface states it.
     - reset_pulses
   * - H5
     - The interface and the plan still gave the old rules for the loss mark and the burst end.
     - minor
     - Both documents give the new rules.
     - hunt_mark, pad_fill
   * - S1
     - ``rx_rst_n``, ``core_rst_n`` and ``hresetn`` low together for 40 ns, the first two released, and ``hresetn``
       released 200 ns later. STATUS reads 0x3 at the third edge and a read of PKTS_IN gets ERROR, because STATUS
       and the refusal came from the reset hand-over, whose acknowledge ``hresetn`` held low. The same after a
       reset while ``hclk`` is stopped, which the hand-over shows only when ``hclk`` runs again.
     - serious
     - STATUS bits 0 and 1 and the refusal come from each domain's synchronised reset through a synchroniser on
       ``hclk``. The hand-over only ends a handshake in flight with ERROR, and a handshake starts one cycle later and
       not during a hand-over.
     - hresetn_last, hclk_stopped
   * - S2
     - ``clk_rx`` at 50 MHz. A read of RX_WORDS ends with ERROR on a reset of the rx domain while its request is in
       the rx synchroniser, and a write of CORE_CTRL follows. The rx side then serves the old request with the new
       command fields and writes 0 to RX_CTRL, which stops the rx path without an error. The same with ``clk_core``
       stopped during a read that times out, and with a read left in the rx synchroniser by ``hresetn``.
     - serious
     - Each far domain has command fields of its own, loaded only at its own start. A request stays high until its
       acknowledge, also after the time-out and ``hresetn``, and a start to a domain waits until its last handshake
       has closed. After its reset the far side serves no request until it has seen the request low (ready,
       synchronised into ``hclk``), and ``hclk`` drops a request when the reset is handed over. A simulation review
       of 476 random runs with metastability modelled found no serve twice or with another access's fields.
     - stopped_far_clock, far_reset_slow, hresetn_abandon
   * - S3
     - A ``rx_rst_n`` pulse of one ``clk_rx`` cycle that ends 2.7 ns before a write's handshake starts, or that
       begins while the request is in the rx synchroniser. The write ends with ERROR, and the rx side carries it out
       after the reset. After the mend of S2 this remains at the rated clocks in two windows: the reset begins while
       the request is only in the synchroniser's first stage, so that ready is set by a low sample from before the
       request rose, or it ends before the start but before ``hclk`` has seen it (76 of 900 directed trials at the
       rated clocks, none with ``clk_rx`` at 12 ns or slower).
     - moderate
     - The far side decides. Its bridge answers each request once, at the first edge at which it sees it, and refuses
       it when its domain is in reset, and ``hclk`` ends a started access only on that answer (ERROR when refused) or
       the time-out. The hand-overs of the far resets to ``hclk`` are gone. ERROR at a far reset now means no effect.
     - far_reset_slow, reset_pulses, hclk_stopped (ERROR leaves RX_CTRL unchanged), handshake model
   * - S4
     - A one-cycle far reset after the far side has answered a write but before ``hclk`` has seen the acknowledge.
       The write ends with OKAY, and the reset undoes it.
     - minor
     - The interface states OKAY where the far domain answered out of reset, before or after the reset, with the
       value at the answer.
     - reset_pulses, hclk_stopped (reads in flight)
   * - S5
     - An rx reset sampled by the last ``hclk`` edge before ``hclk`` stops. At the first edge after ``hclk`` runs again
       STATUS bit 0 still reads 1 and an access to RX_CTRL gets ERROR, although the domain left reset 400 ns before.
     - minor
     - The interface states that the first two edges after ``hclk`` runs again can show a reset that the last two
       before the stop sampled.
     - none
   * - S6
     - A four-state start with all resets low for 5 ns at the rated clocks. The hand-overs to ``hclk`` stay unknown,
       and a later read of RX_WORDS ends with OKAY without being served.
     - minor
     - The hand-overs to ``hclk`` are gone with the mend of S11. The loops that remain have no reset by design
       (S13).
     - reset-x
   * - S7
     - The checks of reset_pulses that every pulse which acted gives some read ERROR and shows in STATUS rested on
       the old hand-over view of several ``hclk`` cycles, and fail 186 times on the mend.
     - moderate
     - The test checks the new rule: no stale STATUS or refusal after the bound, and a read in flight at the reset
       ends with ERROR or a value from before it.
     - reset_pulses
   * - S8
     - ``hresetn`` falls during a write's data phase. The handshake still starts at the first three ``hclk`` edges
       after, since the request and the fields are not held by ``hresetn``, and takes ``hwdata`` as the master drives
       it in its reset. A write of 1 to RX_CTRL became a write of 0. With the request now held until it is served,
       this happens at any far clock.
     - minor
     - ``hwdata`` is taken at the first data-phase edge, and the handshake starts at the third edge after the address
       phase, one later than before, only while the synchronised ``hresetn`` is high. At that edge the two-stage
       synchroniser shows the pin as it was when the data was taken, so a write whose data phase ``hresetn`` cut
       before the data was taken never starts. Taking the data early and starting at the second edge would still
       start the write of the failing case, since the synchronised ``hresetn`` is then still high.
     - hresetn_data (64 of its 96 cases fail before the mend), hresetn_abandon
   * - S9
     - Power-up or the end of test mode with a request flop at 1 and the far side's ready at 0, followed by
       ``hresetn`` alone. The domain stays busy, and every access to it ends with ERROR after the time-out, since
       ``hresetn`` no longer clears a request and ready rises only once the request is seen low.
     - minor
     - The integration notes require ``rx_rst_n`` and ``core_rst_n`` at power-up and after test mode. With the mend
       of S3 the far domain answers a request that powers up high, and refuses it in reset, so no domain stays busy.
     - reset-x (all resets together)
   * - S10
     - The last handshake of a domain closes in the cycle of a waiting access's time-out. The access starts and ends
       with ERROR in the same cycle, and the far domain carries it out later (39 times in 140 random runs).
     - minor
     - No handshake starts in the time-out cycle.
     - none (the bench does not reach that cycle, and the handshake model lets the time-out fire at any edge)
   * - S11
     - A reset of the rx domain is handed to ``hclk``, and ``hresetn`` falls while the hand-over's request is still
       seen on ``hclk``. ``hresetn`` clears the hand-over's acknowledge, which then rises a second time, and the
       sending side takes that stale acknowledge as the answer to the next rx reset. That hand-over then lasts one
       ``clk_rx`` cycle and no ``hclk`` edge need see it. With the next reset one ``clk_rx`` cycle long, ``hclk``
       sees nothing: a request that the reset left unserved stays high with ready low, so every later rx access ends
       with ERROR until the next rx reset, or, with the request still in the first synchroniser stage, the old request
       is served after the next access to rx has loaded its fields.
     - serious
     - The hand-overs of the far resets to ``hclk`` are removed, since the bridge's answer now tells ``hclk`` whether the
       access was carried out. The bridge's acknowledge follows the request with no reset, so it rises once for each
       request whatever either side's resets do.
     - handshake model (a bridge acknowledge cleared by its own reset is one of its mutants and fails with one pulse)
   * - S12
     - The same stale acknowledge in the crossing FIFO's reset handshakes, whose receiving side is cleared by its own
       domain's reset. A core reset while an rx reset is handed to the core side clears the acknowledge while the
       request is still seen, it rises again, and the rx side takes it for the answer to the next one-cycle rx reset,
       so the read side may not be reset with the write side. The reset hand-over model shows it with three reset
       pulses.
     - serious
     - The reset handshake's acknowledge follows the request with no reset (the destination's own reset no longer
       clears it). The four-state start of such a loop is S13.
     - reset hand-over model (the acknowledge cleared by the destination's reset is its mutant, which passes with two
       resets and fails with three)
   * - S13
     - A four-state start of the mended RTL. The four handshake loops (the FIFO's two reset handshakes and the two
       register bridges with their requests on ``hclk``) have no reset, so each stays X for ever, and
       ``m_axis_tvalid`` and ``m_axis_tlast`` stay X after every reset. In silicon each flop holds 0 or 1, and the
       loops settle while the resets are held.
     - minor
     - None in the RTL, since a reset in the loop is what let an acknowledge rise twice. The reset check loads the
       loops' 26 flops 20 ns into the first reset with four power-up patterns (all 0, all 1, two mixed), and each loop
       must be at rest at the end. The integration notes tell a chip-level four-state simulation to do the same.
     - reset-x (16 runs; each loop left X fails)
   * - S14
     - The checks of reset_pulses and hclk_stopped that a read in flight at a far reset ends with ERROR or a value
       from before the reset, and several tests' timing aimed at the start at the second edge, fail on the mend (every
       short pulse of reset_pulses).
     - moderate
     - The tests check the rule that now holds: ERROR without effect, or OKAY with a value from before the reset or
       counted from zero after it, with the start at the third edge.
     - reset_pulses, hclk_stopped, stopped_far_clock, far_reset_slow
   * - S15
     - Power-up with only ``hresetn`` asserted and a register request that powers up high. The far domain, out of
       reset, carries the request out with the command fields that powered up, which can be a write to RX_CTRL or
       CORE_CTRL.
     - minor
     - None in the RTL. The integration notes require all three resets at power-up, so that such a request is refused.
     - reset-x (all resets together)
