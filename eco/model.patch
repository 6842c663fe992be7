diff -ruN a/model/hornbill_occ_model.py b/model/hornbill_occ_model.py
--- a/model/hornbill_occ_model.py
+++ b/model/hornbill_occ_model.py
@@ -168,15 +168,17 @@
 
 
 def argmax(logits):
+    """Lowest class with the highest logit, that logit, and whether another class has it too."""
     best = 0
     for index in range(1, len(logits)):
         if logits[index] > logits[best]:
             best = index
-    return best, logits[best]
+    tie = logits.count(logits[best]) >= 2
+    return best, logits[best], tie
 
 
-def pack_result(tag, winner, logit):
-    return (tag & 0xFFFF) << 48 | (winner & 15) << 32 | (logit & MASK32)
+def pack_result(tag, winner, logit, tie):
+    return (tag & 0xFFFF) << 48 | int(tie) << 36 | (winner & 15) << 32 | (logit & MASK32)
 
 
 # packet encoding
@@ -284,8 +286,8 @@
         if self.weights is None:
             self.weights = decode_rows(self.rows, self.lanes)
         logits = mlp(blend(samples), *self.weights, self.bias[0], self.bias[1], self.shift)
-        winner, logit = argmax(logits)
-        return pack_result(tag, winner, logit)
+        winner, logit, tie = argmax(logits)
+        return pack_result(tag, winner, logit, tie)
 
     def push(self, packet):
         """Handle one packet; returns the result of a QUERY, else None."""
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -137,16 +137,105 @@
 # argmax and result
 
 def test_argmax_ties_to_lowest():
-    assert occ.argmax([5] * 16) == (0, 5)
+    assert occ.argmax([5] * 16) == (0, 5, True)
     logits = [-(2**31)] * 16
     logits[9] = 0
     logits[12] = 0
-    assert occ.argmax(logits) == (9, 0)
-    assert occ.argmax([-7] * 15 + [-6]) == (15, -6)
+    assert occ.argmax(logits) == (9, 0, True)
+    assert occ.argmax([-7] * 15 + [-6]) == (15, -6, False)
+
+
+def spread(floor, raised):
+    """Distinct logits below floor, then the logits of some classes set."""
+    logits = [floor - 1 - index for index in range(16)]
+    for index, value in raised.items():
+        logits[index] = value
+    return logits
+
+
+@pytest.mark.parametrize("first, second", [(4, 5), (9, 11), (2, 5), (7, 8), (0, 15)])
+def test_tie_for_the_maximum(first, second):
+    logits = spread(100, {first: 100, second: 100})
+    assert occ.argmax(logits) == (first, 100, True)
+
+
+@pytest.mark.parametrize("value", [0x1234_5678, 0, -1, 2**31 - 1, -(2**31)])
+def test_tie_among_all_16(value):
+    assert occ.argmax([value] * 16) == (0, value, True)
+
+
+@pytest.mark.parametrize("logits, winner", [
+    (spread(50, {0: 100, 2: 50, 3: 50}), 0),
+    (spread(50, {0: 100, 4: 50, 6: 50}), 0),
+    (spread(50, {3: 50, 4: 50, 9: 100}), 9),
+    (spread(50, {0: 50, 1: 50, 3: 100}), 3),
+    (spread(50, {11: 50, 12: 50, 0: 100}), 0),
+])
+def test_tie_below_the_maximum_is_not_flagged(logits, winner):
+    assert occ.argmax(logits) == (winner, 100, False)
+
+
+@pytest.mark.parametrize("logits, winner, logit", [
+    (spread(-1000, {0: 0, 1: -(2**31)}), 0, 0),
+    (spread(-1000, {0: -(2**31), 1: 0}), 1, 0),
+    (spread(-1000, {0: 2**31 - 1, 1: -1}), 0, 2**31 - 1),
+    (spread(-(2**31) + 16, {6: 0x100, 9: -(2**31) + 0x100}), 6, 0x100),
+])
+def test_tie_needs_bit_31_equal(logits, winner, logit):
+    assert occ.argmax(logits) == (winner, logit, False)
+
+
+def test_tie_at_the_extremes():
+    lowest = -(2**31)
+    highest = 2**31 - 1
+    logits = [lowest] * 16
+    logits[5] = highest
+    assert occ.argmax(logits) == (5, highest, False)
+    logits[13] = highest
+    assert occ.argmax(logits) == (5, highest, True)
+    logits = [lowest] * 15 + [lowest + 1]
+    assert occ.argmax(logits) == (15, lowest + 1, False)
+    logits = [highest - 1] + [highest] * 15
+    assert occ.argmax(logits) == (1, highest, True)
+
+
+def tree_tie(logits):
+    """Tie bit as the compare tree forms it, each node keeping the tie of its winning side."""
+    nodes = [(logit, False) for logit in logits]
+    while len(nodes) > 1:
+        level = []
+        for (incumbent, incumbent_tie), (candidate, candidate_tie) in zip(nodes[::2], nodes[1::2]):
+            kept = (candidate, candidate_tie) if candidate > incumbent else (incumbent, incumbent_tie)
+            level.append((kept[0], candidate == incumbent or kept[1]))
+        nodes = level
+    return nodes[0][1]
+
+
+def test_tie_tree_matches_count():
+    generator = random.Random(11)
+    for _ in range(5000):
+        values = [generator.getrandbits(32) - 2**31 for _ in range(generator.randrange(1, 5))]
+        logits = [generator.choice(values) for _ in range(16)]
+        assert tree_tie(logits) == occ.argmax(logits)[2]
 
 
 def test_result_packing():
-    assert occ.pack_result(0xBEEF, 9, -2) == 0xBEEF_0009_FFFF_FFFE
+    assert occ.pack_result(0xBEEF, 9, -2, False) == 0xBEEF_0009_FFFF_FFFE
+    assert occ.pack_result(0xBEEF, 9, -2, True) == 0xBEEF_0019_FFFF_FFFE
+
+
+def test_tie_in_result_stream():
+    # with zero weight rows each logit is its layer-two bias
+    generator = random.Random(12)
+    packets = [occ.weight_packet(row, part, 0) for row in range(16) for part in range(8)]
+    packets.append(occ.geometry_packet(SMALL_SET))
+    packets.append(occ.query_packet(0x0001, 10, 20, 30))
+    packets.append(occ.bias_packet(1, 7, 5))
+    packets.append(occ.query_packet(0x0002, 10, 20, 30))
+    packets.append(occ.bias_packet(1, 12, 5))
+    packets.append(occ.query_packet(0x0003, 10, 20, 30))
+    results = occ.run(packets, set_texels(generator, 12))
+    assert results == [0x0001_0010_0000_0000, 0x0002_0007_0000_0005, 0x0003_0017_0000_0005]
 
 
 # weight rows
