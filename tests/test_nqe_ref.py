# ----------------------------------------------------------------------------
# test_nqe_ref.py : hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import nqe_ref as ref  # noqa: E402

SQ_BASE = 0x0000_0001_0000_0000
CQ_BASE = 0x0000_0002_0000_0000


def make_entry(opcode, cid, length):
    entry = bytearray(64)
    entry[0] = opcode
    entry[2:4] = cid.to_bytes(2, "little")
    entry[32:36] = length.to_bytes(4, "little")
    entry[63] = 0x5A
    return bytes(entry)


def setup(engine, queue, sq_size=8, cq_size=8, assoc=3, port=1, ident=0x0102_0304_0506):
    engine.packet(ref.association_packet(assoc, port, ident))
    engine.packet(ref.create_packet(queue, sq_size, cq_size, 0, 1, assoc,
                                    SQ_BASE + queue * 0x1000, CQ_BASE + queue * 0x1000))


def submit(engine, queue, entries, first=0):
    """Place entries from SQ slot first, ring the tail, fetch and issue them all."""
    size = engine.queues[queue].sq_size
    engine.packet(ref.sq_tail_packet(queue, (first + len(entries)) % size))
    commands = []
    while (result := engine.fetch_next()) is not None:
        for k in range(result.count):
            engine.entry(result.tag, k, entries[(result.start + k - first) % size])
            commands.append(engine.issue())
    return commands


def complete(engine, command, length=12, data=bytes(32)):
    return engine.post(engine.response(command.xid, length, data))


# ============================================================================
# Command IU
# ============================================================================

def test_iu_header_bytes():
    engine = ref.Engine()
    setup(engine, 5)
    first, second = submit(engine, 5, [make_entry(0x02, 0x1234, 0x1234_5678),
                                       make_entry(0x01, 0x0042, 0x0000_0200)])

    assert list(first.iu[0:24]) == [
        0xFD, 0x28, 0x00, 0x18, 0x00, 0x00, 0x08, 0x02,
        0x01, 0x02, 0x03, 0x04, 0x05, 0x06, 0x00, 0x05,
        0x00, 0x00, 0x00, 0x00, 0x12, 0x34, 0x56, 0x78]
    assert list(second.iu[7:8]) == [0x01]
    assert list(second.iu[16:24]) == [0x00, 0x00, 0x00, 0x01, 0x00, 0x00, 0x02, 0x00]
    assert first.port == 1 and first.xid == 0 and second.xid == 1


def test_iu_entry_and_trailer():
    engine = ref.Engine()
    setup(engine, 5)
    entry = make_entry(0x02, 0x1234, 0x1000)
    (command,) = submit(engine, 5, [entry])
    beats = command.beats

    assert beats[0][24:32] == entry[0:8]
    assert beats[1] == entry[8:40]
    assert beats[2][0:24] == entry[40:64]
    assert beats[2][23] == 0x5A
    assert beats[2][24:32] == bytes(8)


def test_admin_queue_category():
    engine = ref.Engine()
    setup(engine, 0)
    (command,) = submit(engine, 0, [make_entry(0x06, 7, 0x1000)])
    assert command.iu[6] == 0x01 and command.iu[15] == 0x00


# ============================================================================
# Command sequence numbers
# ============================================================================

def test_csn_per_queue():
    engine = ref.Engine()
    setup(engine, 1)
    setup(engine, 2)
    a = submit(engine, 1, [make_entry(0x02, i, 0) for i in range(3)])
    b = submit(engine, 2, [make_entry(0x02, i, 0) for i in range(2)])
    assert [c.csn for c in a] == [0, 1, 2]
    assert [c.csn for c in b] == [0, 1]
    assert [c.xid for c in a + b] == [0, 1, 2, 3, 4]


def test_csn_restarts_after_recreate():
    engine = ref.Engine()
    setup(engine, 1)
    submit(engine, 1, [make_entry(0x02, i, 0) for i in range(3)])
    engine.packet(ref.delete_packet(1))
    setup(engine, 1)
    (command,) = submit(engine, 1, [make_entry(0x02, 9, 0)])
    assert command.csn == 0


# ============================================================================
# Fetch rules
# ============================================================================

