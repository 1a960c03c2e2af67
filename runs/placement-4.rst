Placement 4: counters through a register
========================================

Commit af41a0b. Commands: ``make place``, ``make report`` (placed timing at SS in func with the flow's constraints,
``scan_en`` held at 0, placement parasitics and ideal clocks), ``make check`` and ``make image``. The same flow
runs in CI from a clean checkout.

Synthesis gave 97,137 cells and 14,194 flops, and the floorplan measured 56.6% starting utilization. Repair after
placement went from -307 ps to -60.4 ps. After detailed placement the report reads:

::

    tns max -19298.79
    wns max -66.51
      -66.5     21  u_core.g_lane[2].u_lane.record  <- u_core.g_lane[2].u_lane.head_entry[36]$_DFF_P_/QN
      -60.9     38  u_core.g_lane[2].u_lane.active_data  <- u_core.g_lane[2].u_lane.head_entry[36]$_DFF_P_/QN
      -44.1     53  u_core.g_lane[0].u_lane.queue  <- u_core.u_parser.packet_read[1]$_SDFF_PN0_/QN
      -38.5    356  u_core.u_parser.packet_queue  <- u_core.u_parser.room$_SDFF_PN0_/QN
      -37.8     41  u_core.g_lane[2].u_lane.head_entry  <- u_core.u_parser.packet_read[1]$_SDFF_PN0_/QN

The placed design holds 100,234 standard cells and 16 macros, taps not counted, before clock trees and hold
repair. The floorplan check passed every item: routing layers, utilization, macro edges, orientation and keep-out,
517 pins on their edges, 16 chains of one domain each, and every supply pin on VDD or VSS.

The worst slack misses the plan's limit of -44 ps by 22.5 ps. Two paths remain. The lanes' decode loop runs from
the head register through the packet decode, the history select and the address and timestamp logic into the
record and the active slot. The release path runs from the parser's packet queue read pointer through its 16:1
mux and the lane choice into the lanes' queue write enables and head registers. The picture shows why the second is
long: the parser sits at the west edge beside the FIFO, and the four lanes are spread round the context store, so
the release fans out across most of the core.

Next steps, not tried in this run: register the parser's release with the lane's idle detection moved to count the
packets in that register, and place each lane's register group in a region beside the context store.

``make ci`` from a clean checkout of commit 2de2fe7, whose RTL and flow are the same, placed the same 100,234
cells, and its floorplan check, the check's eight injected faults and the early sign-off run passed. The early run
judged lock, taps, exceptions, sdc and constrained in all three modes and corners, with 104,290 timed endpoints and
35 exceptions. It notes that the reset pins and ``scan_en`` are timed by their max delays alone, with no port
budget.

Not checked: hold, clock trees, routing congestion.
