Flagtail-TSD interface
======================

Flagtail-TSD (top module ``flagtail_tsd``) takes the trace port of a hardware-threaded DSP as 128-bit PHY words on ``clk_rx``,
finds the 8-byte packets in them, decodes each packet against the saved state of its thread context and sends one 64-bit
record for every decoded packet, in arrival order, four records a beat on a 256-bit AXI4-Stream port on ``clk_core``.
Registers are reached over AHB-Lite on ``hclk``. This document gives what is seen at the ports and registers.
The block's internal organisation is in the plan.

Ports
-----

===================  =====  ======  =========  ===================================================================
port                 dir    width   clock      function
===================  =====  ======  =========  ===================================================================
clk_rx               in     1                  PHY word clock, 781.25 MHz
rx_rst_n             in     1                  ingress reset, active low, asynchronous to every clock
rx_data              in     128     clk_rx     PHY word, stream byte *j* of the word on bits 8j+7:8j
rx_valid             in     1       clk_rx     rx_data holds a word this cycle
rx_sync              in     1       clk_rx     PHY has (re)gained its own lock: the aligner hunts again
clk_core             in     1                  decoder clock, 1.125 GHz
core_rst_n           in     1                  decoder reset, active low, asynchronous
m_axis_tdata         out    256     clk_core   four records, record of sequence 4m+k on bits 64k+63:64k
m_axis_tvalid        out    1       clk_core   beat valid
m_axis_tlast         out    1       clk_core   last beat of a burst (see Bursts)
m_axis_tready        in     1       clk_core   sink accepts the beat
hclk                 in     1                  register clock, 250 MHz
hresetn              in     1                  register reset, active low, asynchronous
hsel ... hready      in             hclk       AHB-Lite slave inputs: hsel, haddr[11:0], htrans[1:0], hwrite,
                                               hsize[2:0], hwdata[31:0], hready
hreadyout            out    1       hclk       AHB-Lite
hrdata               out    32      hclk       AHB-Lite
hresp                out    1       hclk       AHB-Lite, 1 is ERROR
irq                  out    1       hclk       level interrupt, IRQ_STATUS and IRQ_ENABLE
scan_clk             in     1                  scan shift clock, 100 MHz, shift only
scan_en              in     1                  scan enable; also starts a capture when it falls in test mode
test_mode            in     1                  1 in shift and capture, 0 in functional use
scan_in              in     16      scan_clk   chain inputs
scan_out             out    16      scan_clk   chain outputs (tied low in the RTL, stitched by the flow)
===================  =====  ======  =========  ===================================================================

Each reset pin is synchronised in one domain and reaches its other domains by handshake (section Resets). With
``test_mode`` high the synchronised resets are held inactive.

Packets
-------

A packet is 64 bits. In the stream it occupies eight consecutive bytes, the first byte in bits 7:0.

=========  ==========================================================================
bits       field
=========  ==========================================================================
63:56      context ID (0 to 255)
55:52      type
51:0       payload, by type below
=========  ==========================================================================

====  ===========  ===========================================================================================
type  name         payload
====  ===========  ===========================================================================================
0     PAD          ignored; no record
1     SYNC         the whole packet is exactly 64'h7E10_0000_0000_00A5; no record
2     FULL_ADDR    47:0 address
3     SHORT_ADDR   49:48 size code s, 39:0 low address bits; the low 16+8s bits replace those of the last address
4     HIST         2:0 index i into the context's history, 0 being the most recent target
5     ATOM         37:32 count n (values above 32 count as 32), 31:0 atom vector, bit 0 first, 1 for E and 0 for N
6     TS           31:0 timestamp delta
7-15  reserved     not a valid packet: the aligner takes it as a loss of alignment
====  ===========  ===========================================================================================

A type-1 packet that is not exactly the SYNC pattern is also a loss of alignment. Payload bits not listed are ignored.

Records
-------

=========  ==========================================================================
bits       field
=========  ==========================================================================
63:56      context ID
55:52      kind: 0 pad, 1 address, 2 atoms, 3 timestamp
51:48      flags: bit 0 unsynced, bit 1 from history, bit 2 short address, bit 3 zero
47:0       value
=========  ==========================================================================

A pad record is all zero. The unsynced flag is set when the context's synced bit is clear as the packet is decoded
(after a FULL_ADDR the bit is set, so a FULL_ADDR record never has it).

Context state and decoding
--------------------------

Each of the 256 contexts holds:

