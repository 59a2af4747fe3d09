--- a/model/alpm_model.py
+++ b/model/alpm_model.py
@@ -52,6 +52,10 @@
 COUNT_BITS = 48
 COUNT_MASK = (1 << COUNT_BITS) - 1
 
+# STATS header from release 2.1
+REVISION = 1
+FULL_ANSWERS = (WORD_FULL, TABLE_FULL, NO_SPLIT)
+
 Route = namedtuple("Route", "vrf prefix length")
 Pivot = namedtuple("Pivot", "slot vrf prefix length bucket")
 Record = namedtuple("Record", "kind first second")
@@ -148,7 +152,7 @@
 
 
 class Response:
-    def __init__(self, status, tag, records=(), new_bucket=None, slots=0, epoch=0, counts=None):
+    def __init__(self, status, tag, records=(), new_bucket=None, slots=0, epoch=0, counts=None, full_seen=False):
         self.status = status
         self.tag = tag
         self.records = list(records)
@@ -156,10 +160,12 @@
         self.slots = slots
         self.epoch = epoch
         self.counts = counts
+        self.full_seen = full_seen
 
     def beats(self):
         if self.status == STATS:
-            data = [STATS << 60 | self.tag << 52 | 2 << 48] + [count & COUNT_MASK for count in self.counts]
+            header = STATS << 60 | self.tag << 52 | 2 << 48 | int(self.full_seen) << 36 | REVISION << 32
+            data = [header] + [count & COUNT_MASK for count in self.counts]
             return [(word, int(n == 2)) for n, word in enumerate(data)]
 
         records = [record.kind << 30 | record.first << 16 | record.second for record in self.records]
@@ -180,7 +186,7 @@
         if self.status == EPOCH:
             text += f" epoch {self.epoch:#06x}"
         if self.status == STATS:
-            text += f" lookups {self.counts[0]} hits {self.counts[1]}"
+            text += f" lookups {self.counts[0]} hits {self.counts[1]} full_seen {int(self.full_seen)}"
         return text
 
 
@@ -200,6 +206,7 @@
         self.epoch = 0
         self.lookups = 0
         self.hits = 0
+        self.full_seen = False
         return Response(CORE_RESET, 0)
 
     # table access
@@ -272,6 +279,12 @@
 
     # configuration packets
     def command(self, beats):
+        response = self.answer(beats)
+        if response.status in FULL_ANSWERS:
+            self.full_seen = True
+        return response
+
+    def answer(self, beats):
         first = beats[0]
         tag = first >> 52 & 0xFF
         opcode = first >> 60
@@ -296,7 +309,10 @@
         if opcode == STATS_COMMAND:
             if first & ((1 << 52) - 1):
                 return Response(MALFORMED, tag)
-            return Response(STATS, tag, counts=(self.lookups, self.hits))
+            # forming the header clears the flag
+            full_seen = self.full_seen
+            self.full_seen = False
+            return Response(STATS, tag, counts=(self.lookups, self.hits), full_seen=full_seen)
 
         malformed = (
             opcode not in (INSERT, DELETE)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -98,7 +98,7 @@
         return self.expect(response)
 
     # The counts are exact here only because every key has returned before the command is sent.
-    def stats(self, lookups=None, hits=None, extra=0, expected="STATS"):
+    def stats(self, lookups=None, hits=None, extra=0, expected="STATS", full_seen=None):
         if self.keys_open:
             self.sync()
         beat = stats_beat(self.next_tag(), extra)
@@ -107,12 +107,16 @@
             raise SystemExit(f"{self.name}: stats gave {response}, expected {expected}")
         if response.status == STATS and (lookups, hits) != (None, None) and response.counts != (lookups, hits):
             raise SystemExit(f"{self.name}: stats gave {response}, expected {lookups} lookups and {hits} hits")
+        if response.status == STATS and full_seen is not None and response.full_seen != full_seen:
+            raise SystemExit(f"{self.name}: stats gave {response}, expected FULL_SEEN {int(full_seen)}")
         note = "stats"
         if extra:
             note += f" with bits 51:0 {extra:#x}"
         note += f": {STATUS_NAMES[response.status]}"
         if response.status == STATS:
             note += f", {response.counts[0]} lookups, {response.counts[1]} hits"
+            if response.full_seen:
+                note += ", FULL_SEEN"
         self.word(CMD, beat, note)
         return self.expect(response)
 
@@ -579,6 +583,27 @@
     case.epoch(0x7777, previous=0)
     case.stats(18, 15)
 
+    case.label("a full answer sets FULL_SEEN, the next stats header clears it")
+    case.stats(full_seen=False)
+    for number in range(8):
+        case.insert(7, f"30.1.{number}.0/24")
+    case.insert(7, "30.1.8.0/24", "NO_SPLIT")
+    case.stats(full_seen=True)
+    case.stats(full_seen=False)
+
+    case.label("two full answers, one flag, and a malformed stats command between")
+    case.insert(9, "40.0.0.0/10")
+    case.insert(0x409, "40.0.0.0/10")
+    case.insert(0x809, "40.0.0.0/10", "WORD_FULL")
+    case.hit(9, "40.1.2.3", 10)
+    case.insert(7, "30.1.9.0/24", "NO_SPLIT")
+    case.stats(extra=1 << 36, expected="MALFORMED")
+    case.stats(extra=1 << 32, expected="MALFORMED")
+    case.stats(19, 16, full_seen=True)
+    case.insert(7, "30.1.3.0/24", "DUPLICATE")
+    case.delete(7, "30.1.9.0/24", "NOT_FOUND")
+    case.stats(19, 16, full_seen=False)
+
     case.write()
 
 
@@ -756,6 +781,10 @@
     case.hit(0, "60.16.5.1", 24)
     case.miss(0, "60.16.9.1")
 
+    case.label("the full answers above are flagged once")
+    case.stats(full_seen=True)
+    case.stats(full_seen=False)
+
     case.write()
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -119,7 +119,7 @@
 def test_stats_encoding():
     model = AlpmModel()
     assert model.command([stats_beat(0x31)]).beats() == [
-        (0xC312000000000000, 0), (0, 0), (0, 1)]
+        (0xC312000100000000, 0), (0, 0), (0, 1)]
 
     insert(model, 1, 0x0A010000, 16)
     table = (list(model.index), [list(lanes) for lanes in model.buckets])