def test_credit_limit_blocks_and_wakes():
    engine = ref.Engine()
    setup(engine, 4, sq_size=8, cq_size=4)
    engine.packet(ref.sq_tail_packet(4, 6))

    # CQ of 4 has 3 free slots, so 3 entries are fetched and the rest block
    first = engine.fetch_next()
    assert (first.start, first.count, first.outcome) == (0, 3, ref.REARM)
    assert first.addr == SQ_BASE + 4 * 0x1000
    second = engine.fetch_next()
    assert (second.start, second.count, second.outcome) == (3, 0, ref.BLOCKED)
    assert engine.fetch_next() is None

    for k in range(3):
        engine.entry(first.tag, k, make_entry(0x02, k, 0))
    commands = [engine.issue() for _ in range(3)]
    complete(engine, commands[0])
    assert engine.fetch_next() is None

    # Head 1 frees one slot: free 3, outstanding 2, credit 1
    engine.packet(ref.cq_head_packet(4, 1))
    third = engine.fetch_next()
    assert (third.start, third.count, third.outcome) == (3, 1, ref.REARM)
    assert third.addr == SQ_BASE + 4 * 0x1000 + 3 * 64


def test_fetch_stops_at_ring_end():
    engine = ref.Engine()
    setup(engine, 6, sq_size=6, cq_size=16)
    commands = submit(engine, 6, [make_entry(0x01, i, 0) for i in range(4)])
    assert engine.queues[6].sq_head == 4

    engine.packet(ref.sq_tail_packet(6, 1))
    first = engine.fetch_next()
    assert (first.start, first.count, first.outcome) == (4, 2, ref.REARM)
    second = engine.fetch_next()
    assert (second.start, second.count, second.outcome) == (0, 1, ref.DONE)
    assert len(commands) == 4


def test_sq_doorbell_beyond_size_dropped():
    engine = ref.Engine()
    setup(engine, 2, sq_size=4)
    engine.packet(ref.sq_tail_packet(2, 4))
    assert engine.queues[2].sq_tail == 0 and not engine.pending


# ============================================================================
# Completions
# ============================================================================

def test_completion_entry_bytes():
    engine = ref.Engine()
    setup(engine, 5)
    (command,) = submit(engine, 5, [make_entry(0x02, 0xBEEF, 0x1000)])
    data = bytearray(32)
    data[16:20] = bytes([0x11, 0x22, 0x33, 0x44])
    data[20:24] = bytes([0x55, 0x66, 0x77, 0x88])
    data[30:32] = bytes([0x03, 0x81])
    write = complete(engine, command, 32, bytes(data))

    # status = 8103h >> 1 = 4081h, phase 1
    assert list(write.entry) == [0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88,
                                 0x01, 0x00, 0x05, 0x00, 0xEF, 0xBE, 0x03, 0x81]
    assert write.addr == CQ_BASE + 5 * 0x1000


def test_termination_and_zero_response():
    assert ref.decode_response(0, bytes(range(32))) == (0x370, 0, 0)
    assert ref.decode_response(24, bytes(32)) == (0x370, 0, 0)
    assert ref.decode_response(12, bytes(range(32))) == (0, 0, 0)
    entry = ref.completion_entry(0, 0, 3, 9, 0x0102, 0x370, 0)
    assert entry[14:16] == bytes([0xE0, 0x06])