==============  =====  ============================================================
field           bits   meaning
==============  =====  ============================================================
last_addr       48     last address
ts_acc          48     timestamp accumulator
head            3      history ring head: the next entry to write
synced          1      a FULL_ADDR has been seen since reset or since the last loss
e_total         10     E atoms seen, modulo 1024
history[0:7]    8x64   branch-target ring, 48-bit addresses zero-extended to 64 bits
==============  =====  ============================================================

Every field is zero after a core reset. The other 146 bits of the 256-bit state word are written as zero.
Each packet, with its context's state before the packet, gives one record and a new state:

============  ================================================  =======================================================
type          record (kind, flags, value)                       state change
============  ================================================  =======================================================
FULL_ADDR     1, 0, addr                                        last_addr = addr, synced = 1, history[head] = addr,
                                                                head = head + 1
SHORT_ADDR    1, bit 2, {last_addr[47:n], low[n-1:0]},          last_addr = value, history[head] = value,
              n = 16 + 8s                                       head = head + 1
HIST          1, bit 1, history[(head - 1 - i) mod 8]           last_addr = value
ATOM          2, none, {e_total'[9:0], n'[5:0], vector & m}     e_total' = e_total + (number of ones in vector & m),
              with n' = min(n, 32), m the n' low bits set       e_total = e_total'
TS            3, none, ts_acc + delta (48 bits, wrapping)       ts_acc = value
============  ================================================  =======================================================

Bit 0 of the flags (unsynced) is added to every record whose context is not synced as it is decoded.

Alignment
---------

The valid PHY words form a byte stream. While hunting, the aligner looks for the SYNC pattern at every byte
position. When it is found at stream byte position p, the aligner is locked with packets at p, p+8, p+16 and so on,
and each pair of packets forms one FIFO word, the SYNC packet in the low half of the first. The packet at the lower
position always goes in bits 63:0 of the FIFO word.

While locked, a packet of reserved type, or of type 1 that is not the SYNC pattern, is a loss of alignment: that
FIFO word is not written, ALIGN_LOSS is incremented, IRQ_STATUS bit 1 is set, and the aligner hunts again from the byte
after the first byte of the bad packet. ``rx_sync`` high with ``rx_valid`` and a write of 1 to RX_CTRL bit 1 also start
a new hunt (not counted in ALIGN_LOSS), and the word of that cycle is hunted through. The hunt starts at byte 0 of that
word, and bytes and a packet held from earlier words are dropped. Words received while hunting are not written.

When the aligner holds one whole packet without its partner and no valid word arrives for 32 ``clk_rx`` cycles,
it writes that packet to the FIFO with a PAD packet (all zero) in the high half, and the pairing then moves by one
packet, so the next packet starts a new FIFO word. Partial bytes of a packet are kept.

Crossing FIFO
-------------

The FIFO holds 128 words. A word that arrives when the FIFO is full, or while the core side is in reset, is dropped
and counted in RX_DROPS, and IRQ_STATUS bit 0 is set. Words written in the last four ``clk_rx`` cycles or fewer
before a core reset reaches the rx side are emptied with the FIFO and not counted. The next word written after any
drop, the first word written after any hunt (a loss of alignment, rx_sync or a resync) and the first word written
after a reset of the rx side carry a loss mark. A word written in the cycle of a loss that holds only packets from
before the bad packet is not marked. At a loss mark the parser forgets which contexts are synced: the first packet
of each context after the mark is decoded with synced cleared first. This keeps a short address after a gap from
being joined to upper bits that may have changed in the lost words.

Sequence, runs and pads
-----------------------

The parser reads one FIFO word a cycle and takes its packets in order, low half first. PAD and SYNC packets are
discarded. Every other packet gets the next 10-bit sequence number and one record at that number. A run is a series
of consecutive packets of one context. PAD and SYNC packets neither end nor join a run. When a run ends after an odd
number of sequence numbers, the next sequence number is filled with a pad record, so every run covers an even number.

A burst ends after 16 consecutive ``clk_core`` cycles in which the parser takes no packet that gets a sequence number
(the FIFO is empty or offers only PAD and SYNC packets). The open run is then closed (with its pad, if odd), and the
sequence number is rounded up to a multiple of four with pad records. The beat that holds the last sequence number of
the burst has ``m_axis_tlast`` high. No other beat has it.

Records leave in sequence order, four a beat, so the egress carries exactly the packets' records in stream order,
with pad records where the rules above put them. A beat is sent only when its four records are written and its burst
has moved past it, so the last beat of a burst waits for the end of the burst (16 idle cycles) or for a later packet.

Sequence numbers are issued only while the reorder buffer has room, so a sink that holds ``m_axis_tready`` low stops
the parser and the FIFO fills. Under AXI4-Stream rules, ``m_axis_tdata`` and ``m_axis_tlast`` hold while ``m_axis_tvalid``
is high and ``m_axis_tready`` low.

