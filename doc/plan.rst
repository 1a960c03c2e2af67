Flagtail-TSD plan
=================

Flagtail-TSD is one flat level, ``flagtail_tsd``, in ASAP7 at 1.125 GHz (888.9 ps). This document is the block's
specification: its units, memories, clocks, floorplan and budgets. What is seen at the ports and registers is in the
interface document.

Units
-----

=============  ==========  ==================================================================  ===========================
module         clock       function                                                            macros
=============  ==========  ==================================================================  ===========================
rx_align       clk_rx      input register, SYNC hunt at every byte position, rotation into
                           FIFO words, loss detection, idle flush of a held packet
rx_regs        clk_rx      RX_CTRL and the rx counters
rx_fifo        both        two-clock FIFO, 128 x 128 bits, Gray pointers, loss mark per word    2 x fakeregfile_128x64
decode_core    clk_core    parser, scheduler, lanes, reorder buffer, egress, core registers
parser         clk_core    sequence numbers, runs, pads, idle flush, loss handling, header
                           queue and packet queue
ctx_sched      clk_core    binding table, lane choice, fetch pipeline, save register,          4 x fakeram7_64x256,
                           forward, bank and history control, context initialisation           8 x fakeram_256x64
lane           clk_core    lane queue, active and shadow slots, decode, record pairing
rob            clk_core    reorder buffer of 1024 records, in-order release                    2 x fakeram_256x128
axis_out       clk_core    egress register with a two-entry skid buffer
core_regs      clk_core    CORE_CTRL and the core counters
ahb_regs       hclk        AHB-Lite slave, hclk registers, handshakes to clk_rx and clk_core
reg_bridge     far domain  far side of one register handshake
occ            each        clock controller: functional leg, scan leg, capture pulse count
=============  ==========  ==================================================================  ===========================

Wrappers hide every kit cell and macro: sram_64x256, sram_256x64, sram_256x128, fifo_ram_128x64, clock_gate, clock_mux
and sync_2ff. No flop has an asynchronous reset.

Module boundaries
-----------------

``decode_core`` is the whole clk_core data path below the FIFO. Its parameter ``NUM_LANES`` (4, and 5 is also
built) sets the number of lanes, and the top leaves it at its default. Its ports:

=================  =====  ======  ==================================================================
port               dir    width   function
=================  =====  ======  ==================================================================
clk                in     1       clk_core after its controller
rst_n              in     1       synchronised core reset (also active while the rx side is in reset is
                                  not included: only the core's own reset)
test_mode          in     1       clock gate test enable
fifo_valid         in     1       a FIFO word is available
fifo_ready         out    1       the parser takes the word this cycle, from registered state only
fifo_data          in     128     the word
fifo_loss          in     1       loss mark of the word
m_axis_*           -      -       the egress ports of the top
reg_valid          in     1       one-cycle register access from the bridge
reg_write          in     1       1 for a write
reg_addr           in     8       byte offset within the core block's 256-byte window (0x00 is CORE_CTRL,
                                  0x04 PKTS_IN, 0x08 RECORDS_OUT, 0x0C FETCHES, 0x10 BEATS_OUT)
reg_wdata          in     32      write data
reg_rdata          out    32      read data of reg_addr, combinational
init_done          out    1       context initialisation finished
=================  =====  ======  ==================================================================

``rx_fifo`` gives the core side as a valid/ready word stream with one cycle of read latency hidden inside it.
Other offsets read as zero. Only a write with bit 0 set at offset 0x00 has an effect. Every flop in ``decode_core``
has a synchronous reset or none.

Inside ``decode_core`` the units are joined as follows.

==========================  ==========================================================================================
path                        content
==========================  ==========================================================================================
parser to ctx_sched         header queue (8 entries, two pushes and one pop a cycle) of run context IDs
ctx_sched to parser         assignment queue (8 entries) of the run's lane and whether the run swaps
parser to lanes             two release slots a cycle, each a packet with its sequence number, swap, fill,
                            pad-pair and epoch-break bits and the lane it goes to
ctx_sched and lanes         reserve, fetch bus and load, save and active take, and the lanes' slot tags and states
lanes to rob                one pair write request per lane (pair number seq[9:1], 128 bits), held until acknowledged
parser to rob               issued sequence count (beat number with wrap bit) and the tlast mark of a burst flush
rob to parser               released beat number with wrap bit, for the free space
==========================  ==========================================================================================

The parser holds the last packet of the open run until the next packet or the burst flush shows whether the run ends,
and then marks it with the fill and, at a flush, the pad pair that rounds the sequence to a multiple of four. The lane
writes these pads itself. The parser stops reading (``fifo_ready`` low) when fewer than two header or packet queue
entries are free, while the burst flush is due, and when more than 1012 sequence numbers are outstanding. Its idle
count starts at the first cycle with ``fifo_valid`` low, and the flush is done in the cycle after the sixteenth such
cycle.

A record leaves the lane's decode stage through a record register and is paired in the next cycle. A beat is read from
the reorder buffer two cycles after its last pair is written and its burst has moved on, is registered, and reaches
``m_axis_tvalid`` three cycles after the read. The reorder buffer sends a beat only while the egress register and its
two-entry skid buffer have room for it, so ``m_axis_tready`` held low stops the reads, then the lanes at their pair
registers, then the parser through the buffer's free space.

