--- a/tests/cases/stats.hex
+++ b/tests/cases/stats.hex
@@ -2,11 +2,11 @@
 
 // counts are 0 after a core reset
 01000000000000004000000000000000  // stats: STATS, 0 lookups, 0 hits
-0200000000000000c002000000000000
+0200000000000000c002000100000000
 02000000000000000000000000000000
 02000000000000010000000000000000
 01000000000000004010000000000000  // stats: STATS, 0 lookups, 0 hits
-0200000000000000c012000000000000
+0200000000000000c012000100000000
 02000000000000000000000000000000
 02000000000000010000000000000000
 
@@ -28,21 +28,21 @@
 04000000000000000000000000000080  // miss, vrf 0x2
 05000000000000000000000000000000
 01000000000000004040000000000000  // stats: STATS, 4 lookups, 2 hits
-0200000000000000c042000000000000
+0200000000000000c042000100000000
 02000000000000000000000000000004
 02000000000000010000000000000002
 
 // back to back, with no lookup between
 01000000000000004050000000000000  // stats: STATS, 4 lookups, 2 hits
-0200000000000000c052000000000000
+0200000000000000c052000100000000
 02000000000000000000000000000004
 02000000000000010000000000000002
 01000000000000004060000000000000  // stats: STATS, 4 lookups, 2 hits
-0200000000000000c062000000000000
+0200000000000000c062000100000000
 02000000000000000000000000000004
 02000000000000010000000000000002
 01000000000000004070000000000000  // stats: STATS, 4 lookups, 2 hits
-0200000000000000c072000000000000
+0200000000000000c072000100000000
 02000000000000000000000000000004
 02000000000000010000000000000002
 
@@ -98,7 +98,7 @@
 04000000000000000000000000100058  // hit /24 index 0x1
 05000000000000000000000000000000
 010000000000000041d0000000000000  // stats: STATS, 5 lookups, 3 hits
-0200000000000000c1d2000000000000
+0200000000000000c1d2000100000000
 02000000000000000000000000000005
 02000000000000010000000000000003
 
@@ -113,7 +113,7 @@
 02000000000000000201000000000000
 02000000000000010000000048020000
 01000000000000004210000000000000  // stats: STATS, 5 lookups, 3 hits
-0200000000000000c212000000000000
+0200000000000000c212000100000000
 02000000000000000000000000000005
 02000000000000010000000000000003
 0100000000000000122180053c2c0100  // insert vrf 5 60.44.1.0/24: INSERTED, 2 slots
@@ -126,7 +126,7 @@
 02000000000000000241000000000000
 02000000000000010000000048050000
 01000000000000004250000000000000  // stats: STATS, 5 lookups, 3 hits
-0200000000000000c252000000000000
+0200000000000000c252000100000000
 02000000000000000000000000000005
 02000000000000010000000000000003
 0100000000000000126180053c380100  // insert vrf 5 60.56.1.0/24: INSERTED, 2 slots
@@ -154,7 +154,7 @@
 040000000000000000000000001201d8  // hit /24 index 0x807
 05000000000000000000000000000000
 01000000000000004280000000000000  // stats: STATS, 13 lookups, 11 hits
-0200000000000000c282000000000000
+0200000000000000c282000100000000
 0200000000000000000000000000000d
 0200000000000001000000000000000b
 01000000000000001290b0053c200000  // insert vrf 5 60.32.0.0/11: SPLIT_PENDING, 4 slots
@@ -163,7 +163,7 @@
 0200000000000000c8021002c8011001
 020000000000000100000000c8031003
 010000000000000042a0000000000000  // stats: STATS, 13 lookups, 11 hits
-0200000000000000c2a2000000000000
+0200000000000000c2a2000100000000
 0200000000000000000000000000000d
 0200000000000001000000000000000b
 05000000000000000000000000000000
@@ -175,14 +175,14 @@
 04000000000000000000000000000140  // miss, vrf 0x5
 05000000000000000000000000000000
 010000000000000042b0000000000000  // stats: STATS, 16 lookups, 13 hits
-0200000000000000c2b2000000000000
+0200000000000000c2b2000100000000
 02000000000000000000000000000010
 0200000000000001000000000000000d
 010000000000000012c0b0053c200000  // insert vrf 5 60.32.0.0/11: INSERTED, 3 slots
 020000000000000002c1000000000000
 02000000000000018800100448000000
 010000000000000042d0000000000000  // stats: STATS, 16 lookups, 13 hits
-0200000000000000c2d2000000000000
+0200000000000000c2d2000100000000
 02000000000000000000000000000010
 0200000000000001000000000000000d
 05000000000000000000000000000000
@@ -192,7 +192,7 @@
 040000000000000000000000001201d8  // hit /24 index 0x807
 05000000000000000000000000000000
 010000000000000042e0000000000000  // stats: STATS, 18 lookups, 15 hits
-0200000000000000c2e2000000000000
+0200000000000000c2e2000100000000
 02000000000000000000000000000012
 0200000000000001000000000000000f
 
@@ -200,8 +200,81 @@
 010000000000000032f0000000007777  // epoch 0x7777: EPOCH, previous 0x0000
 0200000000000001b2f0000000000000
 01000000000000004300000000000000  // stats: STATS, 18 lookups, 15 hits
