import random
import sys

from alpm_model import (
    COPY, COUNT_MASK, CUT_BEAT, DELETE, DELETED, DUPLICATE, EPOCH, INSERT, INSERTED, MALFORMED, MOVED, NOT_FOUND,
    NOT_PLACED, ROUTE, NO_SPLIT, SPLIT_PENDING, STATS, TABLE_FULL, WORD_FULL, AlpmModel, Pivot, Route, Response,
    command_beat, decode_pivot, encode_pivot, epoch_beat, mask, stats_beat,
)


def insert(model, vrf, prefix, length, tag=0):
    return model.command([command_beat(INSERT, tag, vrf, prefix, length)])


def delete(model, vrf, prefix, length, tag=0):
    return model.command([command_beat(DELETE, tag, vrf, prefix, length)])


def test_pivot_codes():
    prefix = 0x0A2B3C00
    for length in range(10, 20):
        pivot = Pivot(1, 0x123, prefix & mask(length), length, 0x2FF)
        bits = encode_pivot(pivot)
        address = (prefix >> 22) ^ 0x123
        assert decode_pivot(address, 1, bits) == pivot, length
    assert encode_pivot(Pivot(0, 0, 0, 10, 0)) >> 22 == 0b1000000000
    assert encode_pivot(Pivot(0, 0, prefix & mask(19), 19, 0)) >> 22 == (prefix >> 13 & 0x1FF) << 1 | 1


def test_allocation_order():
    model = AlpmModel()
    buckets = [insert(model, 0, word << 22, 10).new_bucket for word in range(6)]
    assert buckets == [0x000, 0x100, 0x200, 0x300, 0x001, 0x101]
    delete(model, 0, 4 << 22, 10)
    delete(model, 0, 3 << 22, 10)
    assert insert(model, 0, 6 << 22, 10).new_bucket == 0x300
    assert insert(model, 0, 7 << 22, 10).new_bucket == 0x001


def test_worst_case_split():
    model = AlpmModel()
    for third, second in [(1, 16), (2, 16), (3, 16), (4, 16), (1, 32), (1, 40), (1, 48), (1, 56)]:
        insert(model, 1, 0x0A000000 | second << 16 | third << 8, 24)

    pending = insert(model, 1, 0x0A000000, 10, tag=0x5A)
    assert pending.status == SPLIT_PENDING and pending.slots == 4
    assert pending.records[0] == (COPY, NOT_PLACED, 0x100 << 3 | 4)
    assert [record.kind for record in pending.records[1:]] == [MOVED] * 4
    assert pending.beats()[0] == (0x25A3A00000000000, 0)
    assert model.lookup(1, 0x0A100909) == (1, 0x100 << 3 | 4, 10)
    assert model.lookup(1, 0x0A000005) == (0, 1, 0)

    resend = insert(model, 1, 0x0A000000, 10)
    assert resend.status == INSERTED and resend.slots == 2
    assert resend.records == [(ROUTE, 0, 0), (COPY, 0, 0x100 << 3 | 4)]

    removed = delete(model, 1, 0x0A000000, 10)
    assert removed.status == DELETED and removed.slots == 4
    assert model.lookup(1, 0x0A100909) == (0, 1, 0)
    assert model.lookup(1, 0x0A000005) == (0, 1, 0)


def test_no_split():
    model = AlpmModel()
    for third in range(8):
        insert(model, 1, 0x0A010000 | third << 8, 24)
    before = (list(model.index), [list(lanes) for lanes in model.buckets])
    response = insert(model, 1, 0x0A010800, 24)
    assert response.status == NO_SPLIT and response.slots == 1 and response.records == []
    assert before == (list(model.index), [list(lanes) for lanes in model.buckets])


