--- a/model/scu_model.py
+++ b/model/scu_model.py
@@ -27,7 +27,9 @@
 IRQ_ENABLE = 0x044
 COMPLETIONS = 0x048
 
-MAP_REVISION = 1
+SHIFT_RELU = 1 << 8                  # RELU bit of SHIFT
+
+MAP_REVISION = 2
 OFFSETS = 27
 MAX_ROWS = 512
 MAX_PAIRS = 1536
@@ -59,8 +61,9 @@
     return (word >> (8 * index)) & 0xFF
 
 
-def requantize(acc, scale, shift):
-    """saturate(round(acc x scale / 2^shift)), ties away from zero."""
+def requantize(acc, scale, shift, relu=False):
+    """saturate(round(acc x scale / 2^shift)), ties away from zero, and
+    max(0, that) with relu."""
     if not 0 <= scale < (1 << 16) or not 0 <= shift < 64:
         raise ModelError(f"scale {scale} or shift {shift} out of range")
     product = wrap32(acc) * scale
@@ -72,13 +75,14 @@
             rounded = (product + half) >> shift
         else:
             rounded = -((-product + half) >> shift)
-    return max(-128, min(127, rounded))
+    value = max(-128, min(127, rounded))
+    return max(0, value) if relu else value
 
 
-def result_word(accs, scales, shift, cols):
+def result_word(accs, scales, shift, cols, relu=False):
     word = 0
     for column in range(cols):
-        value = requantize(accs[column], scales[column], shift)
+        value = requantize(accs[column], scales[column], shift, relu)
         word |= (value & 0xFF) << (8 * column)
     return word
 
@@ -194,8 +198,8 @@
 
         # core registers and state
         self.group = 0
-        self.pending = {"pad_limit": 0, "shift": 0, "scale": [0] * cols}
-        self.layer = {"pad_limit": 0, "shift": 0, "scale": [0] * cols}
+        self.pending = {"pad_limit": 0, "shift": 0, "relu": 0, "scale": [0] * cols}
+        self.layer = {"pad_limit": 0, "shift": 0, "relu": 0, "scale": [0] * cols}
         self.weights = {}
         self.weights_valid = False
         self.loading = None
@@ -307,6 +311,7 @@
             self.weights = {}
             self.layer = {"pad_limit": self.pending["pad_limit"],
                           "shift": self.pending["shift"],
+                          "relu": self.pending["relu"],
                           "scale": list(self.pending["scale"])}
 
         tile = Tile(number, channels, rows, out_voxels, layer_first, self.group, self.time)
@@ -421,9 +426,10 @@
         # Nothing changes the layer copy between this end beat and the drain,
         # because the next header is accepted only after the drain has begun.
         tile.acc = acc
-        tile.requant = (list(self.layer["scale"]), self.layer["shift"])
+        tile.requant = (list(self.layer["scale"]), self.layer["shift"], self.layer["relu"])
         for row in acc:
-            self.results.append(result_word(row, self.layer["scale"], self.layer["shift"], self.cols))
+            self.results.append(result_word(row, self.layer["scale"], self.layer["shift"], self.cols,
+                                            self.layer["relu"]))
             self.result_tile.append(tile.number)
         self.drain_tiles.append(tile)
         self.last_computed = tile
@@ -533,6 +539,7 @@
             self.pending["pad_limit"] = data & 0x7FF
         elif address == SHIFT:
             self.pending["shift"] = data & 0x3F
+            self.pending["relu"] = int(bool(data & SHIFT_RELU))
         elif SCALE0 <= address < SCALE0 + 32 and address % 4 == 0:
             column = (address - SCALE0) // 4
             if column < self.cols:
@@ -559,7 +566,7 @@
         if address == PAD_LIMIT:
             return self.pending["pad_limit"]
         if address == SHIFT:
-            return self.pending["shift"]
+            return self.pending["relu"] * SHIFT_RELU | self.pending["shift"]
         if SCALE0 <= address < SCALE0 + 32 and address % 4 == 0:
             column = (address - SCALE0) // 4
             return self.pending["scale"][column] if column < self.cols else 0
