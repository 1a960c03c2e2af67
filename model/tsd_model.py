"""Reference model of Flagtail-TSD, from PHY words on clk_rx to egress beats on clk_core.

Stimulus is a list of Word, Idle and Mark events.  run() returns the FIFO words, the records in sequence order,
the egress beats with tlast and the counters.  Where the outcome depends on timing the interface leaves open
(FIFO drops), a region is marked lossy and the model returns the records that may appear instead of exact beats.
Situations the interface does not define raise Ambiguous, so that the case generator can steer around them.
"""

from dataclasses import dataclass, field

SYNC = 0x7E10_0000_0000_00A5
SYNC_BYTES = SYNC.to_bytes(8, "little")
MASK48 = (1 << 48) - 1

PAD, SYNC_TYPE, FULL_ADDR, SHORT_ADDR, HIST, ATOM, TS = range(7)

KIND_ADDRESS, KIND_ATOMS, KIND_TIMESTAMP = 1, 2, 3
FLAG_UNSYNCED, FLAG_HISTORY, FLAG_SHORT = 1, 2, 4

# gaps between FIFO writes, in clk_rx cycles: a burst surely continues at or below the first and surely ends at
# or above the second (16 idle clk_core cycles plus crossing latency and a small backlog)
BURST_SAME_MAX = 6
BURST_END_MIN = 30
FLUSH_IDLE = 32
LONG_MARK_CYCLES = 1000


class Ambiguous(Exception):
    pass


def packet(context, kind, payload):
    return ((context & 0xFF) << 56) | ((kind & 0xF) << 52) | (payload & ((1 << 52) - 1))


def packet_type(value):
    return (value >> 52) & 0xF


def packet_context(value):
    return (value >> 56) & 0xFF


def is_alignment_loss(value):
    kind = packet_type(value)
    return kind >= 7 or (kind == SYNC_TYPE and value != SYNC)


def record(context, kind, flags, value):
    return (context << 56) | (kind << 52) | (flags << 48) | (value & MASK48)


@dataclass
class Word:
    data: int
    sync: bool = False
    region: str = "exact"


@dataclass
class Idle:
    cycles: int


@dataclass
class Mark:
    ident: int
    long: bool = False
    action: str = ""


@dataclass
class FifoWord:
    time: int
    low: int
    high: int
    line: int
    extra: int
    region: str
    mark: bool = False


@dataclass
class Context:
    last_addr: int = 0
    ts_acc: int = 0
    head: int = 0
    synced: bool = False
    e_total: int = 0
    history: list = field(default_factory=lambda: [0] * 8)


def decode(state, value):
    context = packet_context(value)
    kind = packet_type(value)
    unsynced = 0 if state.synced else FLAG_UNSYNCED

    if kind == FULL_ADDR:
        address = value & MASK48
        state.last_addr = address
        state.synced = True
        state.history[state.head] = address
        state.head = (state.head + 1) % 8
        return record(context, KIND_ADDRESS, 0, address)

    if kind == SHORT_ADDR:
        size = (value >> 48) & 3
        width = 16 + 8 * size
        low_mask = (1 << width) - 1
        address = (state.last_addr & ~low_mask & MASK48) | (value & ((1 << 40) - 1) & low_mask)
        state.last_addr = address
        state.history[state.head] = address
        state.head = (state.head + 1) % 8
        return record(context, KIND_ADDRESS, FLAG_SHORT | unsynced, address)

    if kind == HIST:
        index = value & 7
        address = state.history[(state.head - 1 - index) % 8] & MASK48
        state.last_addr = address
        return record(context, KIND_ADDRESS, FLAG_HISTORY | unsynced, address)

    if kind == ATOM:
        count = min((value >> 32) & 0x3F, 32)
        vector = value & 0xFFFF_FFFF & ((1 << count) - 1)
        state.e_total = (state.e_total + bin(vector).count("1")) % 1024
        return record(context, KIND_ATOMS, unsynced, (state.e_total << 38) | (count << 32) | vector)

    if kind == TS:
        state.ts_acc = (state.ts_acc + (value & 0xFFFF_FFFF)) & MASK48
        return record(context, KIND_TIMESTAMP, unsynced, state.ts_acc)

    raise ValueError(f"packet type {kind} has no record")


