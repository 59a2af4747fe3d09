from collections import namedtuple

INSERT = 1
DELETE = 2
EPOCH_COMMAND = 3
STATS_COMMAND = 4

INSERTED = 0
DUPLICATE = 1
SPLIT_PENDING = 2
DELETED = 3
NOT_FOUND = 4
WORD_FULL = 5
TABLE_FULL = 6
CORE_RESET = 7
MALFORMED = 8
NO_SPLIT = 9
CUT = 10
EPOCH = 11
STATS = 12

STATUS_NAMES = {
    INSERTED: "INSERTED",
    DUPLICATE: "DUPLICATE",
    SPLIT_PENDING: "SPLIT_PENDING",
    DELETED: "DELETED",
    NOT_FOUND: "NOT_FOUND",
    WORD_FULL: "WORD_FULL",
    TABLE_FULL: "TABLE_FULL",
    CORE_RESET: "CORE_RESET",
    MALFORMED: "MALFORMED",
    NO_SPLIT: "NO_SPLIT",
    CUT: "CUT",
    EPOCH: "EPOCH",
    STATS: "STATS",
}

ROUTE = 1
COPY = 2
MOVED = 3

WORDS = 1024
BUCKETS = 1024
LONGEST_PIVOT = 19

# a 14-bit all-ones index never names a lane, even with 14-bit indices
NOT_PLACED = 0x3FFF

# no header or record beat can take this value
CUT_BEAT = 0xAFFFFFFFFFFFFFFF

COUNT_BITS = 48
COUNT_MASK = (1 << COUNT_BITS) - 1

# STATS header from release 2.1
REVISION = 1
FULL_ANSWERS = (WORD_FULL, TABLE_FULL, NO_SPLIT)

Route = namedtuple("Route", "vrf prefix length")
Pivot = namedtuple("Pivot", "slot vrf prefix length bucket")
Record = namedtuple("Record", "kind first second")
Pending = namedtuple("Pending", "route copy")


def mask(length):
    return (0xFFFFFFFF << (32 - length)) & 0xFFFFFFFF


def word_address(vrf, dst):
    return (dst >> 22) ^ (vrf & 0x3FF)


def falls_under(route, pivot):
    if route.vrf != pivot.vrf or route.length < pivot.length:
        return False
    return route.prefix & mask(pivot.length) == pivot.prefix


def covers(route, pivot):
    if route.vrf != pivot.vrf or route.length >= pivot.length:
        return False
    return pivot.prefix & mask(route.length) == route.prefix


def command_beat(opcode, tag, vrf, prefix, length, reserved=0):
    return opcode << 60 | tag << 52 | reserved << 50 | length << 44 | vrf << 32 | prefix


def epoch_beat(tag, value, upper=0):
    return EPOCH_COMMAND << 60 | tag << 52 | upper << 16 | value


def stats_beat(tag, extra=0):
    return STATS_COMMAND << 60 | tag << 52 | extra


# index word
def pivot_code(prefix, length):
    extension = (prefix >> (32 - length)) & ((1 << (length - 10)) - 1)
    return extension << (20 - length) | 1 << (19 - length)


def encode_pivot(pivot):
    return pivot_code(pivot.prefix, pivot.length) << 22 | pivot.vrf << 10 | pivot.bucket


def decode_pivot(address, slot, bits):
    code = bits >> 22 & 0x3FF
    if code == 0:
        return None
    length = 19 - ((code & -code).bit_length() - 1)
    extension = code >> (20 - length)
    vrf = bits >> 10 & 0xFFF
    top = address ^ (vrf & 0x3FF)
    prefix = top << 22 | extension << (32 - length)
    return Pivot(slot, vrf, prefix, length, bits & 0x3FF)


# bucket entry
def suffix(dst, pivot_length):
    return ((dst << pivot_length) & 0xFFFFFFFF) >> 10


def encode_entry(route, pivot_length):
    stored = 0
    if route.length >= pivot_length:
        stored = suffix(route.prefix, pivot_length)
    return 1 << 31 | route.length << 25 | stored << 3


def entry_length(bits):
    return bits >> 25 & 0x3F


def decode_entry(bits, pivot):
    if not bits >> 31:
        return None
    length = entry_length(bits)
    if length < pivot.length:
        prefix = pivot.prefix & mask(length)
    else:
        prefix = pivot.prefix | (((bits >> 3) & 0x3FFFFF) << 10) >> pivot.length
    return Route(pivot.vrf, prefix, length)