--- a/model/README.rst
+++ b/model/README.rst
@@ -4,8 +4,8 @@
 `scu_model.py` computes what the macro must show at its ports and registers
 for a given stimulus. It parses the chain beats as the loader does, applies
 every malformed and drop rule of the specification, keeps the pending and
-layer copies of `PAD_LIMIT`, `SHIFT` and `SCALE*`, groups the offsets, and
-gives each tile's result beats bit for bit. The testbench does not run the
+layer copies of `PAD_LIMIT`, `SHIFT` (with `RELU` in bit 8) and `SCALE*`,
+groups the offsets, and gives each tile's result beats bit for bit. The testbench does not run the
 model. It reads the case files that `tests/gen_cases.py` writes from it.
 
 .. code-block:: sh
@@ -126,9 +126,20 @@
    * - `reset_base`
      - a layer-first tile at C = 16 and one follower
      - 4,100
+   * - `relu8`
+     - C = 8, `RELU` set and cleared between layers, written in held drains
+       that it must not reach, and written while idle before a layer-first tile
+     - 14,000
+   * - `relu32`
+     - C = 32, a layer with `RELU` and one without, `RELU` written while idle
+     - 14,000
 
 The estimates assume a result every `COLS`/2 cycles, a core register access
-of 24 cycles and C x `SLOTS` cycles of compute. They total about 211,000.
+of 24 cycles and C x `SLOTS` cycles of compute. They total about 246,000.
+
+The generator refuses a `RELU` case whose tiles lack a result of some kind
+before the clamp (-128, 127, negative, positive, 0, and 0 by rounding), and
+one whose tiles without `RELU` have no negative result.
 
 Readings of the specification
 -----------------------------
@@ -161,3 +172,5 @@
 - The requantizer takes the layer copy that stands at the tile's end beat.
   The cases send the next header only after the first result of the previous
   tile, so no layer-first header can change the copy before the drain starts.
+- `RELU` acts after saturation, so a result is max(0, y). Only bit 8 of a
+  `SHIFT` write sets it, and bits 7:6 read 0.
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -64,6 +64,44 @@
         assert got == expected, f"requantize({acc}, {scale}, {shift}) = {got}, not {expected}"
 
 
+def check_relu(requantize):
+    table = [
+        # acc, scale, shift, relu, expected
+        (-129, 1, 0, True, 0),
+        (-(2**31), 65535, 40, True, 0),
+        (-128, 1, 0, True, 0),
+        (128, 1, 0, True, 127),
+        (127, 1, 0, True, 127),
+        (2**31 - 1, 65535, 41, True, 64),
+        (0, 65535, 0, True, 0),
+        (1000, 0, 5, True, 0),
+        (1, 1, 2, True, 0),
+        (-1, 1, 1, True, 0),
+        (-5, 1, 0, True, 0),
+        (-1, 1, 0, True, 0),
+        (1, 1, 0, True, 1),
+        (3, 1, 1, True, 2),
+        (-3, 1, 1, True, 0),
+        (-5, 1, 0, False, -5),
+        (-129, 1, 0, False, -128),
+        (-1, 1, 1, False, -1),
+    ]
+    for acc, scale, shift, relu, expected in table:
+        got = requantize(acc, scale, shift, relu)
+        assert got == expected, f"requantize({acc}, {scale}, {shift}, relu={relu}) = {got}, not {expected}"
+
+    # the clamp against the result without it
+    rng = random.Random(11)
+    for _ in range(20000):
+        acc = rng.randint(-(2**31), 2**31 - 1) >> rng.randrange(32)
+        scale = rng.randrange(1 << 16)
+        shift = rng.randrange(64)
+        plain = requantize(acc, scale, shift, False)
+        assert plain == sm.requantize(acc, scale, shift), f"RELU 0 changes requantize({acc}, {scale}, {shift})"
+        got = requantize(acc, scale, shift, True)
+        assert got == max(0, plain), f"requantize({acc}, {scale}, {shift}, relu=True) = {got}, not {max(0, plain)}"
+
+
 def check_grouping(group_offsets):
     counts = [0] * 27
     counts[0], counts[4], counts[1], counts[3], counts[2], counts[5] = 10, 10, 9, 9, 3, 1
@@ -193,6 +231,55 @@
     assert model.completion_counts == [0, 0, 1], model.completion_counts
 
 
