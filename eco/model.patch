--- a/model/cde_model.py
+++ b/model/cde_model.py
@@ -272,13 +272,23 @@
     return np.maximum(a, b) + rne(np.minimum(a, b), 1)
 
 
-def peak(mags):
-    """Index of the first strictly greatest magnitude and both neighbours."""
+def peak(mags, count=None):
+    """Index of the first strictly greatest magnitude, both neighbours and the EQUAL flag.
+
+    Only the first count magnitudes are in range. Any after them belong to discarded hypotheses
+    of the last pass, which take no part in the search.
+    """
     mags = np.asarray(mags, dtype=np.int64)
-    index = int(np.argmax(mags))
-    left = int(mags[index - 1]) if index > 0 else 0
-    right = int(mags[index + 1]) if index < len(mags) - 1 else 0
-    return index, left, right
+    count = len(mags) if count is None else count
+    in_range = mags[:count]
+    index = int(np.argmax(in_range))
+    left = int(in_range[index - 1]) if index > 0 else 0
+    right = int(in_range[index + 1]) if index < count - 1 else 0
+
+    # any hypothesis but the best and its right neighbour with exactly the best's magnitude
+    same = set(np.flatnonzero(in_range == in_range[index]).tolist())
+    equal = int(bool(same - {index, index + 1}))
+    return index, left, right, equal
 
 
 def cd_slopes(cfg):
@@ -301,6 +311,7 @@
     index: int
     left: int
     right: int
+    equal: int
 
     @property
     def slope(self):
@@ -315,15 +326,15 @@
     acc_i, acc_q = accumulate(term, slopes)
     mags = magnitude(acc_i, acc_q)
     assert int(mags.max()) < (1 << MAG_BITS)
-    index, left, right = peak(mags)
-    return Sweep(kind, np.asarray(slopes), acc_i, acc_q, mags, index, left, right)
+    index, left, right, equal = peak(mags)
+    return Sweep(kind, np.asarray(slopes), acc_i, acc_q, mags, index, left, right, equal)
 
 
 # Records
 
-def best_record(kind, run_number, index, slope, mag):
+def best_record(kind, run_number, index, slope, mag, equal=0):
     return ((kind & 1) << 63 | (run_number & 15) << 58 | (index & 0x1FF) << 49
-            | (slope & SLOPE_MASK) << 29 | (mag & ((1 << MAG_BITS) - 1)))
+            | (slope & SLOPE_MASK) << 29 | (equal & 1) << 28 | (mag & ((1 << MAG_BITS) - 1)))
 
 
 def neighbours_record(kind, run_number, left, right):
@@ -333,7 +344,8 @@
 
 
 def sweep_records(result, run_number):
-    return [best_record(result.kind, run_number, result.index, result.slope, result.mag),
+    return [best_record(result.kind, run_number, result.index, result.slope, result.mag,
+                        result.equal),
             neighbours_record(result.kind, run_number, result.left, result.right)]
 
 
@@ -341,7 +353,7 @@
     fields = {"sweep": word >> 63 & 1, "part": word >> 62 & 1, "run": word >> 58 & 15}
     if fields["part"] == 0:
         fields.update(index=word >> 49 & 0x1FF, slope=word >> 29 & SLOPE_MASK,
-                      mag=word & ((1 << MAG_BITS) - 1))
+                      equal=word >> 28 & 1, mag=word & ((1 << MAG_BITS) - 1))
     else:
         fields.update(left=word >> 28 & ((1 << MAG_BITS) - 1), right=word & ((1 << MAG_BITS) - 1))
     return fields
@@ -352,7 +364,7 @@
     name = "DGD" if fields["sweep"] else "CD "
     if fields["part"] == 0:
         return (f"{word:016x}  {name} best  run {fields['run']:2d}  index {fields['index']:3d}"
-                f"  slope 0x{fields['slope']:05x}  mag {fields['mag']}")
+                f"  slope 0x{fields['slope']:05x}  mag {fields['mag']}  equal {fields['equal']}")
     return (f"{word:016x}  {name} neigh run {fields['run']:2d}  left {fields['left']}"
             f"  right {fields['right']}")
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -83,9 +83,70 @@
 
 
 def test_peak_takes_first_greatest():
