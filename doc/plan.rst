Flagtail-TSD plan
=================

Flagtail-TSD is one flat level, ``flagtail_tsd``, in ASAP7 at 1.125 GHz (888.9 ps). This document is the block's
specification: its units, memories, clocks, floorplan and budgets. What is seen at the ports and registers is in the
interface document.

Units
-----

===============  ==========  ==================================================================  ===========================
module           clock       function                                                            macros
===============  ==========  ==================================================================  ===========================
rx_align         clk_rx      input register, SYNC hunt at every byte position, rotation into
                             FIFO words, loss detection, idle flush of a held packet
rx_regs          clk_rx      RX_CTRL and the rx counters
rx_fifo          both        two-clock FIFO, 128 x 128 bits, Gray pointers, loss mark per word,  2 x fakeregfile_128x64
                             a reset handshake from each side to the other
decode_core      clk_core    parser, scheduler, lanes, reorder buffer, egress, core registers
parser           clk_core    sequence numbers, runs, pads, idle flush, loss handling, header
                             queue and packet queue
ctx_sched        clk_core    binding table, lane choice, fetch pipeline, save register,          4 x fakeram7_64x256,
                             forward, bank and history control, context initialisation           8 x fakeram_256x64
lane             clk_core    lane queue, active and shadow slots, decode, record pairing
rob              clk_core    reorder buffer of 1024 records, in-order release                    2 x fakeram_256x128
axis_out         clk_core    egress register with a two-entry skid buffer
core_regs        clk_core    CORE_CTRL and the core counters
ahb_regs         hclk        AHB-Lite slave, hclk registers, handshakes to clk_rx and clk_core
reg_bridge       far domain  far side of one register handshake
reset_handshake  both        four-phase request and acknowledge that hands a reset sampled in
                             one domain to another
occ              each        clock controller: functional leg, scan leg, capture pulse count
===============  ==========  ==================================================================  ===========================

Wrappers hide every kit cell and macro: sram_64x256, sram_256x64, sram_256x128, fifo_ram_128x64, clock_gate, clock_mux
and sync_2ff. No flop has an asynchronous reset. Each reset pin is sampled by a sync_2ff in one domain only and
reaches the other FIFO side through a reset_handshake. A second sync_2ff brings the rx and core domains' synchronised
resets to hclk for STATUS and the refusal of new accesses. The register handshakes need no reset hand-over, since each
far bridge refuses the requests that it answers in reset. Either reset resets both FIFO sides, and each side leaves reset only once the other side
has acknowledged.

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
count is cleared in a cycle that takes a packet that gets a sequence number, or in which a word waits untaken, and
counts every other cycle. The flush is done in the cycle after the sixteenth such cycle.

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

A context in an active slot whose lane's shadow is already ready is not idle. It moves to the shadow as out in that
cycle, and its header waits and finds it there later. An out shadow that the save register takes in the cycle of the
lookup is found by the save bus row and not by the out shadow row. Every forward from the save register cancels the
save, the one from the save bus included, because the cycle after the lookup may have no read and the save register
would then write the context to its bank while the fetch register also holds it.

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
has priority. Otherwise the grant goes to the next out shadow in lane order after the one last granted for a save,
leaving out a shadow that the save bus takes in this cycle, and a shadow that becomes out is considered from the next
cycle. The save register takes the save bus when it is empty, being written or being forwarded this cycle, and writes
the bank and all eight history macros in a later cycle without a read. A fetch has priority over a save.

A context is in exactly one place at a time: a bank (with no copy elsewhere), the save register, on the save bus, the
fetch register, or one slot of one lane. A loading shadow only names the context that the fetch register or the save
bus carries to it. These rules are model-checked at small sizes, as described in Context switch protocol models.

