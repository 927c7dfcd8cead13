#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# nqe_ref.py : Valladolid-NQE transaction-level reference model
# ----------------------------------------------------------------------------

import argparse
import random
from collections import deque
from dataclasses import dataclass, field

QUEUES = 256
TAGS = 32
EXCHANGES = 2048
ASSOCIATIONS = 32
FETCH_MAX = 4
IN_FLIGHT_MAX = 255

DONE, REARM, BLOCKED = 0, 1, 2
FREE, BOUND, ORPHAN = 0, 1, 2

SQ_TAIL, CQ_HEAD, CREATE, DELETE, COALESCING, ASSOCIATION = range(6)
PACKET_BEATS = {SQ_TAIL: 1, CQ_HEAD: 1, CREATE: 3, DELETE: 1, COALESCING: 1, ASSOCIATION: 1}

# SCT 3h, SC 70h (host pathing error)
STATUS_TERMINATED = 0x370

# Timers advance in one walker round of every 83, a unit of 84,992 cycles
# (100 us at 850 MHz less 0.01%). The pipeline, the MSI-X scan and the port
# register add 9 cycles to both ends of a timer's window, and 7 to 11 cycles
# to an interrupt that falls due at its completion.
ROUND_CYCLES = 4 * QUEUES
TIMER_ROUNDS = 83
TIMER_UNIT = TIMER_ROUNDS * ROUND_CYCLES
WINDOW_OFFSET = 9
DUE_WINDOW = (7, 11)

VECTOR_SQ_BASE = 0x0000_0001_0000_0000
VECTOR_CQ_BASE = 0x0000_0002_0000_0000


# ============================================================================
# Formats
# ============================================================================

def le(data):
    return int.from_bytes(bytes(data), "little")


def command_iu(entry, queue, csn, association_id):
    header = bytes([0xFD, 0x28, 0x00, 0x18, 0x00, 0x00,
                    0x01 if queue == 0 else 0x08, entry[0] & 0x3])
    header += association_id.to_bytes(6, "big") + bytes([0x00, queue])
    header += csn.to_bytes(4, "big")
    header += le(entry[32:36]).to_bytes(4, "big")
    return header + bytes(entry) + bytes(8)


def decode_response(length, data):
    """Return (status, dw0, dw1) for a response IU of the given frx_bytes."""
    if length == 12:
        return 0, 0, 0
    if length == 32:
        return le(data[30:32]) >> 1, le(data[16:20]), le(data[20:24])
    return STATUS_TERMINATED, 0, 0


def completion_entry(dw0, dw1, sq_head, queue, cid, status, phase):
    fields = [(dw0, 4), (dw1, 4), (sq_head, 2), (queue, 2), (cid, 2), (status << 1 | phase, 2)]
    return b"".join(value.to_bytes(size, "little") for value, size in fields)


def host_write_beat(addr, entry):
    """Data bytes and strobe mask of the 32-byte host write for one entry."""
    lane = 16 if addr & 0x10 else 0
    data = bytearray(32)
    data[lane:lane + 16] = entry
    return bytes(data), 0xFFFF << lane


# ============================================================================
# Doorbell and configuration packets
# ============================================================================

def packet_head(kind, queue, fields=0):
    return kind << 60 | (queue & 0xFF) << 52 | fields


def sq_tail_packet(queue, tail):
    return [packet_head(SQ_TAIL, queue, tail & 0xFFF)]


def cq_head_packet(queue, head):
    return [packet_head(CQ_HEAD, queue, head & 0xFFF)]


def create_packet(queue, sq_size, cq_size, high, ie, assoc, sq_base, cq_base):
    fields = (sq_size - 1) | (cq_size - 1) << 12 | high << 24 | ie << 25 | assoc << 26
    return [packet_head(CREATE, queue, fields), sq_base, cq_base]


def delete_packet(queue):
    return [packet_head(DELETE, queue)]


def coalescing_packet(queue, count_threshold, time_threshold):
    return [packet_head(COALESCING, queue, count_threshold | time_threshold << 8)]


def association_packet(index, port, association_id):
    return [packet_head(ASSOCIATION, index, port << 48 | association_id)]


# ============================================================================
# Engine state
# ============================================================================