def test_malformed():
    model = AlpmModel()
    insert(model, 1, 0x0A010000, 16)
    before = (list(model.index), [list(lanes) for lanes in model.buckets])
    good = command_beat(INSERT, 9, 1, 0x0A020000, 16)
    packets = [
        [command_beat(0, 9, 1, 0x0A020000, 16)],
        [command_beat(4, 9, 1, 0x0A020000, 16)],
        [command_beat(15, 9, 1, 0x0A020000, 16)],
        [command_beat(INSERT, 9, 1, 0x0A020000, 9)],
        [command_beat(INSERT, 9, 1, 0x0A020000, 33)],
        [command_beat(INSERT, 9, 1, 0x0A020000, 16, reserved=2)],
        [command_beat(INSERT, 9, 1, 0x0A020001, 16)],
        [good, good, good],
    ]
    for beats in packets:
        response = model.command(beats)
        assert response.status == MALFORMED and response.tag == 9 and response.beats() == [(0x8090000000000000, 1)]
    assert before == (list(model.index), [list(lanes) for lanes in model.buckets])
    assert model.command([good]).status == INSERTED


def test_epoch():
    model = AlpmModel()
    insert(model, 1, 0x0A010000, 16)
    table = (list(model.index), [list(lanes) for lanes in model.buckets])

    first = model.command([epoch_beat(0x21, 0x1234)])
    assert first.status == EPOCH and first.slots == 0 and first.records == []
    assert first.beats() == [(0xB210000000000000, 1)]
    assert model.command([epoch_beat(0x22, 0xBEEF)]).beats() == [(0xB220000000001234, 1)]

    for upper in (1, 1 << 33, 1 << 35, 0x10 << 28):
        response = model.command([epoch_beat(0x23, 0x5555, upper)])
        assert response.beats() == [(0x8230000000000000, 1)], hex(upper)
    response = model.command([epoch_beat(0x24, 0x5555), epoch_beat(0x24, 0x5555)])
    assert response.status == MALFORMED

    assert model.command([epoch_beat(0x25, 0)]).beats() == [(0xB25000000000BEEF, 1)]
    assert (list(model.index), [list(lanes) for lanes in model.buckets]) == table
    model.command([epoch_beat(0x26, 0x0042)])
    model.reset()
    assert model.command([epoch_beat(0x27, 0)]).epoch == 0


# The model keeps its own counts: every lookup() is a key accepted on the port, and every hit among them a hit.
def test_stats_encoding():
    model = AlpmModel()
    assert model.command([stats_beat(0x31)]).beats() == [
        (0xC312000100000000, 0), (0, 0), (0, 1)]

    insert(model, 1, 0x0A010000, 16)
    table = (list(model.index), [list(lanes) for lanes in model.buckets])
    model.lookup(1, 0x0A010203)
    model.lookup(1, 0x0A020304)
    model.lookup(2, 0x0A010203)
    response = model.command([stats_beat(0xFE)])
    assert response.status == STATS and response.slots == 0 and response.records == []
    assert response.beats() == [(0xCFE2000100000000, 0), (3, 0), (1, 1)]
    assert model.command([stats_beat(0x01)]).beats()[1:] == [(3, 0), (1, 1)]
    assert (list(model.index), [list(lanes) for lanes in model.buckets]) == table

    model.lookups = COUNT_MASK
    model.hits = COUNT_MASK - 1
    model.lookup(1, 0x0A010203)
    assert model.command([stats_beat(0x02)]).beats()[1:] == [(0, 0), (COUNT_MASK, 1)]
    model.lookup(1, 0x0A010203)
    assert model.command([stats_beat(0x03)]).beats()[1:] == [(1, 0), (0, 1)]

    model.reset()
    assert model.command([stats_beat(0x04)]).beats()[1:] == [(0, 0), (0, 1)]