Rates
-----

Each lane decodes one packet a cycle. Four lanes and the parser's two packets a cycle sustain the full ingress rate of
one word every ``clk_rx`` cycle (100 Gb/s of 8-byte packets) with a new context every four packets. A single context
that sends more than one packet a ``clk_core`` cycle for long is not sustained, and its excess is dropped at the FIFO.
The throughput figure counts non-pad records times 64 bits over the time from the first to the last delivered beat of a sustained stream. The beat that ends the stream waits for the burst end, so it is left out of the window.

Resets
------

===========  ============================================================================================
reset        effect
===========  ============================================================================================
rx_rst_n     aligner back to hunting, rx counters and RX_CTRL to reset values, both FIFO sides emptied.
             The core side is reset too, so the FIFO stays consistent. Words are not taken while it is low.
core_rst_n   lanes, scheduler, reorder buffer and egress cleared (m_axis_tvalid low), both FIFO sides
             emptied, core counters and CORE_CTRL to reset values, and then all 256 contexts are
             initialised in 256 cycles, while the parser reads nothing. STATUS bit 3 rises when done.
hresetn      every hclk register to its reset value; a handshake in flight is abandoned. The rx and core
             domains keep running with their own registers.
===========  ============================================================================================

Each reset pin is sampled by a two-stage synchroniser in its own domain only (``rx_rst_n`` in ``clk_rx``,
``core_rst_n`` in ``clk_core``, ``hresetn`` in ``hclk``) and reaches the other domains that it acts on by a four-phase
request and acknowledge handshake, so a pulse acts in all its domains or in none. Each clock must run while its reset
is low and for four cycles after it rises, and ``clk_rx`` and ``clk_core`` must both run while either of ``rx_rst_n``
and ``core_rst_n`` is low and until the FIFO's reset handshake has completed (Flagtail-TSD integration notes, section
Resets).

The slave takes AHB transfers from the third rising edge of ``hclk`` after ``hresetn`` rises, because the pin is
synchronised first. A transfer whose address phase comes earlier is not taken: it completes with OKAY, read data zero
and no effect. The system's bus master is expected to leave reset through its own synchroniser, so it starts none.
A transfer in progress when ``hresetn`` falls is abandoned, and its write may or may not take effect. Where it takes
effect, it does so with the data taken before ``hresetn`` fell. The aligner takes
rx words from the second rising edge of ``clk_rx`` after ``rx_rst_n`` rises, because the pin is synchronised first.

Either side of the FIFO in reset makes both sides reset, and the rx side drops and counts words until both sides
are out of reset. No port accepts a transfer while the logic behind it is in reset: rx words are ignored while
the rx side is in reset, m_axis_tvalid is low while the core is in reset or initialising, and an AHB access to a
register of a domain in reset gets the ERROR response.

Registers
---------

Every register is 32 bits at a word address. Only 32-bit accesses (hsize 2) to listed addresses are answered
with OKAY; any other access gets the two-cycle ERROR response and has no effect. Registers in the rx and core domains
are reached through a handshake from hclk, so their accesses take several hclk cycles with hreadyout low.

=======  ===========  ======  ========  ===========  =============================================================================================
address  name         access  domain    reset        fields
=======  ===========  ======  ========  ===========  =============================================================================================
0x000    ID           RO      hclk      0x5453_4401  block identifier
0x004    STATUS       RO      hclk      see fields   0 rx domain in reset, 1 core domain in reset, 2 aligner locked, 3 context initialisation done
0x008    IRQ_STATUS   W1C     hclk      0            0 FIFO drop, 1 alignment loss
0x00C    IRQ_ENABLE   RW      hclk      0            bits 1:0; irq is high while a bit is set in both IRQ_STATUS and IRQ_ENABLE
0x010    SCRATCH      RW      hclk      0            32 bits, no function
0x100    RX_CTRL      RW      clk_rx    0x1          0 rx enable (rx_valid is ignored while 0), 1 resync (writes of 1 start a hunt, reads 0)
0x104    RX_WORDS     RO      clk_rx    0            valid words taken while rx enable was 1
0x108    RX_DROPS     RO      clk_rx    0            words dropped at the FIFO
0x10C    ALIGN_LOSS   RO      clk_rx    0            losses of alignment
0x200    CORE_CTRL    RW      clk_core  0            0 clear the core counters (writes of 1, reads 0)
0x204    PKTS_IN      RO      clk_core  0            packets given a sequence number
0x208    RECORDS_OUT  RO      clk_core  0            non-pad records sent on the egress
0x20C    FETCHES      RO      clk_core  0            context fetches, one for each run whose context is not continued in the lane that queued
                                                     its previous run. The count depends on the scheduler's timing.