+def relu_expected(relu):
+    return [0] * 2 if relu else hand_expected()
+
+
+@as_assertion
+def check_relu_layers(model_class):
+    # SHIFT reads back RELU in bit 8, and bits 7:6 and 31:9 read 0
+    model = configured_model(model_class)
+    assert model.read(sm.SHIFT) == 0
+    assert model.read(sm.INFO) == 0x208, hex(model.read(sm.INFO))
+    for written, read in ((0xFFFFFFFF, 0x13F), (0x1C0, 0x100), (0xFFFFFEFF, 0x3F), (0x100, 0x100), (0x0, 0x0)):
+        model.write(sm.SHIFT, written)
+        got = model.read(sm.SHIFT)
+        assert got == read, f"SHIFT written {written:#x} reads {got:#x}, not {read:#x}"
+
+    # every hand-tile result is negative, so RELU turns each into 0
+    for relu in (0, 1):
+        model = configured_model(model_class)
+        model.write(sm.SHIFT, relu << 8)
+        run_beats(model, hand_tile())
+        assert model.results == relu_expected(relu), f"RELU {relu}: {[hex(w) for w in model.results]}"
+
+    # a pending RELU waits for the next layer-first header
+    model = configured_model(model_class)
+    model.write(sm.SHIFT, 0x100)
+    run_beats(model, hand_tile())
+    model.wait_results(2)
+    model.write(sm.SHIFT, 0)
+    follower = hand_tile()
+    follower[0] = header(8, 2, 2, False)
+    follower = [beat for beat in follower if beat[0] >> 5 != 2]
+    model.idle(64)
+    run_beats(model, follower)
+    model.wait_results(4)
+    model.write(sm.SHIFT, 0x100)
+    model.idle(64)
+    run_beats(model, hand_tile())
+    model.wait_results(6)
+    model.idle(64)
+    model.write(sm.SHIFT, 0)
+    run_beats(model, follower)
+    expected = relu_expected(1) + relu_expected(1) + relu_expected(1) + relu_expected(1)
+    assert model.results == expected, [hex(w) for w in model.results]
+    model.wait_results(8)
+    model.idle(64)
+    run_beats(model, hand_tile())
+    assert model.results[-2:] == relu_expected(0), [hex(w) for w in model.results]
+
+
 def malformed_variants():
     good = hand_tile()
     pair_index = len(good) - 2
@@ -295,7 +382,7 @@
 def decode_results(commands, cols=6):
     """Results of a case in which every header is accepted and well-formed."""
     group = 0
-    pending = {"shift": 0, "scale": [0] * cols}
+    pending = {"shift": 0, "relu": 0, "scale": [0] * cols}
     layer = None
     weights = None
     tile = None
@@ -309,6 +396,7 @@
                 group = data & 0x1F
             elif address == 0x00C:
                 pending["shift"] = data & 0x3F
+                pending["relu"] = (data >> 8) & 1
             elif 0x020 <= address < 0x020 + 4 * cols:
                 pending["scale"][(address - 0x020) // 4] = data & 0xFFFF
             continue
@@ -322,7 +410,7 @@
                     "first": (data >> 48) & 1, "group": group,
                     "counts": [], "weights": [], "features": [], "pairs": []}
             if tile["first"]:
-                layer = {"shift": pending["shift"], "scale": list(pending["scale"])}
+                layer = {"shift": pending["shift"], "relu": pending["relu"], "scale": list(pending["scale"])}
         elif kind == 1:
             tile["counts"] += [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]
         elif kind == 2 and (tag & 0x1F) == tile["group"]:
@@ -354,7 +442,7 @@
                 rounded = np.sign(product) * ((np.abs(product) + (1 << (shift - 1))) >> shift)
             else:
                 rounded = product
-            values = np.clip(rounded, -128, 127).astype(np.int64) & 0xFF
+            values = np.clip(rounded, 0 if layer["relu"] else -128, 127).astype(np.int64) & 0xFF
             for row in values:
                 results.append(sum(int(v) << (8 * c) for c, v in enumerate(row)))
     return results
@@ -371,6 +459,20 @@
     return max(-128, min(127, (acc * scale) >> shift))
 
 