@@ -128,7 +128,7 @@
     model.lookup(2, 0x0A010203)
     response = model.command([stats_beat(0xFE)])
     assert response.status == STATS and response.slots == 0 and response.records == []
-    assert response.beats() == [(0xCFE2000000000000, 0), (3, 0), (1, 1)]
+    assert response.beats() == [(0xCFE2000100000000, 0), (3, 0), (1, 1)]
     assert model.command([stats_beat(0x01)]).beats()[1:] == [(3, 0), (1, 1)]
     assert (list(model.index), [list(lanes) for lanes in model.buckets]) == table
 
@@ -169,6 +169,81 @@
                 assert all(data >> 48 == 0 for data, _ in beats[1:])
 
 
+def full_seen(model, tag=0x60):
+    response = model.command([stats_beat(tag)])
+    assert response.status == STATS
+    header = response.beats()[0][0]
+    assert header >> 32 & 0xF == 1 and header & 0xFFFF0000 == 0, hex(header)
+    return header >> 36 & 1
+
+
+# one way to each full answer, from an empty table
+def word_full(model):
+    insert(model, 1, 0x0A000000, 10)
+    insert(model, 0x401, 0x0A000000, 10)
+    return insert(model, 0x801, 0x0A000000, 10)
+
+
+def no_split(model):
+    for third in range(8):
+        insert(model, 2, 0x0B010000 | third << 8, 24)
+    return insert(model, 2, 0x0B010800, 24)
+
+
+def table_full(model):
+    for word in range(1024):
+        insert(model, 0, word << 22, 10)
+    return insert(model, 3, 0x0A000000, 10)
+
+
+def test_full_seen():
+    for make_full, status in [(word_full, WORD_FULL), (no_split, NO_SPLIT), (table_full, TABLE_FULL)]:
+        model = AlpmModel()
+        assert full_seen(model) == 0
+        assert make_full(model).status == status
+        assert full_seen(model) == 1
+        assert full_seen(model) == 0
+
+    # stats, full, stats, and two full answers flagged once
+    model = AlpmModel()
+    word_full(model)
+    assert full_seen(model) == 1
+    assert insert(model, 0xC01, 0x0A000000, 10).status == WORD_FULL
+    assert insert(model, 0xC01, 0x0A000000, 10).status == WORD_FULL
+    assert full_seen(model) == 1
+    assert full_seen(model) == 0
+
+    # answers that are not full leave the flag
+    assert insert(model, 1, 0x0A000000, 10).status == DUPLICATE
+    assert delete(model, 1, 0x0A100000, 12).status == NOT_FOUND
+    assert model.command([epoch_beat(0x61, 5)]).status == EPOCH
+    assert full_seen(model) == 0
+
+    # a malformed stats command clears nothing and carries neither field
+    insert(model, 0xC01, 0x0A000000, 10)
+    for extra in (1, 1 << 36, 1 << 32, (1 << 52) - 1):
+        assert model.command([stats_beat(0x62, extra)]).beats() == [(0x8620000000000000, 1)]
+    assert model.command([stats_beat(0x63), stats_beat(0x63)]).status == MALFORMED
+    assert full_seen(model) == 1
+
+    # a stats response lost after it was formed takes the flag with it
+    insert(model, 0xC01, 0x0A000000, 10)
+    model.command([stats_beat(0x64)])
+    assert full_seen(model) == 0
+
+    # a core reset clears the flag
+    insert(model, 0xC01, 0x0A000000, 10)
+    model.reset()
+    assert full_seen(model) == 0
+
+    # no other header carries either field
+    model = AlpmModel()
+    responses = [word_full(model), no_split(model), model.command([epoch_beat(0x65, 0x1234)]),
+                 delete(model, 2, 0x0B010000, 24), model.command([stats_beat(0x66, 1)]), model.reset()]
+    for response in responses:
+        assert response.beats()[0][0] >> 32 & 0x1F == 0, response
+
+
 def orphan_scenario():
     model = AlpmModel()
     routes = [0x0A010000 | third << 8 for third in range(6)] + [0x0A080000, 0x0A080100]