@dataclass
class Queue:
    sq_base: int
    cq_base: int
    sq_size: int
    cq_size: int
    high: int
    ie: int
    assoc: int
    sq_tail: int = 0
    sq_head: int = 0
    cq_tail: int = 0
    cq_head: int = 0
    phase: int = 1
    outstanding: int = 0


@dataclass
class Coalescing:
    count_threshold: int = 0
    time_threshold: int = 0
    count: int = 0
    timer: int = 0
    ie_last: int = 0


@dataclass
class Tag:
    queue: int
    start: int
    count: int
    assoc: int
    entries: dict = field(default_factory=dict)
    issued: int = 0
    stale: bool = False

    @property
    def end(self):
        return (self.start + self.count) & 0xFFF


@dataclass
class Fetch:
    queue: int
    start: int
    count: int
    addr: int
    outcome: int
    tag: int = None


@dataclass
class Command:
    xid: int
    port: int
    queue: int
    cid: int
    csn: int
    iu: bytes

    @property
    def beats(self):
        return [self.iu[0:32], self.iu[32:64], self.iu[64:96]]


@dataclass
class Completion:
    queue: int
    cid: int
    status: int
    dw0: int
    dw1: int


@dataclass
class HostWrite:
    addr: int
    entry: bytes
    queue: int
    ie: int


