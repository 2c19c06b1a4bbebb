"""Self-test of the reference model on hand-worked examples."""

import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import roif_model as model  # noqa: E402
from roif_model import make_descriptor, make_entry, make_hit, make_marker  # noqa: E402

# With --wrong-expectation one expected address below is deliberately wrong,
# to see the test fail.
WRONG = "--wrong-expectation" in sys.argv[1:]

WIDE = make_entry(0, 0, 0, 4095)


def table_for(words, entries):
    table = {}
    for word in words:
        if not model.is_marker(word):
            address = model.table_address(model.hit_layer(word), model.hit_coarse(word))
            table[address] = entries.get(address, WIDE)
    return table


def test_modulo_order():
    assert model.older(255, 0)
    assert not model.older(0, 255)
    assert model.older(3, 131)
    assert not model.older(3, 132)
    assert model.older(0, 128) and model.older(128, 0)
    assert not model.older(7, 7)


def test_numbering_by_position():
    # A = (a1 to bank 1, a2 to bank 3, marker 7), B = (b1 to bank 5, b2 to bank 3, marker 7)
    a1 = make_hit(1, 0, 1, 10, 0xA1)
    a2 = make_hit(3, 0, 1, 10, 0xA2)
    b1 = make_hit(5, 0, 1, 10, 0xB1)
    b2 = make_hit(3, 0, 1, 10, 0xB2)
    writer = model.Writer([make_marker(6), a1, a2, make_marker(7)],
                          [make_marker(6), b1, b2, make_marker(7)])
    event = writer.next_sealed()
    assert event.number == 7
    assert event.banks[1] == [a1]
    assert event.banks[5] == [b1]
    expected_b2 = 0 if WRONG else 1
    assert event.banks[3].index(a2) == 0
    assert event.banks[3].index(b2) == expected_b2


def test_numbering_after_one_stream_ends():
    a = [make_hit(0, 0, 0, 0, n) for n in range(3)]
    b = [make_hit(0, 0, 0, 0, 0x10 + n) for n in range(1)]
    writer = model.Writer([make_marker(1)] + a + [make_marker(2)],
                          [make_marker(1)] + b + [make_marker(2)])
    event = writer.next_sealed()
    assert event.banks[0] == [a[0], b[0], a[1], a[2]]


def test_record_packing():
    a1 = make_hit(2, 0, 3, 100)
    a2 = make_hit(2, 1, 3, 200)
    b1 = make_hit(2, 2, 4, 300)
    stream_a = [make_marker(9), a1, a2, make_marker(10)]
    stream_b = [make_marker(9), b1, make_marker(10)]
    table = {
        0x03: make_entry(5, 7, 0, 4095),
        0x23: make_entry(6, 9, 150, 250),
        0x44: make_entry(7, 7, 0, 250),
    }
    descriptor = make_descriptor(10, 0x33, True, 2, 0, 3, offset=-60, spare=1)
    assert descriptor == 0x0A33A0003F11
    result = model.run(stream_a, stream_b, [descriptor], table)
    # bank 2 holds a1, b1, a2. With offset -60: a1 at 40 sets roads 5 to 7 on
    # layer 0, b1 at 240 sets road 7 on layer 2, a2 at 140 misses its window.
    assert result.records == [(0x0A33A0003F110211, 0x00E0A14043008000)]
    fields = model.unpack_record(*result.records[0])
    assert fields["slots"] == [(7, 0x05, 2), (5, 0x01, 1), (6, 0x01, 1), (0, 0, 0)]


def test_best_four_and_ties():
    table = {
        model.table_address(0, 0): make_entry(0, 3, 0, 4095),
        model.table_address(1, 0): make_entry(1, 1, 0, 4095),
        model.table_address(2, 0): make_entry(3, 3, 0, 4095),
        model.table_address(3, 0): make_entry(10, 10, 0, 4095),
        model.table_address(4, 0): make_entry(10, 10, 0, 4095),
        model.table_address(5, 0): make_entry(10, 10, 0, 4095),
    }
    hits = [make_hit(0, layer, 0, 50) for layer in range(6)]
    slots = model.find_roads(hits, 0, table)
    # masks: road 0 = 01, 1 = 03, 2 = 01, 3 = 05, 10 = 38
    assert slots == [(10, 0x38, 3), (1, 0x03, 2), (3, 0x05, 2), (0, 0x01, 1)]


