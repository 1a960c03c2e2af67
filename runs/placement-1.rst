Placement 1: first placed netlist
=================================

RTL of commit 1c6ed28 with the flow and constraints of commit da85b36, but without its setup repair stage
(``flow/resize.tcl``), which did not exist yet. Command: ``make place``, then ``make report`` (placed timing at SS
with the flow's constraints, ``scan_en`` held at 0, placement parasitics, ideal clocks).

Synthesis gave 96,123 cells and 13,884 flops. The floorplan measured 55.8% starting utilization on the 273.402 x
182.25 um core. Global placement took 12 minutes on eight threads.

::

    tns max -1461257.12
    wns max -481.08
      -481.1    608  u_core.g_lane[0].u_lane.queue  <- u_core.u_parser.packet_read[1]$_SDFF_PN0_/QN
      -479.1     61  u_core.g_lane[2].u_lane.record  <- u_core.g_lane[2].u_lane.queue_read[1]$_SDFF_PN0_/QN
      -448.9    494  u_core.g_lane[2].u_lane.active_data  <- u_core.g_lane[2].u_lane.queue_read[1]$_SDFF_PN0_/QN
      -440.9     31  u_core.u_regs.records_out  <- m_axis_tready
      -268.7    494  u_core.g_lane[3].u_lane.shadow_data  <- u_core.g_lane[3].u_lane.queue_read[0]$_SDFF_PN0_/QN

Three causes stood out. The lane's decode loop started at the queue's read pointer, so an 8:1 mux of 78-bit entries
came before the packet decode, the history select and the adders. The parser's release decision ran the 16:1 packet
queue mux, the assignment queue mux and the lanes' space flags in series, and then drove the write enables of the
lane queues. The egress counters added up to four records in a 32-bit adder enabled straight from
``m_axis_tready``, whose input delay is 400 ps.

Fixes for the next run (commit cd57e17): a head register in each lane loaded from both possible next heads, so the
decode loop starts at a register with no added latency; the parser looks up the space of each candidate lane from
registers and selects with the heads' first-of-run bits last; the egress counters count a beat one cycle later. A
first version of the head register that also registered the lane's inputs added two cycles between release and
decode, and the five-context rotation then fell to 47 Gb/s with FIFO drops, so it was not kept.

Not checked in this run: hold, clock trees, routing congestion.