def test_stats_malformed():
    model = AlpmModel()
    model.lookup(1, 0x0A010203)
    for extra in [1 << bit for bit in range(52)] + [(1 << 52) - 1, 0x3F << 44 | 0xFFF << 32]:
        response = model.command([stats_beat(0x44, extra)])
        assert response.beats() == [(0x8440000000000000, 1)], hex(extra)
    good = stats_beat(0x45)
    assert model.command([good, good]).beats() == [(0x8450000000000000, 1)]
    assert model.command([good]).beats()[1:] == [(1, 0), (0, 1)]


def test_stats_never_cut():
    patterns = {0, COUNT_MASK, 1, 1 << 47}
    patterns |= {COUNT_MASK ^ (1 << bit) for bit in range(48)}
    patterns |= {(1 << bit) - 1 for bit in range(49)}
    patterns |= {pattern * 0x111111111111 & COUNT_MASK for pattern in range(16)}
    patterns |= {(0xAFFF << 48 | CUT_BEAT) & COUNT_MASK}
    for lookups in patterns:
        for hits in (0, COUNT_MASK, lookups, CUT_BEAT & COUNT_MASK):
            for tag in (0, 0x5A, 0xFF):
                beats = Response(STATS, tag, counts=(lookups, hits)).beats()
                assert len(beats) == 3 and [last for _, last in beats] == [0, 0, 1]
                assert all(data != CUT_BEAT for data, _ in beats), (hex(lookups), hex(hits), tag)
                assert all(data >> 48 == 0 for data, _ in beats[1:])


def full_seen(model, tag=0x60):
    response = model.command([stats_beat(tag)])
    assert response.status == STATS
    header = response.beats()[0][0]
    assert header >> 32 & 0xF == 1 and header & 0xFFFF0000 == 0, hex(header)
    return header >> 36 & 1


# one way to each full answer, from an empty table
def word_full(model):
    insert(model, 1, 0x0A000000, 10)
    insert(model, 0x401, 0x0A000000, 10)
    return insert(model, 0x801, 0x0A000000, 10)


def no_split(model):
    for third in range(8):
        insert(model, 2, 0x0B010000 | third << 8, 24)
    return insert(model, 2, 0x0B010800, 24)


def table_full(model):
    for word in range(1024):
        insert(model, 0, word << 22, 10)
    return insert(model, 3, 0x0A000000, 10)


def test_full_seen():
    for make_full, status in [(word_full, WORD_FULL), (no_split, NO_SPLIT), (table_full, TABLE_FULL)]:
        model = AlpmModel()
        assert full_seen(model) == 0
        assert make_full(model).status == status
        assert full_seen(model) == 1
        assert full_seen(model) == 0

    # stats, full, stats, and two full answers flagged once
    model = AlpmModel()
    word_full(model)
    assert full_seen(model) == 1
    assert insert(model, 0xC01, 0x0A000000, 10).status == WORD_FULL
    assert insert(model, 0xC01, 0x0A000000, 10).status == WORD_FULL
    assert full_seen(model) == 1
    assert full_seen(model) == 0

    # answers that are not full leave the flag
    assert insert(model, 1, 0x0A000000, 10).status == DUPLICATE
    assert delete(model, 1, 0x0A100000, 12).status == NOT_FOUND
    assert model.command([epoch_beat(0x61, 5)]).status == EPOCH
    assert full_seen(model) == 0

    # a malformed stats command clears nothing and carries neither field
    insert(model, 0xC01, 0x0A000000, 10)
    for extra in (1, 1 << 36, 1 << 32, (1 << 52) - 1):
        assert model.command([stats_beat(0x62, extra)]).beats() == [(0x8620000000000000, 1)]
    assert model.command([stats_beat(0x63), stats_beat(0x63)]).status == MALFORMED
    assert full_seen(model) == 1

    # a stats response lost after it was formed takes the flag with it
    insert(model, 0xC01, 0x0A000000, 10)
    model.command([stats_beat(0x64)])
    assert full_seen(model) == 0

    # a core reset clears the flag
    insert(model, 0xC01, 0x0A000000, 10)
    model.reset()
    assert full_seen(model) == 0

    # no other header carries either field
    model = AlpmModel()
    responses = [word_full(model), no_split(model), model.command([epoch_beat(0x65, 0x1234)]),
                 delete(model, 2, 0x0B010000, 24), model.command([stats_beat(0x66, 1)]), model.reset()]
    for response in responses:
        assert response.beats()[0][0] >> 32 & 0x1F == 0, response