def test_road_limits():
    table = {
        model.table_address(0, 0): make_entry(46, 90, 0, 4095),
        model.table_address(1, 0): make_entry(9, 4, 0, 4095),
        model.table_address(2, 0): make_entry(1, 1, 0, 4095, valid=False),
        model.table_address(3, 0): make_entry(2, 2, 0, 4095, reserved=0x1FFFFFF),
    }
    hits = [make_hit(0, layer, 0, 50) for layer in range(4)]
    slots = model.find_roads(hits, 0, table, roads=48)
    # roads 46 and 47 only with 48 roads, the reversed range and the invalid
    # entry set nothing, the reserved bits are ignored
    assert slots == [(2, 0x08, 1), (46, 0x01, 1), (47, 0x01, 1), (0, 0, 0)]
    assert model.find_roads(hits, 0, table, roads=96)[3] == (48, 0x01, 1)


def test_offset_without_wrap():
    table = {
        model.table_address(0, 1): make_entry(1, 1, 4000, 4095),
        model.table_address(1, 1): make_entry(2, 2, 0, 10),
        model.table_address(2, 1): make_entry(3, 3, 0, 0),
    }
    low = make_hit(0, 0, 1, 10)
    high = make_hit(0, 1, 1, 4090)
    edge = make_hit(0, 2, 1, 20)
    assert model.find_roads([low, high], -20, table)[0] == (0, 0, 0)
    assert model.find_roads([low, high], 10, table)[0] == (0, 0, 0)
    assert model.find_roads([edge], -20, table)[0] == (3, 0x04, 1)
    assert model.find_roads([edge], -21, table)[0] == (0, 0, 0)


def test_clipping():
    d = model.Descriptor(make_descriptor(1, 0, True, 0, 3, 4))
    assert model.clipped_count(d, 5) == 2
    assert model.clipped_count(d, 3) == 0
    assert model.clipped_count(d, 1) == 0
    d = model.Descriptor(make_descriptor(1, 0, True, 0, 250, 20))
    assert model.clipped_count(d, 256) == 6
    d = model.Descriptor(make_descriptor(1, 0, True, 0, 0, 0))
    assert model.clipped_count(d, 10) == 0


def test_event_rules():
    a1 = make_hit(0, 0, 0, 100)
    a3 = make_hit(1, 1, 0, 100)
    stream_a = [make_marker(4), a1, make_marker(5), make_marker(6), a3, make_marker(7)]
    stream_b = [make_marker(4), make_marker(5), make_marker(6), make_marker(7)]
    table = table_for(stream_a, {})
    descriptors = [
        make_descriptor(5, 1, False, 0, 0, 1),  # last flag never comes
        make_descriptor(6, 2, True, 0, 0, 0),   # event without an RoI
        make_descriptor(5, 3, False, 0, 0, 1),  # stale
        make_descriptor(7, 4, True, 1, 0, 2),   # one hit stored
    ]
    result = model.run(stream_a, stream_b, descriptors, table)
    assert result.outcomes == ["dispatched", "dispatched", "stale", "dispatched"]
    statuses = [model.unpack_record(*record)["status"] for record in result.records]
    assert statuses == [0, model.STATUS_EMPTY, model.STATUS_STALE, model.STATUS_CLIPPED]
    assert model.unpack_record(*result.records[0])["slots"][0] == (0, 0x01, 1)
    assert model.unpack_record(*result.records[2])["slots"] == [(0, 0, 0)] * 4
    assert model.unpack_record(*result.records[3])["slots"][0] == (0, 0x02, 1)
    counters = result.counters
    assert counters["EVENTS"] == 3
    assert counters["PROTOCOL_ERRORS"] == 1
    assert counters["STALE_DESCRIPTORS"] == 1
    assert counters["RECORDS"] == 4
    assert counters["CLIPPED_RECORDS"] == 1


