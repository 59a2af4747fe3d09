diff -ruN a/model/alpm_model.py b/model/alpm_model.py
--- a/model/alpm_model.py	2026-12-24 14:42:27.843424816 +0000
+++ b/model/alpm_model.py	2026-12-24 14:46:03.792437997 +0000
@@ -3,6 +3,7 @@
 INSERT = 1
 DELETE = 2
 EPOCH_COMMAND = 3
+STATS_COMMAND = 4
 
 INSERTED = 0
 DUPLICATE = 1
@@ -16,6 +17,7 @@
 NO_SPLIT = 9
 CUT = 10
 EPOCH = 11
+STATS = 12
 
 STATUS_NAMES = {
     INSERTED: "INSERTED",
@@ -30,6 +32,7 @@
     NO_SPLIT: "NO_SPLIT",
     CUT: "CUT",
     EPOCH: "EPOCH",
+    STATS: "STATS",
 }
 
 ROUTE = 1
@@ -46,6 +49,9 @@
 # no header or record beat can take this value
 CUT_BEAT = 0xAFFFFFFFFFFFFFFF
 
+COUNT_BITS = 48
+COUNT_MASK = (1 << COUNT_BITS) - 1
+
 Route = namedtuple("Route", "vrf prefix length")
 Pivot = namedtuple("Pivot", "slot vrf prefix length bucket")
 Record = namedtuple("Record", "kind first second")
@@ -80,6 +86,10 @@
     return EPOCH_COMMAND << 60 | tag << 52 | upper << 16 | value
 
 
+def stats_beat(tag, extra=0):
+    return STATS_COMMAND << 60 | tag << 52 | extra
+
+
 # index word
 def pivot_code(prefix, length):
     extension = (prefix >> (32 - length)) & ((1 << (length - 10)) - 1)
@@ -138,15 +148,20 @@
 
 
 class Response:
-    def __init__(self, status, tag, records=(), new_bucket=None, slots=0, epoch=0):
+    def __init__(self, status, tag, records=(), new_bucket=None, slots=0, epoch=0, counts=None):
         self.status = status
         self.tag = tag
         self.records = list(records)
         self.new_bucket = new_bucket
         self.slots = slots
         self.epoch = epoch
+        self.counts = counts
 
     def beats(self):
+        if self.status == STATS:
+            data = [STATS << 60 | self.tag << 52 | 2 << 48] + [count & COUNT_MASK for count in self.counts]
+            return [(word, int(n == 2)) for n, word in enumerate(data)]
+
         records = [record.kind << 30 | record.first << 16 | record.second for record in self.records]
         if len(records) % 2:
             records.append(0)
@@ -164,6 +179,8 @@
         text = f"{name} tag {self.tag} records {self.records} new {self.new_bucket} slots {self.slots}"
         if self.status == EPOCH:
             text += f" epoch {self.epoch:#06x}"
+        if self.status == STATS:
+            text += f" lookups {self.counts[0]} hits {self.counts[1]}"
         return text
 
 
@@ -181,6 +198,8 @@
         self.free = set(range(BUCKETS))
         self.pending = None
         self.epoch = 0
+        self.lookups = 0
+        self.hits = 0
         return Response(CORE_RESET, 0)
 
     # table access
@@ -228,6 +247,12 @@
 
     # lookup
     def lookup(self, vrf, dst):
+        result = self.find_route(vrf, dst)
+        self.lookups = (self.lookups + 1) & COUNT_MASK
+        self.hits = (self.hits + result[0]) & COUNT_MASK
+        return result
+
+    def find_route(self, vrf, dst):
         address = word_address(vrf, dst)
         matching = [pivot for pivot in self.pivots(address)
                     if pivot.vrf == vrf and dst & mask(pivot.length) == pivot.prefix]
@@ -268,6 +293,11 @@
             self.epoch = first & 0xFFFF
             return Response(EPOCH, tag, epoch=previous)
 