0x210    BEATS_OUT    RO      clk_core  0            beats sent on the egress
=======  ===========  ======  ========  ===========  =============================================================================================

Bits not listed read 0 and ignore writes. Counters wrap. STATUS bits 0 and 1 show the present reset state of the rx and
core domains through a two-stage synchroniser on hclk, which also runs while hresetn is low. A bit follows its reset
pin within two cycles of the domain's clock and three hclk cycles, counting only cycles in which hclk runs. A reset
that began and ended while hclk was stopped therefore never shows, and one that ended at least three hclk cycles
before hresetn rises no longer shows when transfers are taken. A reset that the last two hclk edges before a stop
sampled can still show at the first two edges after hclk runs again. A reset whose synchronised form lasts less
than an hclk period (four clk_rx or five clk_core cycles) may not show. An access to an rx register while STATUS
bit 0 is set, or to a core register while bit 1 is set, gets ERROR within two hclk cycles and starts no handshake.

The rx and core domains each have a handshake of their own, with their own command fields (direction, address and
write data), which hclk loads when a handshake to that domain starts and holds until its next one. The write data is
taken at the first hclk edge of the data phase. Any other access to an rx or core register starts its handshake at the
third hclk edge after its address phase at the earliest, and only while the synchronised hresetn is high. At that edge
the synchronised hresetn shows the pin as it was when the write data was taken, so a write whose data phase hresetn
cut before that edge never starts. The start waits while the domain's last handshake is still open, and is not made
in the time-out cycle. An access that has not started within 64 hclk cycles ends with ERROR and has no effect, and so
does one whose far domain is shown in reset (STATUS) before its start.

The far domain answers each handshake exactly once, at the first edge of its clock at which its synchroniser shows the
request. Out of reset it carries the access out at that edge, with the access's own direction, address and data, and
the access ends with OKAY. In reset it refuses the access, which ends with ERROR and has no effect. A read in flight
when its far domain resets therefore returns the register's value at the answer, which can be the reset value.
Resets of either side never make the far domain answer a handshake twice or serve it with another access's fields.

An access with no answer within 64 hclk cycles of its address phase ends with ERROR, but its request stays high, and
the far domain answers it when its clock runs again, carrying it out as itself (a read then has no effect) or
refusing it in reset. A handshake that hresetn abandons after its start is left open in the same way. An open
handshake holds its domain busy until the far domain has answered it and the acknowledge has fallen, so a later access
to that domain waits, or ends with ERROR and no effect after 64 cycles.

IRQ_STATUS bits are set from events in the rx domain and stay set until written with 1. Every event sets its bit while
``hclk`` runs at 125 MHz or faster. Events while ``hclk`` is stopped or slower are counted but may not set it. An rx
event shows in IRQ_STATUS within 16 clk_rx and 3 hclk cycles of the clk_rx edge at which it is counted. If a write of 1
and a new event meet in one cycle, the bit stays set.

Requests that meet
------------------

==============================================  ===================================================================
case                                            outcome
==============================================  ===================================================================
fetch and save of one context in one cycle      the fetch takes the saving data through the forward; the save is
                                                cancelled, so the context has one owner
two lanes finish a run in one cycle             both contexts leave over the save bus in turn; order is free
ROB write and read on one macro in one cycle    the read goes first; the write waits a cycle
two lanes write one ROB macro in one cycle      the lower lane number goes first
AHB access while the far domain resets          ERROR and no effect where the far domain answered in reset, else
                                                OKAY, carried out at the answer, before or after the reset (section
                                                Registers). A reset between two handshakes shows only in STATUS,
                                                if long enough
AHB access to a domain whose last access        the new access waits until the far domain has answered the old one,
ended with ERROR at the time-out                which it carries out as itself, or refuses in reset
W1C and a new event in one cycle                the bit stays set
rx_sync with a loss in the same word            one new hunt; ALIGN_LOSS counts the loss
core counter clear and a counted event in the   order is free: an event is counted one cycle after it happens,
same or the previous core cycle                 so the clear may remove it
==============================================  ===================================================================

Test
----

In shift (``test_mode`` 1, ``scan_en`` 1) ``scan_clk`` clocks every scan flop. In capture (``test_mode`` 1, ``scan_en``
falling) each domain's clock controller passes the number of functional-rate pulses held in its count register
(2 for launch and capture). The 16 chains are 0 to 11 on clk_core, 12 and 13 on clk_rx, and 14 and 15 on hclk.