def lane_matches(bits, pivot_length, dst):
    if not bits >> 31:
        return False
    width = max(0, entry_length(bits) - pivot_length)
    difference = ((bits >> 3) & 0x3FFFFF) ^ suffix(dst, pivot_length)
    return difference >> (22 - width) == 0


class Response:
    def __init__(self, status, tag, records=(), new_bucket=None, slots=0, epoch=0, counts=None, full_seen=False):
        self.status = status
        self.tag = tag
        self.records = list(records)
        self.new_bucket = new_bucket
        self.slots = slots
        self.epoch = epoch
        self.counts = counts
        self.full_seen = full_seen

    def beats(self):
        if self.status == STATS:
            header = STATS << 60 | self.tag << 52 | 2 << 48 | int(self.full_seen) << 36 | REVISION << 32
            data = [header] + [count & COUNT_MASK for count in self.counts]
            return [(word, int(n == 2)) for n, word in enumerate(data)]

        records = [record.kind << 30 | record.first << 16 | record.second for record in self.records]
        if len(records) % 2:
            records.append(0)
        words = [records[n] | records[n + 1] << 32 for n in range(0, len(records), 2)]

        header = self.status << 60 | self.tag << 52 | len(words) << 48 | self.epoch
        if self.new_bucket is not None:
            header |= 1 << 47 | self.new_bucket << 37

        data = [header] + words
        return [(word, int(n == len(data) - 1)) for n, word in enumerate(data)]

    def __repr__(self):
        name = STATUS_NAMES[self.status]
        text = f"{name} tag {self.tag} records {self.records} new {self.new_bucket} slots {self.slots}"
        if self.status == EPOCH:
            text += f" epoch {self.epoch:#06x}"
        if self.status == STATS:
            text += f" lookups {self.counts[0]} hits {self.counts[1]} full_seen {int(self.full_seen)}"
        return text