After a core reset the scheduler writes zero state and history to all 256 contexts, one a cycle, before it takes the
first header. The state banks and the history store each have a clock gate that is open only in a cycle with an
access, and every lane has one that is open while the lane has work. A lane's queue, head register and slot flags
run on the free clock, so the lane gate's enable is formed from registers (the queue count, the record and pair
registers and the fetch) and a push into an idle lane opens the gate in the next cycle, when its decode starts.

The parser prepares atom packets for the lanes on their way into the packet queue: it saturates the count at 32,
masks the vector to the count and writes the number of E atoms into packet bits 43:38, which an atom packet leaves
free. The lane's decode loop then only adds that number to the context's E total.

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

Clocks and modes
----------------

==========  =========  =====================  ==================  ============================================
clock       period     setup / hold margin    source pin          flops
==========  =========  =====================  ==================  ============================================
clk_core    888.9 ps   26.67 / 8 ps           south, middle       parser, scheduler, lanes, ROB, egress, FIFO
                                                                  read side
clk_rx      1280 ps    38.4 / 8 ps            west                aligner, FIFO write side, rx registers
hclk        4000 ps    120 / 8 ps             south               AHB-Lite slave and its registers
scan_clk    10000 ps   300 / 8 ps             south               every scan flop, in shift only
==========  =========  =====================  ==================  ============================================

The three functional clocks are asynchronous. Every crossing between them is a two-stage synchroniser, a Gray-coded
pointer or a request and acknowledge handshake whose data is held while it is sampled, and its path is bounded by a
max delay of the faster clock's period with no hold check. The bound is the same in all three modes.

========  =========  =======  ==================================================================================
mode      test_mode  scan_en  constraints
========  =========  =======  ==================================================================================
func      0          0        functional clocks only, scan ports held to the scan clock's period
shift     1          1        case analysis closes each controller's functional gate, so scan_clk reaches every
                              chain flop and the functional clocks reach only the controllers' own flops
capture   1          free     case analysis closes each controller's scan gate; the functional gate's enable is
                              left free, so the path from the pulse counter to that gate is checked at the
                              functional period
========  =========  =======  ==================================================================================

In capture ``scan_en`` must reach every scan flop's SE pin before the first launch pulse. A controller gives its first
pulse no earlier than the third functional edge after ``scan_en`` falls, so the port to SE delay is bounded at
1777.8 ps, two core periods. Timing is closed at SS (0.63 V, 100 C) for setup and hold, and at FF for hold, with 5%
derates on cells and nets and 10% on the macros, whose views are typical only.

Test structure
--------------

Every flop outside the controllers is replaced by its scan twin (SDFH) after synthesis, and no flop has an
asynchronous reset. The chains are stitched by location after global placement and never mix domains: 12 chains on
``clk_core`` of about 1,068 flops, two on ``clk_rx`` of 460 and two on ``hclk`` of 62. The flow writes the chains,
their ports, lengths and order to ``scan_chains.txt`` beside its results. The controllers' ``scan_en`` synchronisers
and pulse counters stay out of the chains. The capture count registers run on ``scan_clk`` alone and are added at
the ends of ``clk_core`` chains by the ECO stage after routing (``flow/scan_counts.tcl``), where the tree's branch
to them arrives with the ``clk_core`` flops in shift. Five delay buffers at each join cover the up to 60 ps by which
a chain end is clocked ahead of them, and the completed description is ``scan_chains_final.txt``. The clock gates of
the lanes and banks take ``test_mode`` on their test enable.

Each controller (``occ``) joins two legs with an OR gate. The scan leg is an ICG whose enable is ``scan_en`` and
``test_mode``, so it opens and closes while ``scan_clk`` is low. The functional leg is an ICG whose enable is high in
func and, in test mode, opens for ``COUNT`` functional edges once the synchronised ``scan_en`` has fallen. ``COUNT``
is 2 (launch and capture) and is shifted into the count register with its chain.