class Aligner:
    """Byte-stream aligner, FIFO write side and rx counters."""

    def __init__(self, flush_safe):
        self.flush_safe = flush_safe
        self.items = []
        self.align_loss = 0
        self.rx_words = 0
        self.reset()

    def reset(self):
        self.stream = bytearray()
        self.locked = False
        self.hunt_from = 0
        self.next_packet = 0
        self.held = None
        self.last_valid = None
        self.last_line = None
        self.last_region = None
        self.hunt_mark = True

    # the first word written after any hunt carries a loss mark
    def write(self, time, low, high, line, extra, region):
        self.items.append(FifoWord(time, low, high, line, extra, region, self.hunt_mark))
        self.hunt_mark = False

    def flush(self):
        if self.held is None:
            return
        if not self.flush_safe and self.last_region == "exact":
            raise Ambiguous(f"idle flush after line {self.last_line} while the parser may hold a backlog")
        self.write(self.last_valid + FLUSH_IDLE, self.held, 0, self.last_line, FLUSH_IDLE, self.last_region)
        self.held = None

    def check_gap(self, time):
        if self.held is None or self.last_valid is None:
            return
        idle = time - self.last_valid - 1
        if idle >= FLUSH_IDLE + 8:
            self.flush()
        elif idle > FLUSH_IDLE - 8:
            raise Ambiguous(f"gap of {idle} cycles near the flush time before time {time}")

    def restart_hunt(self, line, region):
        if self.held is not None and region == "exact":
            raise Ambiguous(f"new hunt at line {line} while a whole packet is held")
        self.held = None
        self.locked = False
        self.hunt_from = len(self.stream)
        self.hunt_mark = True

    def word(self, time, line, data, sync, region):
        self.check_gap(time)
        self.rx_words += 1
        incoming = data.to_bytes(16, "little")

        if sync:
            if self.locked:
                self.count_loss_in(incoming)
            self.restart_hunt(line, region)

        self.stream += incoming
        self.scan(time, line, region)
        self.last_valid = time
        self.last_line = line
        self.last_region = region

    def count_loss_in(self, incoming):
        stream = self.stream + incoming
        position = self.next_packet
        while position + 8 <= len(stream):
            if position + 8 > len(self.stream) and is_alignment_loss(int.from_bytes(stream[position:position + 8], "little")):
                self.align_loss += 1
                return
            position += 8

    def scan(self, time, line, region):
        while True:
            if not self.locked:
                found = self.stream.find(SYNC_BYTES, self.hunt_from)
                if found < 0:
                    self.hunt_from = max(self.hunt_from, len(self.stream) - 7)
                    return
                self.locked = True
                self.next_packet = found
                self.held = None

            while self.next_packet + 8 <= len(self.stream):
                value = int.from_bytes(self.stream[self.next_packet:self.next_packet + 8], "little")
                if is_alignment_loss(value):
                    self.align_loss += 1
                    self.held = None
                    self.locked = False
                    self.hunt_from = self.next_packet + 1
                    self.hunt_mark = True
                    break
                if self.held is None:
                    self.held = value
                else:
                    self.write(time, self.held, value, line, 0, region)
                    self.held = None
                self.next_packet += 8
            else:
                return