def test_unequal_markers():
    hit = [make_hit(0, 0, 0, 100, n) for n in range(6)]
    # stream B loses its marker 5, so its event 6 hits close event 5
    stream_a = [make_marker(4), hit[0], make_marker(5), hit[1], make_marker(6),
                hit[2], make_marker(7)]
    stream_b = [make_marker(4), hit[3], hit[4], make_marker(6), hit[5], make_marker(7)]
    descriptors = [
        make_descriptor(5, 1, True, 0, 0, 1),
        make_descriptor(6, 2, True, 0, 0, 1),
        make_descriptor(7, 3, True, 0, 1, 1),
    ]
    result = model.run(stream_a, stream_b, descriptors, table_for(hit, {}))
    assert result.outcomes == ["stale", "stale", "dispatched"]
    assert result.counters["MARKER_MISMATCHES"] == 1
    assert result.counters["DISCARDED_WORDS"] == 1
    assert result.counters["EVENTS"] == 1
    writer = model.Writer(stream_a, stream_b)
    event = writer.next_sealed()
    assert event.number == 7 and event.banks[0] == [hit[2], hit[5]]


def test_alignment_with_one_stream_ahead():
    a = make_hit(0, 0, 0, 1, 0xA)
    b = make_hit(0, 0, 0, 1, 0xB)
    b2 = make_hit(0, 0, 0, 1, 0xC)
    writer = model.Writer([make_marker(5), a, make_marker(6)],
                          [make_marker(4), b, make_marker(5), b2, make_marker(6)])
    event = writer.next_sealed()
    assert event.number == 6
    assert event.banks[0] == [a, b2]
    assert writer.discarded_words == 1


def test_bank_overflow():
    a = [make_hit(3, 0, 0, 1, n & 0xFF) for n in range(257)]
    b = [make_hit(3, 1, 0, 1, n) for n in range(2)] + [make_hit(1, 1, 0, 1)]
    stream_a = [make_marker(0)] + a + [make_marker(1)]
    stream_b = [make_marker(0)] + b + [make_marker(1)]
    writer = model.Writer(stream_a, stream_b)
    event = writer.next_sealed()
    # order a1 b1 a2 b2 a3 b3 a4 ... so bank 3 fills at a254
    assert len(event.banks[3]) == 256
    assert event.banks[3][-1] == a[253]
    assert event.dropped_hits == 3 and event.overflow[3] and not event.overflow[1]
    descriptors = [make_descriptor(1, 0, False, 3, 250, 10),
                   make_descriptor(1, 1, True, 1, 0, 1)]
    result = model.run(stream_a, stream_b, descriptors, table_for(a + b, {}))
    statuses = [model.unpack_record(*record)["status"] for record in result.records]
    assert statuses == [model.STATUS_CLIPPED | model.STATUS_OVERFLOW, 0]
    assert result.counters["DROPPED_HITS"] == 3
    assert result.counters["CLIPPED_RECORDS"] == 1


def test_descriptor_after_last():
    # The second descriptor of event 1 waits for the release and then meets
    # event 2, which is newer, so it is answered stale.
    stream = [make_marker(0), make_marker(1), make_marker(2)]
    descriptors = [make_descriptor(1, 0, True, 0, 0, 0),
                   make_descriptor(1, 1, True, 0, 0, 0)]
    result = model.run(stream, stream, descriptors, {})
    statuses = [model.unpack_record(*record)["status"] for record in result.records]
    assert statuses == [model.STATUS_EMPTY, model.STATUS_STALE]
    assert result.counters["STALE_DESCRIPTORS"] == 1


def test_waiting_descriptor():
    stream = [make_marker(0), make_marker(1)]
    descriptors = [make_descriptor(1, 0, True, 0, 0, 0),
                   make_descriptor(2, 1, True, 0, 0, 0)]
    result = model.run(stream, stream, descriptors, {})
    assert len(result.records) == 1
    assert [d.roi for d in result.waiting] == [1]


def test_status_word():
    # The ring node bench's two STATUS reads, the revision field of release 1.8 and the stall bit
    assert model.status_word(0b1010, False, True, 0x3C) == 0x0200002A
    assert model.status_word(0b1010, True, True, 0x3C) == 0x02003C3A
    assert model.REVISION == 0x02
    assert model.status_word(0, False, False, 0, revision=0x00) == 0x00000000
    assert model.status_word(0, False, False, 0, record_stalled=True) == 0x02000040


def main():
    tests = [(name, test) for name, test in sorted(globals().items())
             if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            frame = traceback.extract_tb(error.__traceback__)[-1]
            print("FAIL %s, line %d: %s %s" % (name, frame.lineno, frame.line, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