def orphan_scenario():
    model = AlpmModel()
    routes = [0x0A010000 | third << 8 for third in range(6)] + [0x0A080000, 0x0A080100]
    for prefix in routes:
        insert(model, 1, prefix, 24)
    pending = insert(model, 1, 0x0A000000, 12)
    assert pending.status == SPLIT_PENDING
    assert pending.records[0] == (COPY, NOT_PLACED, 0x100 << 3 | 6)
    return model


def copies_of(model, bucket, length):
    return sum(1 for bits in model.buckets[bucket] if bits >> 31 and bits >> 25 & 0x3F == length)


def test_orphan_copy_kept():
    model = orphan_scenario()
    assert insert(model, 1, 0x0A090000, 24).slots == 2
    resend = insert(model, 1, 0x0A000000, 12)
    assert resend.status == INSERTED and resend.slots == 3
    assert resend.records == [(ROUTE, 1, 0), (COPY, 1, 0x100 << 3 | 6)]
    assert copies_of(model, 0x100, 12) == 1
    assert model.lookup(1, 0x0A011401) == (1, 0x100 << 3 | 6, 12)

    removed = delete(model, 1, 0x0A000000, 12)
    assert removed.status == DELETED and removed.slots == 4
    assert model.lookup(1, 0x0A011401) == (0, 1, 0)
    assert model.lookup(1, 0x0A020001) == (0, 1, 0)

    model = orphan_scenario()
    model.command([command_beat(INSERT, 0, 1, 0x0A000001, 12)])
    assert insert(model, 1, 0x0A000000, 12).slots == 3


def test_orphan_copy_deleted():
    model = orphan_scenario()
    removed = delete(model, 1, 0x0A000000, 12)
    assert removed.status == DELETED and removed.slots == 3
    assert removed.records == [(COPY, NOT_PLACED, 0x100 << 3 | 6)]
    assert removed.beats() == [(0x3001000000000000, 0), (0x00000000BFFF0806, 1)]
    assert copies_of(model, 0x100, 12) == 0
    assert model.lookup(1, 0x0A011401) == (0, 1, 0)
    assert model.lookup(1, 0x0A010203) == (1, 0x100 << 3 | 2, 24)

    again = delete(model, 1, 0x0A000000, 12)
    assert again.status == NOT_FOUND and again.slots == 2
    inserted = insert(model, 1, 0x0A000000, 12)
    assert inserted.slots == 4 and inserted.records == [(ROUTE, 0, 0), (COPY, 0, 0x100 << 3 | 6)]


def test_precedence():
    # no home, covered bucket full, no free bucket
    model = AlpmModel()
    spread = [0x1E100100, 0x1E100200, 0x1E100300, 0x1E100400, 0x1E200100, 0x1E280100, 0x1E300100, 0x1E380100]
    for prefix in spread:
        insert(model, 6, prefix, 24)
    insert(model, 6, 0x1E100500, 24)
    for prefix in spread[4:]:
        delete(model, 6, prefix, 24)
    for third in range(6, 9):
        insert(model, 6, 0x1E100000 | third << 8, 24)
    assert [pivot.length for pivot in model.pivots(0x78 ^ 6)] == [19]
    table = (list(model.index), [list(lanes) for lanes in model.buckets])
    assert insert(model, 6, 0x1E000000, 11).status == WORD_FULL
    free = model.free
    model.free = set()
    full = insert(model, 6, 0x1E000000, 11)
    assert full.status == TABLE_FULL and full.slots == 1
    assert (list(model.index), [list(lanes) for lanes in model.buckets]) == table
    model.free = free

    # full home bucket with a second pivot in the word
    model = AlpmModel()
    for third in range(8):
        insert(model, 1, 0x0A010000 | third << 8, 24)
    insert(model, 0x401, 0x0A000000, 10)
    assert insert(model, 1, 0x0A010800, 24).status == WORD_FULL
    assert insert(model, 1, 0x0A010300, 24).status == DUPLICATE
    model.free = set()
    assert insert(model, 1, 0x0A010800, 24).status == WORD_FULL
    assert insert(model, 0x801, 0x0A000000, 10).status == WORD_FULL
    assert delete(model, 1, 0x0A010800, 24).status == NOT_FOUND
    bad = model.command([command_beat(INSERT, 0, 1, 0x0A010300, 24, reserved=1)])
    assert bad.status == MALFORMED