class AlpmModel:
    def __init__(self, entries=8):
        if not 6 <= entries <= 10:
            raise ValueError(f"ENTRIES {entries} outside 6 to 10")
        self.entries = entries
        self.lane_bits = (entries - 1).bit_length()
        self.reset()

    def reset(self):
        self.index = [0] * WORDS
        self.buckets = [[0] * self.entries for _ in range(BUCKETS)]
        self.free = set(range(BUCKETS))
        self.pending = None
        self.epoch = 0
        self.lookups = 0
        self.hits = 0
        self.full_seen = False
        return Response(CORE_RESET, 0)

    # table access
    def result_index(self, bucket, lane):
        return bucket << self.lane_bits | lane

    def pivots(self, address):
        word = self.index[address]
        found = []
        for slot in range(2):
            pivot = decode_pivot(address, slot, word >> (32 * slot) & 0xFFFFFFFF)
            if pivot:
                found.append(pivot)
        return found

    def write_pivot(self, address, slot, pivot):
        bits = encode_pivot(pivot) if pivot else 0
        keep = 0xFFFFFFFF << (32 * (1 - slot))
        self.index[address] = (self.index[address] & keep) | bits << (32 * slot)

    def home(self, route, pivots):
        under = [pivot for pivot in pivots if falls_under(route, pivot)]
        return max(under, key=lambda pivot: pivot.length, default=None)

    def covered_pivot(self, route, pivots):
        return next((pivot for pivot in pivots if covers(route, pivot)), None)

    def free_lane(self, bucket):
        lanes = self.buckets[bucket]
        return next((lane for lane, bits in enumerate(lanes) if not bits >> 31), None)

    def find(self, bucket, bits):
        lanes = self.buckets[bucket]
        return next((lane for lane, stored in enumerate(lanes) if stored == bits), None)

    def is_empty(self, pivot):
        lanes = self.buckets[pivot.bucket]
        return all(not bits >> 31 or entry_length(bits) < pivot.length for bits in lanes)

    def allocate(self):
        bucket = min(self.free, key=lambda number: (number & 0xFF, number >> 8))
        self.free.remove(bucket)
        self.buckets[bucket] = [0] * self.entries
        return bucket

    # lookup
    def lookup(self, vrf, dst):
        result = self.find_route(vrf, dst)
        self.lookups = (self.lookups + 1) & COUNT_MASK
        self.hits = (self.hits + result[0]) & COUNT_MASK
        return result

    def find_route(self, vrf, dst):
        address = word_address(vrf, dst)
        matching = [pivot for pivot in self.pivots(address)
                    if pivot.vrf == vrf and dst & mask(pivot.length) == pivot.prefix]
        if not matching:
            return 0, vrf, 0
        pivot = max(matching, key=lambda pivot: pivot.length)

        best_lane = None
        best_length = -1
        for lane, bits in enumerate(self.buckets[pivot.bucket]):
            if lane_matches(bits, pivot.length, dst) and entry_length(bits) > best_length:
                best_lane = lane
                best_length = entry_length(bits)
        if best_lane is None:
            return 0, vrf, 0
        return 1, self.result_index(pivot.bucket, best_lane), best_length

    # configuration packets
    def command(self, beats):
        response = self.answer(beats)
        if response.status in FULL_ANSWERS:
            self.full_seen = True
        return response

    def answer(self, beats):
        first = beats[0]
        tag = first >> 52 & 0xFF
        opcode = first >> 60
        length = first >> 44 & 0x3F
        vrf = first >> 32 & 0xFFF
        prefix = first & 0xFFFFFFFF

        # any packet ends the wait for a pending route
        pending = self.pending
        self.pending = None

        if len(beats) != 1:
            return Response(MALFORMED, tag)

        if opcode == EPOCH_COMMAND:
            if first >> 16 & 0xFFFFFFFFF:
                return Response(MALFORMED, tag)
            previous = self.epoch
            self.epoch = first & 0xFFFF
            return Response(EPOCH, tag, epoch=previous)

        if opcode == STATS_COMMAND:
            if first & ((1 << 52) - 1):
                return Response(MALFORMED, tag)
            # forming the header clears the flag
            full_seen = self.full_seen
            self.full_seen = False
            return Response(STATS, tag, counts=(self.lookups, self.hits), full_seen=full_seen)

        malformed = (
            opcode not in (INSERT, DELETE)
            or not 10 <= length <= 32
            or first >> 50 & 3
            or prefix & ~mask(length) & 0xFFFFFFFF
        )
        if malformed:
            return Response(MALFORMED, tag)

        route = Route(vrf, prefix, length)
        if opcode == INSERT:
            return self.insert(route, tag, pending)
        return self.delete(route, tag)

    def insert(self, route, tag, pending):
        address = word_address(route.vrf, route.prefix)
        pivots = self.pivots(address)
        home = self.home(route, pivots)
        if home is None:
            return self.insert_without_home(route, tag, address, pivots)

        entry = encode_entry(route, home.length)
        lane = self.find(home.bucket, entry)
        if lane is not None:
            return Response(DUPLICATE, tag, [Record(ROUTE, self.result_index(home.bucket, lane), 0)], slots=1)

        lane = self.free_lane(home.bucket)
        if lane is None:
            if len(pivots) == 2:
                return Response(WORD_FULL, tag, slots=1)
            return self.split(route, tag, address, home)

        # resend after SPLIT_PENDING
        if pending and pending.route == route:
            self.buckets[home.bucket][lane] = entry
            index = self.result_index(home.bucket, lane)
            return Response(INSERTED, tag, [Record(ROUTE, index, 0), Record(COPY, index, pending.copy)], slots=2)

        covered = self.covered_pivot(route, pivots)
        if covered is None:
            self.buckets[home.bucket][lane] = entry
            return Response(INSERTED, tag, [Record(ROUTE, self.result_index(home.bucket, lane), 0)], slots=2)

        # a copy left by SPLIT_PENDING is kept, never doubled
        copy = encode_entry(route, covered.length)
        copy_lane = self.find(covered.bucket, copy)
        slots = 3
        if copy_lane is None:
            copy_lane = self.free_lane(covered.bucket)
            if copy_lane is None:
                return Response(WORD_FULL, tag, slots=2)
            self.buckets[covered.bucket][copy_lane] = copy
            slots = 4
        self.buckets[home.bucket][lane] = entry
        index = self.result_index(home.bucket, lane)
        records = [Record(ROUTE, index, 0), Record(COPY, index, self.result_index(covered.bucket, copy_lane))]
        return Response(INSERTED, tag, records, slots=slots)

    def insert_without_home(self, route, tag, address, pivots):
        if len(pivots) == 2:
            return Response(WORD_FULL, tag, slots=1)
        if not self.free:
            return Response(TABLE_FULL, tag, slots=1)

        slots = 3
        covered = self.covered_pivot(route, pivots)
        if covered:
            copy = encode_entry(route, covered.length)
            copy_lane = self.find(covered.bucket, copy)
            slots = 4
            if copy_lane is None:
                copy_lane = self.free_lane(covered.bucket)
                if copy_lane is None:
                    return Response(WORD_FULL, tag, slots=2)
                self.buckets[covered.bucket][copy_lane] = copy
                slots = 5

        # new /10 pivot
        bucket = self.allocate()
        self.buckets[bucket][0] = encode_entry(route, 10)
        index = self.result_index(bucket, 0)
        records = [Record(ROUTE, index, 0)]
        if covered:
            records.append(Record(COPY, index, self.result_index(covered.bucket, copy_lane)))

        slot = min({0, 1} - {pivot.slot for pivot in pivots})
        self.write_pivot(address, slot, Pivot(slot, route.vrf, route.prefix & mask(10), 10, bucket))
        return Response(INSERTED, tag, records, new_bucket=bucket, slots=slots)

    def split(self, route, tag, address, home):
        entries = self.entries
        old = home.bucket

        # records in sort order, the new route after the entries
        records = [(lane, decode_entry(bits, home)) for lane, bits in enumerate(self.buckets[old])]
        records.append((entries, route))
        records.sort(key=lambda item: (-item[1].length, item[0]))

        # candidate pivots
        best = None
        for rank, (_, giver) in enumerate(records):
            for length in range(home.length + 1, min(giver.length, LONGEST_PIVOT) + 1):
                candidate = Pivot(None, route.vrf, giver.prefix & mask(length), length, None)
                members = [item for item in records if falls_under(item[1], candidate)]
                covering = [item for item in records if item[0] < entries and covers(item[1], candidate)]
                route_in = any(lane == entries for lane, _ in members)
                route_copy = not route_in and covers(route, candidate)
                if len(members) + len(covering) + route_copy > entries:
                    continue
                preference = (route_in, len(members), length, -rank)
                if best is None or preference > best[0]:
                    best = (preference, candidate, members, covering, route_copy)

        if best is None:
            return Response(NO_SPLIT, tag, slots=1)
        if not self.free:
            return Response(TABLE_FULL, tag, slots=1)
        _, candidate, members, covering, route_copy = best

        # new bucket, then old bucket, then index word
        new = self.allocate()
        slot = 1 - home.slot
        pivot = candidate._replace(slot=slot, bucket=new)
        placed = members + covering
        if route_copy:
            placed.append((entries, route))
        for lane, (_, member) in enumerate(placed):
            self.buckets[new][lane] = encode_entry(member, pivot.length)
        moved = [lane for lane, _ in members if lane < entries]
        for lane in moved:
            self.buckets[old][lane] = 0
        self.write_pivot(address, slot, pivot)

        # records
        response = []
        route_in = any(lane == entries for lane, _ in members)
        if route_in:
            new_lane = next(n for n, (lane, _) in enumerate(placed) if lane == entries)
            response.append(Record(ROUTE, self.result_index(new, new_lane), 0))
        elif route_copy:
            copy = self.result_index(new, len(placed) - 1)
            response.append(Record(COPY, NOT_PLACED, copy))
            self.pending = Pending(route, copy)
        for new_lane, (lane, _) in enumerate(placed):
            if lane == entries:
                continue
            kind = MOVED if new_lane < len(members) else COPY
            response.append(Record(kind, self.result_index(old, lane), self.result_index(new, new_lane)))

        status = INSERTED if route_in else SPLIT_PENDING
        slots = 3 + (1 if moved else 0)
        return Response(status, tag, response, new_bucket=new, slots=slots)

    def delete(self, route, tag):
        address = word_address(route.vrf, route.prefix)
        pivots = self.pivots(address)
        home = self.home(route, pivots)
        covered = self.covered_pivot(route, pivots)
        lane = self.find(home.bucket, encode_entry(route, home.length)) if home else None
        copy_lane = self.find(covered.bucket, encode_entry(route, covered.length)) if covered else None
        reads = 2 if covered else 1
        if lane is None and copy_lane is None:
            return Response(NOT_FOUND, tag, slots=reads)
        if lane is not None and covered and copy_lane is None:
            raise AssertionError(f"copy of {route} missing from bucket {covered.bucket}")

        # a copy without its route is one that SPLIT_PENDING left behind
        records = []
        touched = []
        index = NOT_PLACED
        if lane is not None:
            index = self.result_index(home.bucket, lane)
            records.append(Record(ROUTE, index, 0))
            self.buckets[home.bucket][lane] = 0
            touched.append(home)
        if copy_lane is not None:
            self.buckets[covered.bucket][copy_lane] = 0
            records.append(Record(COPY, index, self.result_index(covered.bucket, copy_lane)))
            touched.insert(0, covered)

        # an emptied bucket is not written, its pivot leaves the word
        slots = reads
        emptied = False
        for pivot in touched:
            if self.is_empty(pivot):
                self.write_pivot(address, pivot.slot, None)
                self.free.add(pivot.bucket)
                emptied = True
            else:
                slots += 1
        if emptied:
            slots += 1
        return Response(DELETED, tag, records, slots=slots)