class Engine:

    def __init__(self):
        self.reset()

    def reset(self):
        self.queues = {}
        self.csn = [0] * QUEUES
        self.coalescing = [Coalescing() for _ in range(QUEUES)]
        self.associations = [(0, 0)] * ASSOCIATIONS
        self.pending = set()
        self.blocked = set()
        self.high = set()
        self.last_grant = {0: QUEUES - 1, 1: QUEUES - 1}
        self.tags = [None] * TAGS
        self.fetch_order = []
        self.last_issue = TAGS - 1
        self.fresh = 0
        self.free = deque()
        self.contexts = {}
        self.msi_pending = set()
        self.last_msi = QUEUES - 1
        self.prescaler = 0

    # ------------------------------------------------------------------------
    # Decoder
    # ------------------------------------------------------------------------

    def packet(self, beats):
        """Apply one packet. Returns False when it is dropped as malformed."""
        head = beats[0]
        kind = head >> 60
        queue = head >> 52 & 0xFF
        if PACKET_BEATS.get(kind) != len(beats):
            return False

        if kind == SQ_TAIL:
            self.sq_tail_doorbell(queue, head & 0xFFF)
        elif kind == CQ_HEAD:
            self.cq_head_doorbell(queue, head & 0xFFF)
        elif kind == CREATE:
            self.create(queue, (head & 0xFFF) + 1, (head >> 12 & 0xFFF) + 1, head >> 24 & 1,
                        head >> 25 & 1, head >> 26 & 0x1F, beats[1] & ~0xFFF, beats[2] & ~0xFFF)
        elif kind == DELETE:
            self.delete(queue)
        elif kind == COALESCING:
            self.coalescing[queue].count_threshold = head & 0xFF
            self.coalescing[queue].time_threshold = head >> 8 & 0xFF
        else:
            self.associations[queue & 0x1F] = (head >> 48 & 0x3, head & 0xFFFF_FFFF_FFFF)
        return True

    def sq_tail_doorbell(self, queue, tail):
        state = self.queues.get(queue)
        if state and tail < state.sq_size:
            state.sq_tail = tail
            self.pending.add(queue)

    def cq_head_doorbell(self, queue, head):
        state = self.queues.get(queue)
        if state and head < state.cq_size:
            state.cq_head = head
            self.wake(queue)

    def create(self, queue, sq_size, cq_size, high, ie, assoc, sq_base, cq_base):
        if queue in self.queues:
            return
        self.queues[queue] = Queue(sq_base, cq_base, sq_size, cq_size, high, ie, assoc)
        self.csn[queue] = 0
        self.coalescing[queue] = Coalescing()
        self.msi_pending.discard(queue)
        self.pending.discard(queue)
        self.blocked.discard(queue)
        if high:
            self.high.add(queue)
        else:
            self.high.discard(queue)

    def delete(self, queue):
        self.queues.pop(queue, None)
        self.pending.discard(queue)
        self.blocked.discard(queue)

        for tag in self.tags:
            if tag and tag.queue == queue:
                tag.stale = True

        for xid, (state, owner, cid) in self.contexts.items():
            if state == BOUND and owner == queue:
                self.contexts[xid] = (ORPHAN, owner, cid)

        self.retire()

    # ------------------------------------------------------------------------
    # Arbiter and queue-state fetch
    # ------------------------------------------------------------------------

    def wake(self, queue):
        if queue in self.blocked:
            self.blocked.discard(queue)
            self.pending.add(queue)

    def grant(self):
        ready = self.pending - self.blocked
        for level in (1, 0):
            members = [q for q in ready if (q in self.high) == bool(level)]
            if members:
                last = self.last_grant[level]
                queue = min(members, key=lambda q: (q - last - 1) % QUEUES)
                self.last_grant[level] = queue
                self.pending.discard(queue)
                return queue
        return None

    def fetch(self, queue, point=None):
        """Queue-state fetch from point, or from the SQ head when point is None."""
        state = self.queues.get(queue)
        if state is None:
            return Fetch(queue, 0, 0, 0, DONE)

        start = state.sq_head if point is None else point
        if start >= state.sq_size:
            start -= state.sq_size
        avail = (state.sq_tail - start) % state.sq_size
        to_end = state.sq_size - start
        free_cq = (state.cq_head - state.cq_tail - 1) % state.cq_size
        credit = max(free_cq - state.outstanding, 0)
        limit = IN_FLIGHT_MAX - state.outstanding
        count = min(FETCH_MAX, avail, to_end, credit, limit)
        state.outstanding += count

        if count == avail:
            outcome = DONE
        elif count == 0:
            outcome = BLOCKED
        else:
            outcome = REARM
        return Fetch(queue, start, count, state.sq_base + start * 64, outcome)

    def report(self, queue, outcome):
        if outcome == REARM:
            self.pending.add(queue)
        elif outcome == BLOCKED:
            self.blocked.add(queue)

    def fetch_next(self):
        """One grant, fetch and report. Returns the Fetch, or None when idle."""
        if None not in self.tags:
            return None
        queue = self.grant()
        if queue is None:
            return None

        live = [t for t in self.fetch_order if self.tags[t].queue == queue and not self.tags[t].stale]
        point = self.tags[live[-1]].end if live else None
        result = self.fetch(queue, point)

        if result.count:
            result.tag = self.tags.index(None)
            assoc = self.queues[queue].assoc
            self.tags[result.tag] = Tag(queue, result.start, result.count, assoc)
            self.fetch_order.append(result.tag)
        self.report(queue, result.outcome)
        return result

    # ------------------------------------------------------------------------
    # Entries, issue and SQ head advance
    # ------------------------------------------------------------------------

    def entry(self, tag, index, data):
        """Both beats of entry index of tag have arrived."""
        record = self.tags[tag]
        if record is not None and index < record.count:
            record.entries[index] = bytes(data)

    def issue(self):
        """Issue the next ready entry, round robin over tags. None when nothing issues."""
        while True:
            ready = [t for t in range(TAGS)
                     if self.tags[t] and self.tags[t].issued in self.tags[t].entries]
            if not ready:
                return None
            tag = min(ready, key=lambda t: (t - self.last_issue - 1) % TAGS)
            record = self.tags[tag]
            if not record.stale:
                break
            self.last_issue = tag
            record.issued += 1
            self.retire()

        if self.fresh >= EXCHANGES and not self.free:
            return None
        self.last_issue = tag
        entry = record.entries[record.issued]
        record.issued += 1

        if self.fresh < EXCHANGES:
            xid = self.fresh
            self.fresh += 1
        else:
            xid = self.free.popleft()
        assert self.contexts.get(xid, (FREE,))[0] == FREE, "exchange bound twice"
        cid = le(entry[2:4])
        self.contexts[xid] = (BOUND, record.queue, cid)

        csn = self.csn[record.queue]
        self.csn[record.queue] = (csn + 1) & 0xFFFF_FFFF
        port, association_id = self.associations[record.assoc]
        iu = command_iu(entry, record.queue, csn, association_id)
        self.retire()
        return Command(xid, port, record.queue, cid, csn, iu)

    def retire(self):
        for tag in list(self.fetch_order):
            record = self.tags[tag]
            if record.issued < record.count:
                continue
            if not record.stale:
                older = [t for t in self.fetch_order[:self.fetch_order.index(tag)]
                         if self.tags[t].queue == record.queue and not self.tags[t].stale]
                if older:
                    continue
                state = self.queues[record.queue]
                state.sq_head = record.end % state.sq_size
            self.fetch_order.remove(tag)
            self.tags[tag] = None

    # ------------------------------------------------------------------------
    # Responses, CQ slots and coalescing
    # ------------------------------------------------------------------------

    def response(self, xid, length, data):
        """Response IU on an exchange. Returns the Completion, or None."""
        if xid >= self.fresh:
            return None
        state, queue, cid = self.contexts.get(xid, (FREE, 0, 0))
        if state == FREE:
            return None
        self.contexts[xid] = (FREE, 0, 0)
        self.free.append(xid)
        if state == ORPHAN:
            return None
        status, dw0, dw1 = decode_response(length, data)
        return Completion(queue, cid, status, dw0, dw1)

    def post(self, completion):
        """Take the CQ slot and count the host write. None when the queue is gone."""
        queue = completion.queue
        state = self.queues.get(queue)
        if state is None:
            return None

        addr = state.cq_base + state.cq_tail * 16
        entry = completion_entry(completion.dw0, completion.dw1, state.sq_head, queue,
                                 completion.cid, completion.status, state.phase)
        state.cq_tail += 1
        if state.cq_tail == state.cq_size:
            state.cq_tail = 0
            state.phase ^= 1
        state.outstanding -= 1
        if state.outstanding == IN_FLIGHT_MAX - 1:
            self.wake(queue)

        self.posted(queue, state.ie)
        return HostWrite(addr, entry, queue, state.ie)

    def posted(self, queue, ie):
        coal = self.coalescing[queue]
        coal.ie_last = ie
        coal.count += 1
        if coal.count > coal.count_threshold or coal.time_threshold == 0:
            coal.count = coal.timer = 0
            if ie:
                self.msi_pending.add(queue)

    def walker_round(self):
        """One walker round of 1,024 cycles. Timers advance in one round of 83."""
        if self.prescaler == 0:
            for queue in range(QUEUES):
                self.walker(queue)
        self.prescaler = (self.prescaler + 1) % TIMER_ROUNDS

    def walker(self, queue):
        """One timer visit of a queue, once every 84,992 cycles."""
        coal = self.coalescing[queue]
        if coal.count == 0:
            return
        coal.timer = (coal.timer + 1) & 0xFF
        if coal.time_threshold and coal.timer >= coal.time_threshold:
            coal.count = coal.timer = 0
            if coal.ie_last:
                self.msi_pending.add(queue)

    @staticmethod
    def interrupt_window(time_threshold):
        """Earliest and latest cycle of the msi_valid rise after the hwr_
        transfer of the completion that starts the timer, with no other traffic."""
        if time_threshold == 0:
            return DUE_WINDOW
        return ((time_threshold - 1) * TIMER_UNIT + WINDOW_OFFSET,
                time_threshold * TIMER_UNIT + WINDOW_OFFSET)

    def msi(self):
        """Next MSI-X vector in round-robin order, or None."""
        if not self.msi_pending:
            return None
        vector = min(self.msi_pending, key=lambda q: (q - self.last_msi - 1) % QUEUES)
        self.last_msi = vector
        self.msi_pending.discard(vector)
        return vector