-    assert model.peak([3, 9, 9, 1]) == (1, 3, 9)
-    assert model.peak([9, 2, 9]) == (0, 0, 2)
-    assert model.peak([1, 2, 9]) == (2, 2, 0)
+    assert model.peak([3, 9, 9, 1]) == (1, 3, 9, 0)
+    assert model.peak([9, 2, 9]) == (0, 0, 2, 1)
+    assert model.peak([1, 2, 9]) == (2, 2, 0, 0)
+
+
+def equal_register(mags, count):
+    """The peak search's equal register, hypothesis by hypothesis, discarded ones included."""
+    best, equal, right_pending = 0, 0, False
+    for h, mag in enumerate(mags):
+        in_range = h < count
+        take = in_range and (h == 0 or mag > best)
+        if take:
+            best, equal = mag, 0
+        elif in_range and not right_pending and mag == best:
+            equal = 1
+        right_pending = take
+    return equal
+
+
+def sweep_of(size, best, at):
+    """Magnitudes below best, with best at the given hypotheses."""
+    mags = [1 + h % 7 for h in range(size)]
+    for h in at:
+        mags[h] = best
+    return mags
+
+
+@pytest.mark.parametrize("mags, count, expected", [
+    ([0] * 512, 512, (0, 0, 0, 1)),
+    ([0] * 64, 64, (0, 0, 0, 1)),
+    ([0, 0], 2, (0, 0, 0, 0)),
+    (sweep_of(512, 50, [37, 37 + 256]), 512, (37, 2, 4, 1)),
+    (sweep_of(512, 50, [7, 8]), 512, (7, 7, 50, 0)),
+    (sweep_of(64, 50, [63, 62]), 64, (62, 6, 50, 0)),
+    ([5, 3, 5, 4, 9, 2, 1], 7, (4, 4, 2, 0)),
+    ([5, 5, 5, 9, 9, 1], 6, (3, 5, 9, 0)),
+    (sweep_of(512, 50, [100, 511]), 512, (100, 2, 4, 1)),
+    (sweep_of(513, 50, [30, 512]), 512, (30, 2, 4, 0)),
+    (sweep_of(513, 50, [0, 512]), 512, (0, 0, 2, 0)),
+    (sweep_of(72, 50, [3, 67]), 64, (3, 3, 5, 0)),
+    (sweep_of(72, 50, [63, 64, 70]), 64, (63, 7, 0, 0)),
+], ids=["flat CD", "flat DGD", "flat of two", "alias pair", "right neighbour",
+        "right neighbour at 63", "equal before the best", "equal runs before the best",
+        "equal at 511", "discarded 512", "discarded 512 and best 0", "discarded DGD",
+        "best 63 and discarded DGD"])
+def test_equal_flag(mags, count, expected):
+    assert model.peak(mags, count) == expected
+    assert equal_register(mags, count) == expected[3]
+
+
+def test_equal_set_before_the_best_is_cleared():
+    # 5 at 0 and 2 sets the register, and 9 at 4 clears it
+    mags = [5, 3, 5, 4, 9, 2, 1]
+    assert equal_register(mags[:4], 4) == 1
+    assert equal_register(mags, 7) == 0
+
+
+def test_equal_flag_matches_register():
+    rng = np.random.default_rng(12)
+    for trial in range(2000):
+        count = 64 if trial % 2 else 512
+        size = count + (8 if count == 64 else 1)
+        mags = rng.integers(0, rng.integers(1, 6), size)
+        assert model.peak(mags, count)[3] == equal_register(mags, count), mags.tolist()
 
 
 def test_record_layout():
@@ -94,6 +155,12 @@
     neighbours = model.neighbours_record(model.CD, 15, 0xFFFFFFF, 1)
     assert neighbours == (1 << 62) | (15 << 58) | (0xFFFFFFF << 28) | 1
     assert model.decode_record(best)["slope"] == 0xABCDE
+    assert model.decode_record(best)["equal"] == 0
+
+    flagged = model.best_record(model.CD, 0, 0, 0, 0, equal=1)
+    assert flagged == 1 << 28
+    assert model.decode_record(flagged) == {"sweep": 0, "part": 0, "run": 0, "index": 0,
+                                            "slope": 0, "equal": 1, "mag": 0}
 
 
 def test_known_slope_gives_cd_best():
@@ -116,3 +183,25 @@
     assert cd_best["index"] == 100 and cd_best["run"] == 2
     assert cd_best["slope"] == slope & model.SLOPE_MASK
     assert dgd_best["index"] == 40
+
+
+def test_flat_frame_sets_equal():
+    frame = np.zeros((1024, 2), dtype=np.int64)
+    cfg = model.Config(cd_start=0x12345, cd_step=256, dgd_step=256)
+    records = model.run(frame, frame, [0] * 64, cfg, 0)
+    for word in (records[0], records[2]):
+        fields = model.decode_record(word)
+        assert (fields["index"], fields["mag"], fields["equal"]) == (0, 0, 1)
+    assert records[1] & ((1 << 62) - 1) == 0 and records[3] & ((1 << 62) - 1) == 0
+
+
+def test_aliasing_cd_step_sets_equal():
+    # s_cd_step = 2^12 gives hypotheses h and h+256 the same slope
+    cfg = model.Config(lag_code=3, cd_start=0, cd_step=1 << 12, dgd_step=512)
+    k = np.arange(1024)
+    phase = -np.pi * (70 << 12) * k ** 2 / (cfg.lag * 2 ** 20)
+    x = 8000 * np.exp(1j * phase)
+    frame = np.stack([np.rint(x.real), np.rint(x.imag)], axis=1).astype(np.int64)
+    result = model.run_detail(frame, frame, [0] * 64, cfg, 0)
+    assert result.cd.index == 70 and result.cd.mags[70 + 256] == result.cd.mag
+    assert model.decode_record(result.records[0])["equal"] == 1