-0200000000000000c302000000000000
+0200000000000000c302000100000000
 02000000000000000000000000000012
 0200000000000001000000000000000f
+
+// a full answer sets FULL_SEEN, the next stats header clears it
+01000000000000004310000000000000  // stats: STATS, 18 lookups, 15 hits
+0200000000000000c312000100000000
+02000000000000000000000000000012
+0200000000000001000000000000000f
+0100000000000000132180071e010000  // insert vrf 7 30.1.0.0/24: INSERTED, 3 slots
+02000000000000000321e00000000000
+02000000000000010000000058000000
+0100000000000000133180071e010100  // insert vrf 7 30.1.1.0/24: INSERTED, 2 slots
+02000000000000000331000000000000
+02000000000000010000000058010000
+0100000000000000134180071e010200  // insert vrf 7 30.1.2.0/24: INSERTED, 2 slots
+02000000000000000341000000000000
+02000000000000010000000058020000
+0100000000000000135180071e010300  // insert vrf 7 30.1.3.0/24: INSERTED, 2 slots
+02000000000000000351000000000000
+02000000000000010000000058030000
+0100000000000000136180071e010400  // insert vrf 7 30.1.4.0/24: INSERTED, 2 slots
+02000000000000000361000000000000
+02000000000000010000000058040000
+0100000000000000137180071e010500  // insert vrf 7 30.1.5.0/24: INSERTED, 2 slots
+02000000000000000371000000000000
+02000000000000010000000058050000
+0100000000000000138180071e010600  // insert vrf 7 30.1.6.0/24: INSERTED, 2 slots
+02000000000000000381000000000000
+02000000000000010000000058060000
+0100000000000000139180071e010700  // insert vrf 7 30.1.7.0/24: INSERTED, 2 slots
+02000000000000000391000000000000
+02000000000000010000000058070000
+010000000000000013a180071e010800  // insert vrf 7 30.1.8.0/24: NO_SPLIT, 1 slot
+020000000000000193a0000000000000
+010000000000000043b0000000000000  // stats: STATS, 18 lookups, 15 hits, FULL_SEEN
+0200000000000000c3b2001100000000
+02000000000000000000000000000012
+0200000000000001000000000000000f
+010000000000000043c0000000000000  // stats: STATS, 18 lookups, 15 hits
+0200000000000000c3c2000100000000
+02000000000000000000000000000012
+0200000000000001000000000000000f
+
+// two full answers, one flag, and a malformed stats command between
+010000000000000013d0a00928000000  // insert vrf 9 40.0.0.0/10: INSERTED, 3 slots
+020000000000000003d1802000000000
+02000000000000010000000040080000
+010000000000000013e0a40928000000  // insert vrf 1033 40.0.0.0/10: INSERTED, 3 slots
+020000000000000003e1a02000000000
+02000000000000010000000048080000
+010000000000000013f0a80928000000  // insert vrf 2057 40.0.0.0/10: WORD_FULL, 1 slot
+020000000000000153f0000000000000
+05000000000000000000000000000000
+03000000000000000000000928010203  // vrf 9 40.1.2.3
+0400000000000000000000000010020a  // hit /10 index 0x8
+05000000000000000000000000000000
+0100000000000000140180071e010900  // insert vrf 7 30.1.9.0/24: NO_SPLIT, 1 slot
+02000000000000019400000000000000
+01000000000000004410001000000000  // stats with bits 51:0 0x1000000000: MALFORMED
+02000000000000018410000000000000
+01000000000000004420000100000000  // stats with bits 51:0 0x100000000: MALFORMED
+02000000000000018420000000000000
+01000000000000004430000000000000  // stats: STATS, 19 lookups, 16 hits, FULL_SEEN
+0200000000000000c432001100000000
+02000000000000000000000000000013
+02000000000000010000000000000010
+0100000000000000144180071e010300  // insert vrf 7 30.1.3.0/24: DUPLICATE, 1 slot
+02000000000000001441000000000000
+02000000000000010000000058030000
+0100000000000000245180071e010900  // delete vrf 7 30.1.9.0/24: NOT_FOUND, 1 slot
+02000000000000014450000000000000
+01000000000000004460000000000000  // stats: STATS, 19 lookups, 16 hits
+0200000000000000c462000100000000
+02000000000000000000000000000013
+02000000000000010000000000000010
 05000000000000000000000000000000
 ff000000000000000000000000000000
--- a/tests/cases/tablefull.hex
+++ b/tests/cases/tablefull.hex
@@ -3238,5 +3238,16 @@
 04000000000000000000000000119118  // hit /24 index 0x644
 0300000000000000000000003c100901  // vrf 0 60.16.9.1
 04000000000000000000000000000000  // miss, vrf 0x0
+
+// the full answers above are flagged once
+05000000000000000000000000000000
+01000000000000004270000000000000  // stats: STATS, 14 lookups, 9 hits, FULL_SEEN
+0200000000000000c272001100000000
+0200000000000000000000000000000e
+02000000000000010000000000000009
+01000000000000004280000000000000  // stats: STATS, 14 lookups, 9 hits
+0200000000000000c282000100000000
+0200000000000000000000000000000e
+02000000000000010000000000000009
 05000000000000000000000000000000
 ff000000000000000000000000000000