class Parser:
    """Parser, context decode, pads, bursts and egress beats on the core side."""

    def __init__(self, mark_after_lossy):
        self.mark_after_lossy = mark_after_lossy
        self.contexts = [Context() for _ in range(256)]
        self.segments = []
        self.records = None
        self.tlast = None
        self.deadline = None
        self.candidates = None
        self.region = None
        self.run_context = None
        self.run_length = 0
        self.burst_open = False
        self.last_write = None
        self.previous_time = None
        self.loss_mark = False
        self.touched_in_lossy = set()
        self.packets = 0
        self.pads = 0
        self.runs = 0
        self.used = set()

    def open_segment(self, region):
        if self.region is not None and self.burst_open:
            raise Ambiguous(f"region changes from {self.region} to {region} inside a burst")
        if region == "exact":
            self.records, self.tlast, self.deadline = [], {}, {}
            self.segments.append(("exact", self.records, self.tlast, self.deadline))
            if self.region is not None and self.mark_after_lossy:
                self.loss_mark = True
        else:
            self.candidates = []
            self.segments.append(("lossy", self.candidates))
        self.region = region

    def pad(self):
        self.records.append(0)
        self.pads += 1

    def close_run(self):
        if self.run_length % 2:
            self.pad()
        self.run_context = None
        self.run_length = 0

    def burst_end(self):
        if not self.burst_open:
            return
        self.burst_open = False
        if self.region != "exact":
            self.run_context = None
            self.run_length = 0
            return
        self.close_run()
        while len(self.records) % 4:
            self.pad()
        beat = len(self.records) // 4 - 1
        self.tlast[beat] = True
        self.deadline[beat] = (self.last_write.line, self.last_write.extra)

    def core_reset(self):
        self.burst_end()
        self.contexts = [Context() for _ in range(256)]
        self.touched_in_lossy = set()
        self.run_context = None
        self.run_length = 0

    def mark(self, mark):
        if mark.long:
            self.burst_end()
            self.previous_time = None
        if mark.action == "core_reset":
            self.core_reset()
            self.previous_time = None

    def fifo_word(self, word):
        if word.mark or word.region == "dropped":
            self.loss_mark = True
        if word.region == "dropped":
            return

        # a word of PAD and SYNC packets only takes no sequence number, so it neither keeps a burst open nor ends it
        numbered = [value for value in (word.low, word.high) if packet_type(value) != PAD and value != SYNC]
        if not numbered:
            return

        region = "exact" if word.region == "exact" else "lossy"
        if self.previous_time is not None:
            gap = word.time - self.previous_time
            if gap >= BURST_END_MIN:
                self.burst_end()
            elif gap > BURST_SAME_MAX and region == "exact" and self.region == "exact":
                raise Ambiguous(f"FIFO write gap of {gap} cycles at line {word.line}")
        self.previous_time = word.time

        if region != self.region:
            self.open_segment(region)

        if self.loss_mark and region == "exact":
            for state in self.contexts:
                state.synced = False
            self.loss_mark = False

        for value in numbered:
            kind = packet_type(value)
            context = packet_context(value)
            self.burst_open = True
            self.last_write = word
            self.packets += 1

            if region == "lossy":
                if kind != FULL_ADDR:
                    raise Ambiguous(f"packet type {kind} in a lossy region at line {word.line}")
                group = {"before_reset": 1, "lossy": 2, "optional": 2, "required": 3}[word.region]
                self.candidates.append((record(context, KIND_ADDRESS, 0, value & MASK48), group))
                self.touched_in_lossy.add(context)
                continue

            if context in self.touched_in_lossy:
                raise Ambiguous(f"context {context} decoded exactly after a lossy region at line {word.line}")
            if self.run_length and context != self.run_context:
                self.close_run()
            if self.run_length == 0:
                self.runs += 1
                self.used.add(context)
            self.run_context = context
            self.run_length += 1
            self.records.append(decode(self.contexts[context], value))

    def finish(self):
        self.burst_end()


@dataclass
class Result:
    lines: list
    fifo_words: list
    segments: list
    align_loss: int
    rx_words: int
    packets: int
    pads: int
    runs: int
    contexts: int

    def beats(self, segment):
        kind, records, tlast, deadline = segment
        beats = []
        for index in range(len(records) // 4):
            data = 0
            for k in range(4):
                data |= records[4 * index + k] << (64 * k)
            beats.append((data, tlast.get(index, False), deadline.get(index)))
        return beats


def run(events, flush_safe=True, mark_after_lossy=False):
    aligner = Aligner(flush_safe)
    parser = Parser(mark_after_lossy)
    time = 0

    for line, event in enumerate(events):
        if isinstance(event, Word):
            if event.region == "ignored":
                time += 1
                continue
            aligner.word(time, line, event.data, event.sync, event.region)
            time += 1
        elif isinstance(event, Idle):
            time += event.cycles
        else:
            if event.long:
                aligner.flush()
                time += LONG_MARK_CYCLES
            if event.action == "rx_reset":
                aligner.reset()
                aligner.rx_words = 0
                aligner.align_loss = 0
            elif event.action == "resync":
                aligner.restart_hunt(line, "exact")
            aligner.items.append(event)
    aligner.flush()

    fifo_words = []
    for item in aligner.items:
        if isinstance(item, Mark):
            parser.mark(item)
        else:
            fifo_words.append(item)
            parser.fifo_word(item)
    parser.finish()

    return Result(events, fifo_words, parser.segments, aligner.align_loss, aligner.rx_words,
                  parser.packets, parser.pads, parser.runs, len(parser.used))