def test_phase_inverts_at_ring_end():
    engine = ref.Engine()
    setup(engine, 3, sq_size=8, cq_size=3)
    writes = []
    for first in (0, 2):
        commands = submit(engine, 3, [make_entry(0x02, first + i, 0) for i in range(2)], first)
        writes += [complete(engine, c) for c in commands]
        engine.packet(ref.cq_head_packet(3, len(writes) % 3))

    slots = [(w.addr - CQ_BASE - 3 * 0x1000) // 16 for w in writes]
    phases = [w.entry[14] & 1 for w in writes]
    assert slots == [0, 1, 2, 0]
    assert phases == [1, 1, 1, 0]


def test_host_write_lanes():
    data, strobes = ref.host_write_beat(CQ_BASE + 16, bytes(range(16)))
    assert data[16:32] == bytes(range(16)) and data[0:16] == bytes(16)
    assert strobes == 0xFFFF_0000


def test_completion_on_deleted_queue_dropped():
    engine = ref.Engine()
    setup(engine, 1)
    (command,) = submit(engine, 1, [make_entry(0x02, 1, 0)])
    engine.packet(ref.delete_packet(1))
    assert engine.response(command.xid, 12, bytes(32)) is None
    assert list(engine.free) == [command.xid]


# ============================================================================
# Exchanges
# ============================================================================

def test_unissued_exchange_ignored():
    engine = ref.Engine()
    assert engine.response(0, 12, bytes(32)) is None
    assert not engine.free


def test_free_fifo_order_after_fresh_ids():
    engine = ref.Engine()
    engine.fresh = ref.EXCHANGES - 1
    setup(engine, 1, sq_size=16, cq_size=16)
    commands = submit(engine, 1, [make_entry(0x02, 0, 0)])
    assert commands[0].xid == ref.EXCHANGES - 1
    complete(engine, commands[0])
    (again,) = submit(engine, 1, [make_entry(0x02, 9, 0)], first=1)
    assert again.xid == ref.EXCHANGES - 1


# ============================================================================
# Coalescing
# ============================================================================

def test_count_threshold():
    engine = ref.Engine()
    engine.packet(ref.coalescing_packet(7, 2, 4))
    vectors = []
    for _ in range(6):
        engine.posted(7, 1)
        vectors.append(engine.msi())
    assert vectors == [None, None, 7, None, None, 7]


def test_time_threshold_uses_last_ie():
    engine = ref.Engine()
    engine.packet(ref.coalescing_packet(7, 9, 2))
    engine.posted(7, 1)
    engine.posted(7, 0)
    engine.walker(7)
    assert engine.msi() is None
    engine.walker(7)
    assert engine.msi() is None and engine.coalescing[7].count == 0

    engine.posted(7, 1)
    engine.walker(7)
    engine.walker(7)
    assert engine.msi() == 7


def test_timer_unit():
    assert ref.TIMER_UNIT == 84_992
    assert abs(ref.TIMER_UNIT - 85_000) / 85_000 < 0.001


def test_time_threshold_window():
    window = ref.Engine.interrupt_window
    assert window(0) == (7, 11)
    assert window(1) == (9, 85_001)
    assert window(2) == (85_001, 169_993)
    assert window(255) == (21_587_977, 21_672_969)


def test_timer_advances_once_in_83_rounds():
    engine = ref.Engine()
    engine.packet(ref.coalescing_packet(7, 9, 1))
    engine.posted(7, 1)
    engine.walker_round()
    assert engine.msi() == 7

    engine.posted(7, 1)
    for _ in range(ref.TIMER_ROUNDS - 1):
        engine.walker_round()
    assert engine.msi() is None and engine.coalescing[7].timer == 0
    engine.walker_round()
    assert engine.msi() == 7


def test_settings_keep_running_timer():
    engine = ref.Engine()
    engine.packet(ref.coalescing_packet(7, 9, 3))
    engine.posted(7, 1)
    engine.walker(7)
    engine.packet(ref.coalescing_packet(7, 9, 1))
    assert (engine.coalescing[7].count, engine.coalescing[7].timer) == (1, 1)
    engine.walker(7)
    assert engine.msi() == 7

    # Threshold 0 leaves counted completions to the next one
    engine.packet(ref.coalescing_packet(7, 9, 2))
    engine.posted(7, 1)
    engine.packet(ref.coalescing_packet(7, 9, 0))
    for _ in range(3):
        engine.walker(7)
    assert engine.msi() is None
    engine.posted(7, 1)
    assert engine.msi() == 7 and engine.coalescing[7].count == 0


def test_timer_across_delete_and_create():
    engine = ref.Engine()
    setup(engine, 4)
    engine.packet(ref.coalescing_packet(4, 9, 1))
    (command,) = submit(engine, 4, [make_entry(0x02, 1, 0)])
    complete(engine, command)
    engine.packet(ref.delete_packet(4))
    engine.walker(4)
    assert engine.msi() == 4

    # A create clears the running timer
    setup(engine, 4)
    engine.packet(ref.coalescing_packet(4, 9, 1))
    (command,) = submit(engine, 4, [make_entry(0x02, 2, 0)])
    complete(engine, command)
    engine.packet(ref.delete_packet(4))
    setup(engine, 4)
    engine.walker(4)
    assert engine.msi() is None


def test_reset_clears_timers():
    engine = ref.Engine()
    engine.packet(ref.coalescing_packet(7, 9, 2))
    engine.posted(7, 1)
    engine.walker_round()
    engine.reset()
    assert engine.prescaler == 0
    for _ in range(2 * ref.TIMER_ROUNDS):
        engine.walker_round()
    assert engine.msi() is None


# ============================================================================
# Vector file
# ============================================================================

def test_vector_file(tmp_path):
    path = tmp_path / "iu_vectors.hex"
    ref.write_vectors(str(path))
    lines = path.read_text().splitlines()
    comments = [line for line in lines if line.startswith("//")]
    words = [int(line, 16) for line in lines if not line.startswith("//")]
    count = ref.VECTOR_ENTRIES

    assert lines[0].startswith("//") and len(comments) == 3
    assert all(len(line) == 64 for line in lines[3:])
    assert len(words) == 7 * count + 1
    assert words[0] & 0xFF == ref.VECTOR_QUEUE and words[0] >> 8 & 0xFF == count

    beat0 = words[2 * count + 1].to_bytes(32, "little")
    assert beat0[0:4] == bytes([0xFD, 0x28, 0x00, 0x18])
    lengths = [w >> 128 & 0x3F for w in words[6 * count + 1:]]
    assert {0, 12, 32} <= set(lengths)