# ============================================================================
# IU and completion vectors
# ============================================================================

VECTOR_QUEUE = 0xA7
VECTOR_ENTRIES = 32
VECTOR_ASSOC = 19
VECTOR_PORT = 2
VECTOR_ASSOCIATION_ID = 0x9C3A_5E71_0B24
VECTOR_SQ_SIZE = 64
VECTOR_CQ_SIZE = 48

# Opcode and data length of each entry in turn
VECTOR_COMMANDS = [
    (0x02, 0x0000_1000), (0x01, 0x0001_F800), (0x00, 0x0000_0000), (0x02, 0x00AB_CDEF),
    (0x05, 0x1234_5678), (0x08, 0x0000_0000), (0x09, 0x0000_0010), (0x02, 0x8000_0200),
    (0x83, 0x0102_0304), (0x01, 0x0000_0200), (0x02, 0xFEDC_BA98), (0x0C, 0x0000_0000),
]

# frx_bytes of each response in turn
VECTOR_RESPONSES = [12, 32, 32, 0, 12, 32, 0, 32, 24, 32, 12, 63]


def vector_entry(rng, index, cid):
    opcode, length = VECTOR_COMMANDS[index % len(VECTOR_COMMANDS)]
    entry = bytearray(rng.getrandbits(8) for _ in range(64))
    entry[0] = opcode
    entry[1] = 0x40
    entry[2:4] = cid.to_bytes(2, "little")
    entry[32:36] = length.to_bytes(4, "little")
    entry[36:39] = bytes(3)
    entry[39] = 0x00
    return bytes(entry)