+def requantize_relu_sign_bit(acc, scale, shift, relu=False):
+    value = sm.requantize(acc, scale, shift)
+    return value & 0x7F if relu else value
+
+
+def requantize_relu_saturated_only(acc, scale, shift, relu=False):
+    value = sm.requantize(acc, scale, shift)
+    return 0 if relu and value == -128 else value
+
+
+def requantize_relu_inverted(acc, scale, shift, relu=False):
+    return sm.requantize(acc, scale, shift, not relu)
+
+
 def grouping_without_banks(counts, pad_limit, skip_bank_conflicts=True):
     order = sorted((k for k in range(27) if counts[k]), key=lambda k: (-counts[k], k))
     groups = []
@@ -411,6 +513,19 @@
         super()._header(data)
 
 
+class ModelWithPendingRelu(sm.ScuModel):
+    def _end(self, tile):
+        saved = self.layer["relu"]
+        self.layer["relu"] = self.pending["relu"]
+        super()._end(tile)
+        self.layer["relu"] = saved
+
+
+class ModelWithoutReluReadBack(sm.ScuModel):
+    def read(self, address):
+        return super().read(address) & ~sm.SHIFT_RELU if address == sm.SHIFT else super().read(address)
+
+
 class ModelWithoutTimingGuard(sm.ScuModel):
     def _busy(self, tile):
         try:
@@ -425,6 +540,12 @@
     def test_requantize(self):
         check_requantize(sm.requantize)
 
+    def test_relu(self):
+        check_relu(sm.requantize)
+
+    def test_relu_layers(self):
+        check_relu_layers(sm.ScuModel)
+
     def test_grouping(self):
         check_grouping(sm.group_offsets)
 
@@ -450,6 +571,14 @@
             with self.assertRaises(AssertionError):
                 check_requantize(broken)
 
+    def test_relu_faults(self):
+        for broken in (requantize_relu_sign_bit, requantize_relu_saturated_only, requantize_relu_inverted):
+            with self.assertRaises(AssertionError):
+                check_relu(broken)
+        for broken in (ModelWithPendingRelu, ModelWithoutReluReadBack):
+            with self.assertRaises(AssertionError):
+                check_relu_layers(broken)
+
     def test_grouping_fault(self):
         with self.assertRaises(AssertionError):
             check_grouping(grouping_without_banks)
@@ -469,7 +598,8 @@
             check_timing_guard(ModelWithoutTimingGuard)
 
 
-ACCEPTED_CASES = ("chan8", "chan16", "chan24", "chan32", "largest", "scatter", "workload", "reset_base", "groups")
+ACCEPTED_CASES = ("chan8", "chan16", "chan24", "chan32", "largest", "scatter", "workload", "reset_base", "groups",
+                  "relu8", "relu32")
 
 
 def check_case_results(name, expected=None):
@@ -496,6 +626,14 @@
         with self.assertRaises(AssertionError):
             check_case_results("chan32", expected)
 
+    def test_decoder_catches_an_unclamped_result(self):
+        # the first result of relu8 drains with RELU, so no byte of it is negative
+        expected = read_hex(ROOT / "tests" / "cases" / "relu8.res.hex")
+        column = next(c for c in range(6) if (expected[0] >> (8 * c)) & 0xFF == 0)
+        expected[0] |= 0xFB << (8 * column)
+        with self.assertRaises(AssertionError):
+            check_case_results("relu8", expected)
+
     def test_cases_are_current(self):
         committed = ROOT / "tests" / "cases"
         with tempfile.TemporaryDirectory() as folder:
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -273,18 +273,21 @@
 
 
 def requant_stats(model):
-    saturated = ties = values = 0
+    saturated = ties = values = clamped = 0
     for tile in model.tile_by_number.values():
-        scales, shift = tile.requant
+        scales, shift, relu = tile.requant
         for row in tile.acc:
             for column, acc in enumerate(row):
                 product = acc * scales[column]
                 values += 1
                 if shift and product % (1 << shift) == 1 << (shift - 1):
                     ties += 1
-                if sm.requantize(acc, scales[column], shift) in (-128, 127):
+                value = sm.requantize(acc, scales[column], shift)
+                if value in (-128, 127):
                     saturated += 1
-    return values, saturated, ties
+                if relu and value < 0:
+                    clamped += 1
+    return values, saturated, ties, clamped
 
 
 # CASES