Context switch
--------------

Every lane has an active slot and a shadow slot, each holding a context (256 bits of state and 512 of history, of
which the lane keeps the 110 state bits and 8 x 48 history bits that are not zero), a lane queue of eight packets and a
record pair register. The shadow is in one of four states: empty, loading (reserved by a fetch), ready (holds the next
context) or out (holds a context that waits for the save bus).

The parser gives each run a header (its context ID) in a header queue, and puts its packets, pads and the first-of-run
mark into a packet queue. The scheduler takes one header a cycle into its header register (cycle 0), also in the cycle
in which the previous header is bound. In cycle 1 it addresses state bank ctx[1:0] at ctx[7:2] and all eight history
macros at ctx from the header register alone, unless the header is waiting (below), and in parallel looks the context
up in the binding table: every lane's active and shadow slot, the lane's last queued context, the save register and
the save bus.

==========================================================  ===================================================
lookup result in cycle 1                                    action
==========================================================  ===================================================
context equals a lane's last queued context                 continuation: run bound to that lane, no fetch
context in a lane slot with a run still queued for it       header waits until the run ends and it is out
no lane has an empty shadow                                 header waits
context idle in an active slot, the lane's shadow loading   reserve a shadow, grant that lane's active slot the
                                                            save bus next cycle, fetch register takes the save bus
context in a shadow that is out                             reserve a shadow, grant that lane the save bus
                                                            next cycle, fetch register takes the save bus
context on the save bus now, accepted by the save register  reserve, fetch register takes the save register
context in the save register, not written this cycle        reserve, fetch register takes the save register,
                                                            the save is cancelled
context in the banks, read issued this cycle                reserve, fetch register takes the read data
context in the banks, header was waiting (no read)          leave waiting; read next cycle
==========================================================  ===================================================

The rows are taken in this order. A binding also needs a free entry in the assignment queue, otherwise the header
waits. A context is idle in an active slot when the lane's queue head is the first packet of its next, swapping run, so
every packet of the context has been decoded. The slot cannot swap before the save bus takes it, because the shadow
is still loading in cycle 1. If the shadow becomes ready in cycle 2, the swap and the take happen in the same cycle and
the shadow becomes empty. Without this row, five contexts rotating over four lanes wait for every swap in turn and the
lanes reach about one packet a cycle.

A waiting header issues no read, so saves drain while it waits. Cycle 2 loads the fetch register from the forward mux
(bank and history read data, save register or save bus), whose selects are registered in cycle 1. Cycle 3 drives the
fetch bus to the reserved lane and loads its shadow, which is ready in cycle 4. This meets the five-cycle limit from the
registered header to the new state in its lane.

The lane choice takes, among lanes whose shadow is empty and that do not hold the context, the next after the last
chosen one in round-robin order. The packet queue releases a run's packets only after its lane is known (an
assignment queue holds the lane and whether the run needs a swap, in run order), up to two packets a cycle, each to the
lane queue of its run. When a lane's queue head is the first packet of a swapping run and the shadow is ready, the
slots swap in one cycle without a decode: the new context becomes active and the old one, if any, goes to the shadow
as out.

The save bus is a select of the lanes' out shadows and idle active slots, driven by a grant register. A lookup hit
has priority, otherwise the out shadows take turns. The save register takes the save bus when it is empty, being
written or being forwarded this cycle, and writes the bank and all eight history macros in a later cycle without a
read. A fetch has priority over a save.

A context is in exactly one place at a time: a bank (with no copy elsewhere), the save register, on the save bus, the
fetch register, or one slot of one lane. A loading shadow only names the context that the fetch register or the save
bus carries to it.

After a core reset the scheduler writes zero state and history to all 256 contexts, one a cycle, before it takes the
first header. The state banks and the history store each have a clock gate that is open only in a cycle with an
access, and every lane has one that is open while the lane has work.

Memories
--------

==============  ==================  =====  ======================================================  ==================================================
role            macro               count  organisation                                            access
==============  ==================  =====  ======================================================  ==================================================
crossing FIFO   fakeregfile_128x64  2      128 x 128 bits, low half in instance 0                  one write (clk_rx) and one read (clk_core) a cycle
state banks     fakeram7_64x256     4      bank ctx[1:0], address ctx[7:2]                         one fetch or one save a cycle
history store   fakeram_256x64      8      macro k holds entry k, address ctx                      all eight read on a fetch, written on a save
reorder buffer  fakeram_256x128     2      macro seq[1], address seq[9:2], record 2k in bits 63:0  one pair write or one beat read each a cycle
==============  ==================  =====  ======================================================  ==================================================

Instance names: ``u_core/u_sched/u_bank_0`` to ``_3`` (sram_64x256), ``u_core/u_sched/u_hist_0`` to ``_7``
(sram_256x64), ``u_core/u_rob/u_ram_0`` and ``_1`` (sram_256x128), ``u_fifo/u_ram_lo`` and ``u_ram_hi``
(fifo_ram_128x64). Inside each wrapper the macro instance is ``u_macro``.