def vector_response(rng, index, cid):
    length = VECTOR_RESPONSES[index % len(VECTOR_RESPONSES)]
    data = bytearray(32)
    if length == 32:
        data[2:4] = (0x0008).to_bytes(2, "big")
        data[4:8] = index.to_bytes(4, "big")
        data[8:12] = rng.getrandbits(32).to_bytes(4, "big")
        data[16:24] = bytes(rng.getrandbits(8) | 0x01 for _ in range(8))
        data[24:26] = rng.getrandbits(16).to_bytes(2, "little")
        data[26:28] = VECTOR_QUEUE.to_bytes(2, "little")
        data[28:30] = cid.to_bytes(2, "little")
        status = 0 if index % 3 == 1 else rng.choice([0x0002, 0x0181, 0x4285, 0x7FFF])
        data[30:32] = (status << 1 | index & 1).to_bytes(2, "little")
    elif length != 12:
        data[:] = bytes(rng.getrandbits(8) for _ in range(32))
    return length, bytes(data)


def build_vectors(seed=0x4E5145):
    rng = random.Random(seed)
    count = VECTOR_ENTRIES
    engine = Engine()

    # Setup as the testbench sends it
    engine.packet(association_packet(VECTOR_ASSOC, VECTOR_PORT, VECTOR_ASSOCIATION_ID))
    engine.packet(create_packet(VECTOR_QUEUE, VECTOR_SQ_SIZE, VECTOR_CQ_SIZE, 0, 1,
                                VECTOR_ASSOC, VECTOR_SQ_BASE, VECTOR_CQ_BASE))
    engine.packet(sq_tail_packet(VECTOR_QUEUE, count))

    cids = rng.sample(range(0x10000), count)
    entries = [vector_entry(rng, i, cids[i]) for i in range(count)]

    # Fetch, then issue each entry as it arrives
    commands = []
    while (result := engine.fetch_next()) is not None:
        for k in range(result.count):
            engine.entry(result.tag, k, entries[result.start + k])
            commands.append(engine.issue())

    assert [c.xid for c in commands] == list(range(count))
    assert [c.csn for c in commands] == list(range(count))
    assert engine.queues[VECTOR_QUEUE].sq_head == count % VECTOR_SQ_SIZE

    # Responses in order
    responses = [vector_response(rng, i, cids[i]) for i in range(count)]
    writes = []
    for i, (length, data) in enumerate(responses):
        completion = engine.response(i, length, data)
        write = engine.post(completion)
        assert write.addr == VECTOR_CQ_BASE + 16 * i
        writes.append(write)

    setup = (VECTOR_QUEUE | count << 8 | VECTOR_ASSOC << 16 | VECTOR_PORT << 24
             | VECTOR_ASSOCIATION_ID << 32 | (VECTOR_SQ_SIZE - 1) << 80
             | (VECTOR_CQ_SIZE - 1) << 96)
    words = [setup]
    for entry in entries:
        words += [le(entry[0:32]), le(entry[32:64])]
    for command in commands:
        words += [le(beat) for beat in command.beats]
    words += [le(data) for _, data in responses]
    words += [le(write.entry) | length << 128 for write, (length, _) in zip(writes, responses)]
    return words


def write_vectors(path):
    words = build_vectors()
    with open(path, "w") as out:
        out.write("// Generated by the Valladolid-NQE reference model, do not edit.\n")
        out.write("// Command: python3 model/nqe_ref.py --vectors tests/cases/iu_vectors.hex\n")
        out.write(f"// {len(words)} words of 256 bits, entry count {VECTOR_ENTRIES}\n")
        for word in words:
            out.write(f"{word:064x}\n")


def main():
    parser = argparse.ArgumentParser(description="Valladolid-NQE reference model")
    parser.add_argument("--vectors", metavar="FILE", help="write the IU and completion vectors")
    args = parser.parse_args()
    if args.vectors:
        write_vectors(args.vectors)
    else:
        parser.print_help()


if __name__ == "__main__":
    main()