The controller testbench runs the three controllers from free-running clocks of 888.9, 1280 and 4000 ps at unrelated
phases, with ``scan_clk`` pulsing only in shift, through a functional window, 18 shift and capture cycles and a
second functional window. It checks that the output follows the functional clock in func, that every shift pulse
reaches it, that no edge appears while ``scan_en`` is high and ``scan_clk`` is idle, and that each capture gives
exactly the count held in the register (2, and once each 3 and 1) on consecutive functional edges, no earlier than
the third edge after ``scan_en`` falls. No high or low phase, the switches included, may be shorter than 45% of its
clock's period, and ``scan_en`` must have fallen in every eighth of each functional period. In the RTL bench the
count register is written by the testbench at the last shift pulse, because the chains are stitched only in the
layout. On the final netlist (``make occ-gate``) the count is shifted in from the chain ends. ``make
occ-test`` also builds four broken controllers (three pulses, ``scan_en`` unsynchronised, an AND gate in place of the
functional ICG, a scan leg enabled through the synchroniser) and passes only when the testbench rejects each one.

Reset check
~~~~~~~~~~~

``make reset-x`` simulates the block in Icarus from an all-X start, with ``clk_core``, ``clk_rx`` and ``hclk``
free-running at their periods, ``test_mode`` and ``scan_en`` low and every other input idle at a known value
(``m_axis_tready`` high, ``hsel`` low, ``htrans`` IDLE). Each of four cases starts anew, and every reset is held low
for 40 ns. In the first case the three resets are asserted together. A reset of one domain alone acts on a block whose
other domains keep their own registers (interface document, section Resets), and from an all-X start those registers
are known only after a reset. The other three cases therefore assert all three resets first and, 400 ns after they
rise, one of them alone while the other two stay high. From 400 ns after the last reset rises, which covers the
synchronisers and the 256-cycle context initialisation, ``hreadyout``, ``hresp``, ``irq``, ``m_axis_tvalid`` and
``m_axis_tlast`` are sampled for 128 ``clk_core`` cycles, and an X or Z on any of them fails the case.

The four handshake loops (the FIFO's two reset handshakes and the two register bridges with their requests on
``hclk``) have no reset, so that a reset of one side never makes an acknowledge rise twice for one request. In a
four-state simulation such a loop would stay X for ever, where a real flop holds 0 or 1 and the loop settles while
the resets are held. Their 26 flops are therefore loaded 20 ns into the first reset, once the synchronisers and the
``hclk`` state around them have taken their reset, and each case runs with four power-up patterns: all 0, all 1 and
two mixed ones from fixed seeds. Every other flop starts X. Each loop must also be back at rest at the end of the run,
since an X left in the core bridge's loop reaches no sampled output.

Icarus cannot elaborate the RTL as written (a variable index into a multi-dimensional packed array followed by a
select), so the slang front end of Yosys reads the design files as synthesis does and writes a register-level model,
in which the macros and clock cells keep their simulation models. Branches become multiplexers in that model, so it can
be more pessimistic about an unknown condition than a simulation of the RTL. ``make reset-x-test`` builds a copy of
``axis_out`` in which the valid bits of the skid buffer have no reset, and passes only when every case fails with
``m_axis_tvalid`` unknown, in each of the 16 runs.

Floorplan
---------

The outline follows from the first synthesis. The standard cells take 12,589 um2 with every flop counted as its scan
twin, and the 16 macros 15,213 um2. At 56% starting utilization the core needs 49,646 um2, which at 3:2 and whole
rows and sites is 273.402 x 182.25 um (675 rows). The die adds 2.16 um on every side for the pins, 277.722 x
186.57 um. The floorplan database measures 55.8%.

The macros are placed by ``flow/macros.tcl``, which finds each one by its instance name and master and places it
from the core's origin. Every fakeram has all its pins on M4 along one edge, so each macro is turned to face the logic
that uses it. The widths below are set in ``flow/store.mk``.