def test_entries_range():
    for entries, width in [(6, 13), (8, 13), (9, 14), (10, 14)]:
        assert AlpmModel(entries).lane_bits + 10 == width
    for entries in (5, 11):
        try:
            AlpmModel(entries)
        except ValueError:
            continue
        raise AssertionError(f"ENTRIES {entries} accepted")


def longest_match(routes, vrf, dst):
    lengths = [length for (route_vrf, prefix, length) in routes
               if route_vrf == vrf and dst & mask(length) == prefix]
    return max(lengths, default=0)


def random_route(generator, vrf):
    length = generator.choice([10, 11, 12, 13, 16, 20, 24, 24, 28, 32])
    dst = 0x0A000000 | generator.getrandbits(22) & generator.choice([0x3F0000, 0x3FFF00, 0x0C03FF, 0x3FFFFF])
    return Route(vrf, dst & mask(length), length)


def check_keys(generator, model, routes, count):
    for _ in range(count):
        vrf = generator.choice([1, 2, 0x401])
        if routes and generator.random() < 0.7:
            route = generator.choice(sorted(routes))
            vrf = route.vrf
            key = route.prefix | generator.getrandbits(32 - route.length)
        else:
            key = 0x0A000000 | generator.getrandbits(22)
        hit, index, length = model.lookup(vrf, key)
        assert length == longest_match(routes, vrf, key), (vrf, hex(key), length)
        if hit:
            bits = model.buckets[index >> model.lane_bits][index & ((1 << model.lane_bits) - 1)]
            assert bits >> 25 & 0x3F == length
        else:
            assert index == vrf


def test_random_against_reference():
    for entries in (6, 8, 10):
        generator = random.Random(entries)
        statuses = set()
        for _ in range(150):
            model = AlpmModel(entries)
            routes = set()

            # fill two words, then empty them
            for _ in range(3 * entries):
                route = random_route(generator, generator.choice([1, 2]))
                response = insert(model, *route)
                statuses.add(response.status)
                if response.status == SPLIT_PENDING:
                    assert response.records[0].kind == COPY
                    choice = generator.randrange(3)
                    if choice == 1:
                        assert model.command([epoch_beat(0, 7)]).status == EPOCH
                    if choice == 2:
                        response = delete(model, *route)
                        assert response.status == DELETED and response.slots == 3
                        assert response.records[0].first == NOT_PLACED
                        check_keys(generator, model, routes, 6)
                    response = insert(model, *route)
                    assert response.status == INSERTED and response.slots == (2, 3, 4)[choice]
                assert all(data != CUT_BEAT for data, _ in response.beats())
                if response.status == INSERTED:
                    routes.add(route)
                check_keys(generator, model, routes, 6)

            for route in generator.sample(sorted(routes), len(routes)):
                assert delete(model, *route).status == DELETED
                routes.remove(route)
                check_keys(generator, model, routes, 6)
            assert model.free == set(range(1024))

        assert {INSERTED, SPLIT_PENDING, WORD_FULL} <= statuses, statuses


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