+        if opcode == STATS_COMMAND:
+            if first & ((1 << 52) - 1):
+                return Response(MALFORMED, tag)
+            return Response(STATS, tag, counts=(self.lookups, self.hits))
+
         malformed = (
             opcode not in (INSERT, DELETE)
             or not 10 <= length <= 32
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-24 14:42:27.843527078 +0000
+++ b/model/make_cases.py	2026-12-24 15:17:26.962641658 +0000
@@ -2,7 +2,7 @@
 from pathlib import Path
 
 from alpm_model import (
-    DELETE, EPOCH, INSERT, STATUS_NAMES, WORDS, AlpmModel, command_beat, epoch_beat, mask,
+    DELETE, EPOCH, INSERT, STATS, STATUS_NAMES, WORDS, AlpmModel, command_beat, epoch_beat, mask, stats_beat,
 )
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
@@ -97,6 +97,25 @@
         self.word(CMD, beat, note)
         return self.expect(response)
 
+    # The counts are exact here only because every key has returned before the command is sent.
+    def stats(self, lookups=None, hits=None, extra=0, expected="STATS"):
+        if self.keys_open:
+            self.sync()
+        beat = stats_beat(self.next_tag(), extra)
+        response = self.model.command([beat])
+        if STATUS_NAMES[response.status] != expected:
+            raise SystemExit(f"{self.name}: stats gave {response}, expected {expected}")
+        if response.status == STATS and (lookups, hits) != (None, None) and response.counts != (lookups, hits):
+            raise SystemExit(f"{self.name}: stats gave {response}, expected {lookups} lookups and {hits} hits")
+        note = "stats"
+        if extra:
+            note += f" with bits 51:0 {extra:#x}"
+        note += f": {STATUS_NAMES[response.status]}"
+        if response.status == STATS:
+            note += f", {response.counts[0]} lookups, {response.counts[1]} hits"
+        self.word(CMD, beat, note)
+        return self.expect(response)
+
     def packet(self, beats, note):
         if self.keys_open:
             self.sync()
@@ -500,6 +519,69 @@
     case.write()
 
 
+def stats():
+    case = CaseFile("stats")
+
+    case.label("counts are 0 after a core reset")
+    case.stats(0, 0)
+    case.stats(0, 0)
+
+    case.label("lookups with hits and misses")
+    case.insert(1, "10.1.0.0/16")
+    case.insert(1, "10.1.2.0/24")
+    case.hit(1, "10.1.2.3", 24)
+    case.hit(1, "10.1.9.9", 16)
+    case.miss(1, "10.2.0.1")
+    case.miss(2, "10.1.2.3")
+    case.stats(4, 2)
+
+    case.label("back to back, with no lookup between")
+    case.stats(4, 2)
+    case.stats(4, 2)
+    case.stats(4, 2)
+
+    case.label("malformed stats commands")
+    for extra in (1, 1 << 15, 1 << 16, 1 << 31, 1 << 44, 1 << 50, 1 << 51, (1 << 52) - 1):
+        case.stats(extra=extra, expected="MALFORMED")
+    for opcode in [0] + list(range(5, 16)):
+        tag = case.next_tag()
+        case.packet([(opcode << 60 | tag << 52, 1)], f"opcode {opcode} with bits 51:0 zero")
+    good = stats_beat(case.next_tag())
+    case.packet([(good, 0), (good, 1)], "stats in two beats")
+    case.packet([(command_beat(INSERT, 0x33, 1, address("10.3.0.0"), 16), 0), (good, 1)],
+                "insert followed by a stats beat in one packet")
+    case.hit(1, "10.1.2.200", 24)
+    case.stats(5, 3)
+
+    case.label("stats between the inserts of a full bucket and its split")
+    fill = ["60.32.1.0/24", "60.36.1.0/24", "60.40.1.0/24", "60.44.1.0/24",
+            "60.48.1.0/24", "60.52.1.0/24", "60.56.1.0/24", "60.60.1.0/24"]
+    for n, route in enumerate(fill):
+        case.insert(5, route)
+        if n % 3 == 2:
+            case.stats(5, 3)
+    for route in fill:
+        case.hit(5, route.replace(".0/24", ".7"), 24)
+    case.stats(13, 11)
+    case.insert(5, "60.32.0.0/11", "SPLIT_PENDING")
+    case.stats(13, 11)
+    case.hit(5, "60.33.0.1", 11)
+    case.hit(5, "60.40.1.1", 24)
+    case.miss(5, "61.0.0.1")
+    case.stats(16, 13)
+    case.insert(5, "60.32.0.0/11")
+    case.stats(16, 13)
+    case.hit(5, "60.34.0.1", 11)
+    case.hit(5, "60.60.1.9", 24)
+    case.stats(18, 15)
+
+    case.label("an epoch command between two stats leaves the counts")
+    case.epoch(0x7777, previous=0)
+    case.stats(18, 15)
+
+    case.write()
+
+
 def orphan_scenario(case):
     case.label("split of a full /10 bucket leaves 10.0.0.0/12 pending")
     for route in ["10.1.0.0/24", "10.1.1.0/24", "10.1.2.0/24", "10.1.3.0/24",
@@ -678,7 +760,7 @@
 
 
 def lane_of(case, vrf, dst, partition, lane):
-    found, index, _ = case.model.lookup(vrf, address(dst))
+    found, index, _ = case.model.find_route(vrf, address(dst))
     bits = case.model.lane_bits
     if not found or index >> (bits + 8) != partition or index & ((1 << bits) - 1) != lane:
         raise SystemExit(f"{case.name}: key vrf {vrf} {dst} reaches {index:#x}, expected partition {partition} "
@@ -811,7 +893,7 @@
 def main():
     CASES.mkdir(parents=True, exist_ok=True)
     for generate in (basic, copies, splits, limits, malformed, epoch, orphan_resend, orphan_delete, precedence,
-                     table_full, lanes):
+                     table_full, lanes, stats):
         generate()
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 14:42:27.843617347 +0000
+++ b/model/test_model.py	2026-12-24 14:48:40.906628297 +0000
@@ -2,9 +2,9 @@
 import sys
 
 from alpm_model import (
-    COPY, CUT_BEAT, DELETE, DELETED, DUPLICATE, EPOCH, INSERT, INSERTED, MALFORMED, MOVED, NOT_FOUND, NOT_PLACED,
-    ROUTE, NO_SPLIT, SPLIT_PENDING, TABLE_FULL, WORD_FULL, AlpmModel, Pivot, Route, command_beat, decode_pivot,
-    encode_pivot, epoch_beat, mask,
+    COPY, COUNT_MASK, CUT_BEAT, DELETE, DELETED, DUPLICATE, EPOCH, INSERT, INSERTED, MALFORMED, MOVED, NOT_FOUND,
+    NOT_PLACED, ROUTE, NO_SPLIT, SPLIT_PENDING, STATS, TABLE_FULL, WORD_FULL, AlpmModel, Pivot, Route, Response,
+    command_beat, decode_pivot, encode_pivot, epoch_beat, mask, stats_beat,
 )
 
 
@@ -115,6 +115,60 @@
     assert model.command([epoch_beat(0x27, 0)]).epoch == 0
 
 
+# The model keeps its own counts: every lookup() is a key accepted on the port, and every hit among them a hit.
+def test_stats_encoding():
+    model = AlpmModel()
+    assert model.command([stats_beat(0x31)]).beats() == [
+        (0xC312000000000000, 0), (0, 0), (0, 1)]
+
+    insert(model, 1, 0x0A010000, 16)
+    table = (list(model.index), [list(lanes) for lanes in model.buckets])
+    model.lookup(1, 0x0A010203)
+    model.lookup(1, 0x0A020304)
+    model.lookup(2, 0x0A010203)
+    response = model.command([stats_beat(0xFE)])
+    assert response.status == STATS and response.slots == 0 and response.records == []
+    assert response.beats() == [(0xCFE2000000000000, 0), (3, 0), (1, 1)]
+    assert model.command([stats_beat(0x01)]).beats()[1:] == [(3, 0), (1, 1)]
+    assert (list(model.index), [list(lanes) for lanes in model.buckets]) == table
+
+    model.lookups = COUNT_MASK
+    model.hits = COUNT_MASK - 1
+    model.lookup(1, 0x0A010203)
+    assert model.command([stats_beat(0x02)]).beats()[1:] == [(0, 0), (COUNT_MASK, 1)]
+    model.lookup(1, 0x0A010203)
+    assert model.command([stats_beat(0x03)]).beats()[1:] == [(1, 0), (0, 1)]
+
+    model.reset()
+    assert model.command([stats_beat(0x04)]).beats()[1:] == [(0, 0), (0, 1)]
+
+
+def test_stats_malformed():
+    model = AlpmModel()
+    model.lookup(1, 0x0A010203)
+    for extra in [1 << bit for bit in range(52)] + [(1 << 52) - 1, 0x3F << 44 | 0xFFF << 32]:
+        response = model.command([stats_beat(0x44, extra)])
+        assert response.beats() == [(0x8440000000000000, 1)], hex(extra)
+    good = stats_beat(0x45)
+    assert model.command([good, good]).beats() == [(0x8450000000000000, 1)]
+    assert model.command([good]).beats()[1:] == [(1, 0), (0, 1)]
+
+
+def test_stats_never_cut():
+    patterns = {0, COUNT_MASK, 1, 1 << 47}
+    patterns |= {COUNT_MASK ^ (1 << bit) for bit in range(48)}
+    patterns |= {(1 << bit) - 1 for bit in range(49)}
+    patterns |= {pattern * 0x111111111111 & COUNT_MASK for pattern in range(16)}
+    patterns |= {(0xAFFF << 48 | CUT_BEAT) & COUNT_MASK}
+    for lookups in patterns:
+        for hits in (0, COUNT_MASK, lookups, CUT_BEAT & COUNT_MASK):
+            for tag in (0, 0x5A, 0xFF):
+                beats = Response(STATS, tag, counts=(lookups, hits)).beats()
+                assert len(beats) == 3 and [last for _, last in beats] == [0, 0, 1]
+                assert all(data != CUT_BEAT for data, _ in beats), (hex(lookups), hex(hits), tag)
+                assert all(data >> 48 == 0 for data, _ in beats[1:])
+
+
 def orphan_scenario():
     model = AlpmModel()
     routes = [0x0A010000 | third << 8 for third in range(6)] + [0x0A080000, 0x0A080100]