@@ -832,6 +835,148 @@
     return case
 
 
+def result_kinds(model, numbers):
+    """Results of the tiles before the RELU clamp, counted by kind."""
+    kinds = {"-128": 0, "negative": 0, "zero": 0, "rounded to zero": 0, "positive": 0, "127": 0}
+    for number in numbers:
+        tile = model.tile_by_number[number]
+        scales, shift, _ = tile.requant
+        for row in tile.acc:
+            for column, acc in enumerate(row):
+                value = sm.requantize(acc, scales[column], shift)
+                if value == -128:
+                    kinds["-128"] += 1
+                elif value == 127:
+                    kinds["127"] += 1
+                elif value < 0:
+                    kinds["negative"] += 1
+                elif value > 0:
+                    kinds["positive"] += 1
+                elif acc * scales[column]:
+                    kinds["rounded to zero"] += 1
+                else:
+                    kinds["zero"] += 1
+    return kinds
+
+
+def require_kinds(case, numbers, relu, wanted):
+    for number in numbers:
+        if case.model.tile_by_number[number].requant[2] != relu:
+            raise sm.ModelError(f"{case.name}: tile {number} does not drain with RELU {relu}")
+    kinds = result_kinds(case.model, numbers)
+    missing = [kind for kind in wanted if kinds[kind] == 0]
+    if missing:
+        raise sm.ModelError(f"{case.name}: no result of kind {', '.join(missing)} at RELU {relu}")
+
+
+ALL_KINDS = ("-128", "negative", "zero", "rounded to zero", "positive", "127")
+
+
+def shift_word(rng, shift, relu):
+    """SHIFT with random bits in its reserved fields."""
+    return rng.getrandbits(32) & ~(sm.SHIFT_RELU | 0x3F) | (sm.SHIFT_RELU if relu else 0) | shift
+
+
+def case_relu8(seed, cols):
+    case = Case("relu8", seed, cols)
+    rng = case.rng
+    group = 3
+    case.ready(1)
+    relu_tiles = []
+    plain_tiles = []
+
+    def tile(layer_first, out_voxels=96, total=260):
+        counts = spread_counts(rng, total, active=rng.randint(18, 27))
+        return make_tile(rng, 8, 96, out_voxels, layer_first, counts, groups=(group,))
+
+    # LAYER 1 WITH RELU
+    first = tile(True)
+    scales = random_scales(rng, cols, zero_column=1)
+    case.configure(group=group, pad_limit=4, shift=shift_word(rng, choose_shift(first, group, scales, cols), True),
+                   scales=scales)
+    case.read(sm.SHIFT)
+    case.idle(20)
+    relu_tiles.append(case.send_tile(first, gap_chance=0.02))
+    case.wait_first_result(relu_tiles[-1])
+    relu_tiles.append(case.send_tile(tile(False, out_voxels=128), gap_chance=0.02))
+    case.wait_first_result(relu_tiles[-1])
+
+    # RELU CLEARED AND LAYER 2 STARTED IN A HELD DRAIN
+    # Neither the write nor the layer-first header may reach the drain.
+    case.ready(0)
+    second = tile(True)
+    case.write(sm.SHIFT, shift_word(rng, choose_shift(second, group, scales, cols), False))
+    case.read(sm.SHIFT)
+    plain_tiles.append(case.send_tile(second))
+    case.idle(100)
+    case.ready(2)
+    case.wait_first_result(plain_tiles[-1])
+    plain_tiles.append(case.send_tile(tile(False, out_voxels=128)))
+    case.wait_first_result(plain_tiles[-1])
+
+    # RELU SET IN A HELD DRAIN, THEN A TILE OF THE SAME LAYER
+    # The tile keeps the layer's RELU of 0.
+    case.ready(0)
+    case.write(sm.SHIFT, shift_word(rng, rng.randint(1, 20), True))
+    case.read(sm.SHIFT)
+    plain_tiles.append(case.send_tile(tile(False)))
+    case.idle(100)
+    case.ready(1)
+    case.wait_all_results()
+    case.check()
+
+    # RELU WRITTEN WHILE IDLE, EACH WAY, THEN A LAYER-FIRST TILE
+    # Nothing but the results moves from the end beat on, so the drain
+    # starts on an edge without a beat or a register access.
+    for relu in (False, True, False):
+        spec = tile(True)
+        case.write(sm.SHIFT, shift_word(rng, choose_shift(spec, group, scales, cols), relu))
+        case.idle(400)
+        number = case.send_tile(spec)
+        (relu_tiles if relu else plain_tiles).append(number)
+        case.wait_all_results()
+        case.check()
+    case.read(sm.SHIFT)
+    case.read(sm.SLOTS)
+
+    require_kinds(case, relu_tiles, 1, ALL_KINDS)
+    require_kinds(case, plain_tiles, 0, ("-128", "negative"))
+    return case
+
+
+def case_relu32(seed, cols):
+    case = Case("relu32", seed, cols)
+    rng = case.rng
+    group = 30
+    case.ready(1)
+
+    # LAYER WITH RELU, WEIGHTS OF ANOTHER GROUP INTERLEAVED
+    first = make_tile(rng, 32, 256, 96, True, spread_counts(rng, 330, active=27), groups=(group, 5))
+    scales = random_scales(rng, cols, 2000, 0xFFFF, zero_column=4)
+    case.configure(group=group, pad_limit=7, shift=shift_word(rng, choose_shift(first, group, scales, cols), True),
+                   scales=scales)
+    relu_tiles = [case.send_tile(first, group_order=interleaved_order(rng, first), gap_chance=0.02)]
+    case.wait_first_result(relu_tiles[0])
+    follower = make_tile(rng, 32, 256, 96, False, spread_counts(rng, 300, active=24))
+    relu_tiles.append(case.send_tile(follower, gap_chance=0.02, junk=True, junk_idle=True))
+    case.wait_all_results()
+    case.check()
+
+    # RELU CLEARED WHILE IDLE, THEN A LAYER-FIRST TILE
+    second = make_tile(rng, 32, 128, 64, True, spread_counts(rng, 200, active=20), groups=(group,))
+    case.write(sm.SHIFT, shift_word(rng, choose_shift(second, group, scales, cols), False))
+    case.idle(400)
+    plain_tiles = [case.send_tile(second)]
+    case.wait_all_results()
+    case.check()
+    case.read(sm.SHIFT)
+    case.read(sm.SLOTS)
+
+    require_kinds(case, relu_tiles, 1, ALL_KINDS)
+    require_kinds(case, plain_tiles, 0, ("-128", "negative"))
+    return case
+
+
 def build_cases(cols):
     cases = [
         chan_case("chan8", 108, cols, 8, 5, 0, 128, 128, (301, 302, 297), extra=chan8_extra),
@@ -847,6 +992,8 @@
         case_scatter(170, cols),
         case_workload(180, cols),
         case_reset_base(190, cols),
+        case_relu8(210, cols),
+        case_relu32(232, cols),
     ]
     return cases
 