================  ===================================================================================================
group             placement
================  ===================================================================================================
FIFO              two fakeregfile_128x64 stacked at the middle of the west edge, flush with it, pins facing east
state banks       a row flush with the south edge, in two pairs. The macros of a pair face each other across a 24 um
                  channel, and the pairs stand 19 um apart, an opening that holds the ``clk_core`` pin and its
                  controller
history store     a row flush with the north edge, in four pairs facing each other across 18.5 um channels, the pairs
                  back to back two sites apart
reorder buffer    two fakeram_256x128, one flush with the south edge and one with the north edge, 24 um from the
                  east edge, pins facing east across the channel that holds the egress register
================  ===================================================================================================

Both rows end 4 um short of the reorder buffer. The middle band between them, 89 um tall inside the halos, holds
the parser, the scheduler and the four lanes. The aligner and the AHB register file lie west of the rows, where the
south row leaves 28.7 um and the north row 20.6 um of core. Every macro has a 2 um halo, and no row is left between
two macros or between a macro and the core edge that is narrower than 14 um (the opening's rows are 14.9 um wide).
Ingress pins are on the west edge, split above and below the FIFO macros, egress pins on the east edge, and the AHB,
reset and test pins on the south edge west of the south row. ``clk_core`` is in the opening of the south row.
Signals route on M2 to M7.

Why rows
~~~~~~~~

A fakeram blocks M1 to M4, and its pins face a vertical edge, so a net can cross a macro from west to east only on
M6. In the first layout, a spine of four macro columns in the middle of the core, the 768-bit fetch broadcast and
the lanes' 768-bit save data crossed an outer column on both sides on top of the columns' own nets, about 2,100 M6
tracks over a 138 um column. The router detoured 299 short nets to over twice their half-perimeter around the store,
and routed setup at SS fell from -34 ps placed to -511 ps. In rows along the north and south edges no store net and
no bus between the scheduler and the lanes crosses a macro. Each macro's nets leave its channel to the north or
south on M3, M5 and M7 and spread in the band on M2, M4 and M6.

Tracks
~~~~~~

Capacity is counted at the pitches of M2 to M7 (39, 36, 48, 48, 64 and 64 nm for M2, M3, M4, M5, M6 and M7), less
the global router's adjustment of 25% on every layer, the M2 track under each row's supply rail and the grid's M5,
M6 and M7 straps. Nets are counted from the RTL, with every macro input that is tied to a constant left out.

======================  ==============  ==============  ====================  ===========
place                   nets            tracks          across                use
======================  ==============  ==============  ====================  ===========
bank channel mouth      about 340       about 1,100     24 um, M3 M5 M7       31%
history channel mouth   about 200       about 850       18.5 um, M3 M5 M7     24%
band, vertical cut      3,530 to 3,700  about 3,790     89 um, M2 M4 M6       93 to 98%
band and rows, same     3,530 to 3,700  about 4,700     M6 over the rows too  75 to 79%
======================  ==============  ==============  ====================  ===========

Of a bank pair's 2 x 521 signal pins, 2 x 146 write-data pins are tied (the state is 110 bits of the 256), and the
write data, address and enables of the two banks share nets, which leaves about 220 read, 110 write and 11 control
nets at the mouth. A history pair has about 203. The vertical cut west of the scheduler is the busiest place. It
carries the fetch bus (494 bits of state and history that a lane keeps), both slots of the two western lanes (each
lane offers its active and its shadow slot, 2 x 494, to the scheduler's select), the read data of the western macros,
the save register's data to them, the parser's packets and the records to the reorder buffer. The band alone would
be 93 to 98% full there. The rest goes over the macro rows on M6, reached on M5 and M7, a detour of 50 to 90 um for
the nets that take it. If the global route overflows at this cut, or the save path misses at SS after the global-route
repair, the slot select moves into each lane, which halves the save data at the cut. That is an RTL change and waits
for the run that shows it is needed.

Bus lengths
~~~~~~~~~~~

The fetch and save registers sit in the band between the rows. Bank 0's pins and history macro 7's are about
160 um apart in x, so the farthest macro pin is at least 127 um from the registers, and about 140 um for the address
pins of cycle 1. The fetch bus runs at most about 120 um from the fetch register to the farthest lane's shadow
register, against 300 um in the spine, and the save data runs as far from a lane to the save select. The reorder
buffer's write requests and their acknowledge run from the westmost lane (x about 65 um) to the buffer's arbiter
beside the macros at x about 228 um and back in one cycle, about 330 um of wire, which with repeaters takes about
470 ps of the 862 ps left after uncertainty. That path is the one to watch at the global route.

Design repair keeps every net within the slew limit of 320 ps at SS. A net driven by a BUFx8 (about 0.6 kohm at SS)
over L um of signal wire (32.3 ohm/um, 0.173 fF/um) has a 10 to 90% slew of about 2.2 (0.104 L + 0.0028 L^2) ps from
the wire alone, 116 ps at 120 um and 291 ps at 200 um. Repair after placement buffers every net at most every 120 um.
A routed detour of half again (180 um) would then reach 241 ps, three quarters of the limit, so the global-route
repair reads the routed lengths again and holds 20% of the slew and capacitance limits in reserve for detailed
routing.

The flow's constraints also hold every net to 16 loads, so that a select which steers a whole context slot (a lane's
swap select reaches about 1,000 flops) is buffered in local stages. With stages of up to 73 loads, the routed wire of
one stage took 80 ps (run rows-7). The global route estimate still reads the worst paths about 50 ps better than
extraction after detailed routing, so the first ECO round sizes and buffers on setup with the routed parasitics.

South pins
~~~~~~~~~~

The south edge west of the south row has 26.8 um for 125 pins (AHB, resets, scan ports, ``scan_clk``, ``scan_en``
and ``test_mode``), one pin every 214 nm against the M5 pitch of 48 nm. ``hclk`` and its controller sit there too.

Trunk reach
~~~~~~~~~~~

The ``clk_core`` controller stands in the south row's opening beside its pin. The trunk's root is at the centre of
the box that holds the flops, leaving out the outermost hundredth on each side. That box runs from the FIFO's read
side (x about 10 um) to the egress register (x about 271 um) and fills the band in y, so its root lies about 90 um
north of the controller and up to 17 um east, and the two H levels reach 3/8 of the box's width and height, about
98 um and 33 um, to the farthest tap. The farthest tap is therefore about 240 um of wire from the controller, against
294 um in the spine. In shift, ``scan_clk`` enters at the south-west pins and runs about 100 um to the controller
before this path, about 40 ps of wire and 15 ps for a repeater more. The insertion budget of each mode is in the clock
tree section.

Power grid
----------

The grid has M1 and M2 rails on every row, M5 straps 0.12 um wide at a 5.4 um pitch, M6 straps 0.288 um wide at
5.4 um, and M7 straps 0.544 um wide at 10.8 um, which carry the block's supply pins. The macros' M4 supply pins meet
the M5 straps that run over them. The M6 to M7 vias use a cut pitch of 0.078 um, since the default array breaks the
V6 spacing rule.

Clock tree
----------

Each functional clock enters its controller beside its pin and is built as one tree per domain, gated branches
included, with SLVT clock cells and the lane and bank clock gates at trunk taps. The ``clk_core`` trunk is two H
levels over the box of its flops (``flow/cts_trunk.tcl``), and its nets carry a rule of twice the width and spacing.
The trunk was planned on M6 and M7, but the global router treats every net of a clock as a clock net and gives all
of them one layer range. A range of M6 to M7 for all of them overflowed at the first global route, where every leaf
net had to reach its flops' M1 pins from M6, so the clock nets keep the platform's range of M4 to M7. Each macro
clock pin has a buffer of its own beside the pin. The budget of the ``clk_core`` path at SS is below. The limits are 80 ps of skew in each fast domain in every mode and 350 ps of
insertion delay from the pin to a flop through the controller.

=========================================  =======
part of the clk_core path at SS            delay
=========================================  =======
controller ICG and OR gate                 65 ps
trunk to the farthest tap, 240 um          96 ps
clock gate and two leaf levels             60 ps
leaf wires                                 30 ps
total, with 5% late derate                 263 ps
=========================================  =======

In shift the same path starts at the ``scan_clk`` pin, about 100 um of wire and a repeater from the controller's
scan leg, and ends about 321 ps after it. ``clk_rx`` and ``hclk`` have their controllers beside their pins and their
flops within about 60 um, and stay under 250 ps in every mode.

Timing budgets
--------------

================================  ==========================================================================
path                              budget at SS
================================  ==========================================================================
macro address, cycle 1            header register to the 12 context-store macros' address and enable, about
                                  520 ps with hold buffers, no lookup in series
bank read and forward, cycle 2    240 ps macro, 60 ps forward mux, 30 ps wire, 30 ps setup, 27 ps margin, so about
                                  475 ps are left for the wire from the farthest bank, about 130 um
save bus forward, cycle 2         lane slot, 8:1 select and 150 um to the forward mux, about 500 ps
fetch bus, cycle 3                50 ps clock to output, 50 ps bank select, about 200 ps over 120 um with
                                  repeaters, 30 ps setup, about 330 ps
lane decode loop                  head register, type decode, 8:1 history select and 48-bit add in one cycle
ingress                           512 ps outside, about 730 ps to the first register at the west edge
egress                            400 ps outside, 460 ps from the egress register to the east pins
================================  ==========================================================================

Every macro input needs about 50 ps of hold at FF. Of the 2,212 macro inputs, 840 are tied to a constant (bank write
data above bit 109, history write data above bit 47 and the FIFO's write mask), and the other 1,372 sit on 928 nets,
since the banks share their write data, address and enable. At two to five buffers a net that is 1,860 to 4,640 hold
buffers, in the channels beside the pins.

Size
----

The first synthesis (``make synth``, then ``make units`` for the split by unit) gives the cells and areas below at
NUM_LANES = 4. Flop area is that of the scan twin. Hold buffers and clock buffers come on top. About 2,212 macro
inputs need two to five hold buffers each (4,400 to 11,000 cells), and the clock trees about 1,000 cells.

===============  ======  ======  ======  ==========
unit             copies  cells   flops   area (um2)
===============  ======  ======  ======  ==========
lane             4       49,200  7,612   6,661.6
parser           1       14,591  1,733   1,817.0
ctx_sched        1       12,402  1,080   1,465.7
rob              1       7,086   1,049   909.8
rx_align         1       4,240   611     548.2
axis_out         1       3,112   776     504.8
rx_fifo          1       2,996   566     440.8
core_regs        1       761     128     112.0
ahb_regs         1       716     136     105.3
rx_regs          1       719     108     98.0
decode_core      1       750     0       73.1
other            40      501     153     89.8
total                    97,074  13,952  12,826.1
===============  ======  ======  ======  ==========

The flat synthesis that the flow uses gives 96,123 cells and 13,884 flops. With NUM_LANES = 5 it gives 105,175
cells and 15,812 flops. Four lanes is therefore the count nearest the requirements' figure of about 51,000 placed
cells, and the block misses that figure by a factor of about 1.9. After the timing changes of the placement runs
(each lane's head register, the counters' event registers, the timestamp adder, the atom count in the parser and the
parser's head registers), synthesis of the frozen RTL gives 96,771 cells and 14,346 flops, and the floorplan
measures 56.86% on the same core. The lanes are half of the logic. Each holds two
494-bit context slots, an eight-entry queue of 78-bit packets and the decode and record logic, 12,300 cells in all.
The parser's 16-entry packet queue and the scheduler's fetch and save registers add another 2,800 flops. These sizes
were not reduced to reach the cell figure, and smaller queues have not been tried against the throughput cases. The
row "other" holds the synchronisers, register bridges, clock controllers, clock gates and clock muxes.

RTL freeze
----------

The RTL is frozen at the commit that gives placement 7 (commit a6bafdb). The placed setup slack at SS in func is
-34.2 ps, within the 5% margin, and the starting utilization is 56.86%. From here the RTL and the outline are fixed:
the die is 277.722 x 186.57 um (51,815 um2) and the core 273.402 x 182.25 um, with the pins and macros as placed by
the flow's scripts. A later change to the RTL needs a reason from a report, a review or a failing test, and is
recorded with that reason.

Changes after the freeze:

======================  ======================================================================================================
unit                    change and reason
======================  ======================================================================================================
axis_out                ``m_axis_tlast`` gets a synchronous reset to 0. The reset check (section Reset check) found it unknown
                        after every reset until the first beat, because it was loaded only with a beat. The testbench, the
                        mutants and coverage run again on the changed RTL in CI.
flagtail_tsd, rx_fifo   Each reset pin is sampled in one domain only and handed to the others by handshake
                        (reset_handshake), because a pin sampled separately in each domain lets a short pulse act in
                        some domains and not in others.
rx_align, rx_fifo       The first word written after each hunt carries a loss mark, because the packets hunted through
                        may have changed a context's upper address bits.
parser                  The burst end counts cycles without a packet that gets a sequence number, so that PAD and SYNC
                        packets keep no burst open.
ahb_regs, flagtail_tsd  STATUS bits 0 and 1 and the refusal of new rx and core accesses come from each domain's
                        synchronised reset through a synchroniser on hclk, and the reset hand-over to hclk only ends a
                        handshake in flight with ERROR. Taken from the hand-over, STATUS kept showing a reset that came
                        and went while hresetn was low or hclk was stopped, and the registers answered ERROR, until the
                        hand-over had run on hclk. A handshake starts one cycle later, and not during a hand-over, so that
                        a hand-over that reaches hclk after it runs again is seen before the start. The tests
                        hresetn_last and hclk_stopped fail before the change.
ahb_regs, reg_bridge,   The rx and core handshakes have command fields of their own, loaded only at their own start. A
flagtail_tsd            request stays high until its acknowledge, also after the access has ended with ERROR at the
                        time-out or been abandoned by hresetn, and falls early only when a reset of its domain is handed
                        over. After its reset the far side serves no request until it has seen the request low, which it
                        signals to hclk (ready), and a start waits for it. With one set of fields for both domains and the
                        request dropped at every ERROR, a far side whose synchroniser had already taken the request
                        served it later with the next access's fields, so a read of RX_WORDS became a write to RX_CTRL.
                        The tests stopped_far_clock, far_reset_slow and hresetn_abandon fail before the change.
ahb_regs, reg_bridge,   Each far bridge answers every request exactly once, at the first edge at which it sees it, carrying
reset_handshake,        the access out when its domain is out of reset and refusing it in reset. Its acknowledge follows the
rx_fifo, flagtail_tsd   request with no reset, as does the FIFO reset handshake's. hclk ends a started access only at that
                        answer (ERROR when refused) or at the time-out, and the far resets' hand-overs to hclk and the ready
                        flag are removed. The write data is taken at the first data-phase edge, and the handshake starts at
                        the third edge after the address phase, while the synchronised hresetn is high, and not in the
                        time-out cycle. A reset that cleared an acknowledge while its request was still high made it rise
                        twice, so a far reset's hand-over could be lost (design review S11, S12). An access could end with
                        ERROR near a far reset and still be carried out (S3), a write cut by hresetn took the master's
                        reset data (S8), and a handshake could start in the time-out cycle (S10). The test hresetn_data and
                        the protocol models fail before the change.
======================  ======================================================================================================