@@ -860,15 +1007,17 @@
     folder.mkdir(parents=True, exist_ok=True)
 
     total = 0
-    print(f"{'case':<12}{'commands':>9}{'results':>9}{'slots':>7}{'C':>4}{'cycles':>9}{'sat %':>7}{'ties':>6}")
+    print(f"{'case':<12}{'commands':>9}{'results':>9}{'slots':>7}{'C':>4}{'cycles':>9}{'sat %':>7}{'ties':>6}"
+          f"{'relu 0':>8}")
     for case in build_cases(args.cols):
         case.end()
         meta = case.write_files(folder)
         cycles = case.model.estimator.time
-        values, saturated, ties = requant_stats(case.model)
+        values, saturated, ties, clamped = requant_stats(case.model)
         share = 100.0 * saturated / values if values else 0.0
         total += cycles
-        print(f"{case.name:<12}{meta[0]:>9}{meta[1]:>9}{meta[2]:>7}{meta[3]:>4}{cycles:>9}{share:>7.1f}{ties:>6}")
+        print(f"{case.name:<12}{meta[0]:>9}{meta[1]:>9}{meta[2]:>7}{meta[3]:>4}{cycles:>9}{share:>7.1f}{ties:>6}"
+              f"{clamped:>8}")
     print(f"{'total':<12}{'':>36}{total:>9}")
 
 
