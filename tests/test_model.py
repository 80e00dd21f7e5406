#!/usr/bin/env python3

import filecmp
import pathlib
import random
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
MASK64 = (1 << 64) - 1
sys.path.insert(0, str(ROOT / "model"))

import scu_model as sm  # noqa: E402


# CHECKS

def check_requantize(requantize):
    table = [
        # acc, scale, shift, expected
        (3, 1, 1, 2),
        (-3, 1, 1, -2),
        (5, 1, 2, 1),
        (6, 1, 2, 2),
        (-5, 1, 2, -1),
        (-6, 1, 2, -2),
        (10, 1, 2, 3),
        (-10, 1, 2, -3),
        (127, 1, 0, 127),
        (128, 1, 0, 127),
        (-128, 1, 0, -128),
        (-129, 1, 0, -128),
        (-43, 3, 0, -128),
        (255, 1, 1, 127),
        (-255, 1, 1, -128),
        (-253, 1, 1, -127),
        (2**31 - 1, 65535, 63, 0),
        (-(2**31), 65535, 40, -128),
        (-(2**31), 65535, 41, -64),
        (2**31 - 1, 65535, 41, 64),
        (1000, 0, 5, 0),
    ]
    for acc, scale, shift, expected in table:
        got = requantize(acc, scale, shift)
        assert got == expected, f"requantize({acc}, {scale}, {shift}) = {got}, not {expected}"

    # against exact rational arithmetic
    rng = random.Random(7)
    for _ in range(20000):
        acc = rng.randint(-(2**31), 2**31 - 1) >> rng.randrange(32)
        scale = rng.randrange(1 << 16)
        shift = rng.randrange(64)
        exact = Fraction(acc * scale, 1 << shift)
        magnitude = abs(exact)
        rounded = int(magnitude) + (1 if magnitude - int(magnitude) >= Fraction(1, 2) else 0)
        rounded = rounded if exact >= 0 else -rounded
        expected = max(-128, min(127, rounded))
        got = requantize(acc, scale, shift)
        assert got == expected, f"requantize({acc}, {scale}, {shift}) = {got}, not {expected}"


def check_relu(requantize):
    table = [
        # acc, scale, shift, relu, expected
        (-129, 1, 0, True, 0),
        (-(2**31), 65535, 40, True, 0),
        (-128, 1, 0, True, 0),
        (128, 1, 0, True, 127),
        (127, 1, 0, True, 127),
        (2**31 - 1, 65535, 41, True, 64),
        (0, 65535, 0, True, 0),
        (1000, 0, 5, True, 0),
        (1, 1, 2, True, 0),
        (-1, 1, 1, True, 0),
        (-5, 1, 0, True, 0),
        (-1, 1, 0, True, 0),
        (1, 1, 0, True, 1),
        (3, 1, 1, True, 2),
        (-3, 1, 1, True, 0),
        (-5, 1, 0, False, -5),
        (-129, 1, 0, False, -128),
        (-1, 1, 1, False, -1),
    ]
    for acc, scale, shift, relu, expected in table:
        got = requantize(acc, scale, shift, relu)
        assert got == expected, f"requantize({acc}, {scale}, {shift}, relu={relu}) = {got}, not {expected}"

    # the clamp against the result without it
    rng = random.Random(11)
    for _ in range(20000):
        acc = rng.randint(-(2**31), 2**31 - 1) >> rng.randrange(32)
        scale = rng.randrange(1 << 16)
        shift = rng.randrange(64)
        plain = requantize(acc, scale, shift, False)
        assert plain == sm.requantize(acc, scale, shift), f"RELU 0 changes requantize({acc}, {scale}, {shift})"
        got = requantize(acc, scale, shift, True)
        assert got == max(0, plain), f"requantize({acc}, {scale}, {shift}, relu=True) = {got}, not {max(0, plain)}"


def check_grouping(group_offsets):
    counts = [0] * 27
    counts[0], counts[4], counts[1], counts[3], counts[2], counts[5] = 10, 10, 9, 9, 3, 1
    groups = group_offsets(counts, 2)
    assert groups == [[0, 1, 3], [4], [2, 5]], groups
    assert sm.slice0_slots(counts, groups) == 23

    # ties go to the lower offset, and no limit leaves only the bank rule
    counts = [5] * 27
    groups = group_offsets(counts, 2047)
    assert groups[0] == [0, 1, 2, 3], groups
    assert len(groups) == 7 and groups[-1] == [24, 25, 26], groups

    # PAD_LIMIT 0 groups equal counts only
    counts = [0] * 27
    counts[8], counts[9], counts[10], counts[11] = 7, 7, 6, 7
    groups = group_offsets(counts, 0)
    assert groups == [[8, 9, 11], [10]], groups
    assert sm.slice0_slots(counts, groups) == 13
    assert group_offsets([0] * 27, 5) == []


def check_accumulate(accumulate):
    rng = np.random.default_rng(3)
    for channels in (8, 16, 24, 32):
        blocks = channels // 8
        voxels, outputs, cols = 9, 7, 8
        feature_values = rng.integers(-128, 128, size=(voxels, channels))
        weight_values = rng.integers(-128, 128, size=(27, channels, cols))
        features = []
        for voxel in range(voxels):
            for block in range(blocks):
                features.append(sum((int(feature_values[voxel, 8 * block + j]) & 0xFF) << (8 * j) for j in range(8)))
        weights = {}
        for offset in range(27):
            for channel in range(channels):
                weights[(offset, channel)] = sum((int(weight_values[offset, channel, c]) & 0xFF) << (8 * c)
                                                 for c in range(cols))
        pairs = [(int(rng.integers(voxels)), int(rng.integers(outputs)), int(rng.integers(27))) for _ in range(40)]
        expected = np.zeros((outputs, cols), dtype=np.int64)
        for in_voxel, out_voxel, offset in pairs:
            expected[out_voxel] += feature_values[in_voxel] @ weight_values[offset]
        got = accumulate(features, weights, pairs, channels, outputs, cols)
        assert np.array_equal(np.array(got, dtype=np.int64), expected), f"accumulate differs at C = {channels}"


def as_assertion(check):
    """A model that refuses or crashes on the stimulus fails the check too."""
    def run(*args):
        try:
            check(*args)
        except (sm.ModelError, IndexError, KeyError) as error:
            raise AssertionError(f"{check.__name__}: {type(error).__name__}: {error}") from error
    run.__name__ = check.__name__
    return run


# SMALL TILE BUILT BY HAND

def header(channels, rows, voxels, layer_first):
    return (0 << 5, channels | rows << 16 | voxels << 32 | int(layer_first) << 48)


def counts_beats(counts):
    counts = list(counts) + [0] * (28 - len(counts))
    return [(1 << 5, sum(counts[4 * j + lane] << (16 * lane) for lane in range(4))) for j in range(7)]


def lane(in_voxel, out_voxel):
    return 1 << 20 | out_voxel << 9 | in_voxel


def hand_tile(group=0):
    """C = 8, two voxels, two outputs, all pairs on offset 13."""
    counts = [0] * 27
    counts[13] = 3
    beats = [header(8, 2, 2, True)] + counts_beats(counts)
    for index in range(27 * 8):
        word = 0
        if index == 13 * 8:
            word = sum((column + 1) << (8 * column) for column in range(8))
        beats.append((2 << 5 | group, word))
    beats.append((3 << 5, 2))                       # voxel 0, channel 0 = 2
    beats.append((3 << 5, 0xFD))                    # voxel 1, channel 0 = -3
    beats.append((4 << 5, lane(0, 1) | lane(1, 1) << 21 | lane(1, 0) << 42))
    beats.append((5 << 5, 0))
    return beats


def hand_expected():
    rows = []
    for out_voxel in range(2):
        word = 0
        for column in range(8):
            acc = -3 * (column + 1) if out_voxel == 0 else -(column + 1)
            word |= (acc & 0xFF) << (8 * column)
        rows.append(word)
    return rows


def run_beats(model, beats, gap=0):
    for tag, data in beats:
        model.beat(1, tag, data)
        if gap:
            model.idle(gap)


def configured_model(model_class=sm.ScuModel):
    # The hand-worked tiles have eight columns.
    model = model_class(cols=8)
    for column in range(8):
        model.write(sm.SCALE0 + 4 * column, 1)
    return model


@as_assertion
def check_hand_tile(model_class):
    model = configured_model(model_class)
    run_beats(model, hand_tile())
    assert model.results == hand_expected(), [hex(w) for w in model.results]
    assert model.expected_completions() == 1

    # weights of another group are not kept
    model = configured_model(model_class)
    model.write(sm.GROUP, 1)
    run_beats(model, hand_tile(group=0))
    assert model.completion_counts == [0, 0, 1], model.completion_counts


def relu_expected(relu):
    return [0] * 2 if relu else hand_expected()


@as_assertion
def check_relu_layers(model_class):
    # SHIFT reads back RELU in bit 8, and bits 7:6 and 31:9 read 0
    model = configured_model(model_class)
    assert model.read(sm.SHIFT) == 0
    assert model.read(sm.INFO) == 0x208, hex(model.read(sm.INFO))
    for written, read in ((0xFFFFFFFF, 0x13F), (0x1C0, 0x100), (0xFFFFFEFF, 0x3F), (0x100, 0x100), (0x0, 0x0)):
        model.write(sm.SHIFT, written)
        got = model.read(sm.SHIFT)
        assert got == read, f"SHIFT written {written:#x} reads {got:#x}, not {read:#x}"

    # every hand-tile result is negative, so RELU turns each into 0
    for relu in (0, 1):
        model = configured_model(model_class)
        model.write(sm.SHIFT, relu << 8)
        run_beats(model, hand_tile())
        assert model.results == relu_expected(relu), f"RELU {relu}: {[hex(w) for w in model.results]}"

    # a pending RELU waits for the next layer-first header
    model = configured_model(model_class)
    model.write(sm.SHIFT, 0x100)
    run_beats(model, hand_tile())
    model.wait_results(2)
    model.write(sm.SHIFT, 0)
    follower = hand_tile()
    follower[0] = header(8, 2, 2, False)
    follower = [beat for beat in follower if beat[0] >> 5 != 2]
    model.idle(64)
    run_beats(model, follower)
    model.wait_results(4)
    model.write(sm.SHIFT, 0x100)
    model.idle(64)
    run_beats(model, hand_tile())
    model.wait_results(6)
    model.idle(64)
    model.write(sm.SHIFT, 0)
    run_beats(model, follower)
    expected = relu_expected(1) + relu_expected(1) + relu_expected(1) + relu_expected(1)
    assert model.results == expected, [hex(w) for w in model.results]
    model.wait_results(8)
    model.idle(64)
    run_beats(model, hand_tile())
    assert model.results[-2:] == relu_expected(0), [hex(w) for w in model.results]


def malformed_variants():
    good = hand_tile()
    pair_index = len(good) - 2
    variants = {}
    beats = list(good)
    beats[0] = header(12, 2, 2, True)
    variants["channels 12"] = beats
    beats = list(good)
    beats[pair_index] = (4 << 5, lane(0, 1) | lane(1, 1) << 42)
    variants["lane gap"] = beats
    beats = list(good)
    beats[pair_index] = (4 << 5, lane(0, 1) | lane(1, 2) << 21 | lane(1, 0) << 42)
    variants["output voxel at N"] = beats
    beats = list(good)
    beats[pair_index] = (4 << 5, lane(0, 1) | lane(2, 1) << 21 | lane(1, 0) << 42)
    variants["input voxel beyond rows"] = beats
    beats = list(good)
    beats[pair_index:pair_index] = [(4 << 5, lane(0, 0))]
    variants["extra lane"] = beats
    beats = list(good)
    del beats[9]
    variants["weight word missing"] = beats
    beats = list(good)
    beats.insert(8, (1 << 5, 0))
    variants["eighth counts beat"] = beats
    beats = list(good)
    beats.insert(pair_index, (3 << 5, 0))
    variants["extra feature row"] = beats
    beats = list(good)
    beats[7] = (1 << 5, 1 << 48)
    variants["count of offset 27"] = beats
    return variants


@as_assertion
def check_malformed(model_class):
    for name, beats in malformed_variants().items():
        model = configured_model(model_class)
        run_beats(model, beats)
        assert model.completion_counts == [0, 0, 1], f"{name}: {model.completion_counts}"
        assert not model.results, name
        assert not model.weights_valid, name


@as_assertion
def check_drop_rules(model_class):
    # a middle tile without valid weights is dropped and its beats ignored
    model = configured_model(model_class)
    beats = hand_tile()
    beats[0] = header(8, 2, 2, False)
    beats = [b for b in beats if b[0] >> 5 != 2]
    run_beats(model, beats)
    assert model.completion_counts == [0, 1, 0], model.completion_counts

    # a header during loading cuts the tile short, and the new one loads
    model = configured_model(model_class)
    run_beats(model, hand_tile()[:20])
    model.idle(64)
    run_beats(model, hand_tile())
    assert model.expected_completions() == 1 << 16 | 1, hex(model.expected_completions())
    assert model.results == hand_expected()


def check_timing_guard(model_class):
    # a header whose outcome depends on the compute time must be refused
    model = configured_model(model_class)
    run_beats(model, hand_tile())
    model.idle(500)
    try:
        run_beats(model, hand_tile())
    except sm.ModelError:
        pass
    else:
        raise AssertionError("an uncertain header was accepted")

    model = configured_model(model_class)
    run_beats(model, hand_tile()[:5])
    try:
        run_beats(model, hand_tile())
    except sm.ModelError:
        pass
    else:
        raise AssertionError("two headers within 64 cycles were accepted")


# CASE FILES DECODED WITHOUT THE MODEL

def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// Generated by tests/gen_cases.py"), path
    return [int(line, 16) for line in lines[1:] if line.strip()]


def int8_bytes(words, width=8):
    raw = np.array(words, dtype=np.uint64)
    shifts = np.arange(width, dtype=np.uint64) * np.uint64(8)
    return ((raw[:, None] >> shifts) & np.uint64(0xFF)).astype(np.uint8).view(np.int8).astype(np.int64)


def decode_results(commands, cols=6):
    """Results of a case in which every header is accepted and well-formed."""
    group = 0
    pending = {"shift": 0, "relu": 0, "scale": [0] * cols}
    layer = None
    weights = None
    tile = None
    results = []
    for command in commands:
        op = command >> 76
        if op == 0x1:
            address = (command >> 64) & 0xFFF
            data = command & 0xFFFFFFFF
            if address == 0x004:
                group = data & 0x1F
            elif address == 0x00C:
                pending["shift"] = data & 0x3F
                pending["relu"] = (data >> 8) & 1
            elif 0x020 <= address < 0x020 + 4 * cols:
                pending["scale"][(address - 0x020) // 4] = data & 0xFFFF
            continue
        if op != 0x0 or not (command >> 72) & 1:
            continue
        tag = (command >> 64) & 0xFF
        data = command & MASK64
        kind = tag >> 5
        if kind == 0:
            tile = {"C": data & 0x3F, "R": (data >> 16) & 0x3FF, "N": (data >> 32) & 0x3FF,
                    "first": (data >> 48) & 1, "group": group,
                    "counts": [], "weights": [], "features": [], "pairs": []}
            if tile["first"]:
                layer = {"shift": pending["shift"], "relu": pending["relu"], "scale": list(pending["scale"])}
        elif kind == 1:
            tile["counts"] += [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]
        elif kind == 2 and (tag & 0x1F) == tile["group"]:
            tile["weights"].append(data)
        elif kind == 3:
            tile["features"].append(data)
        elif kind == 4:
            for lane in range(3):
                bits = (data >> (21 * lane)) & 0x1FFFFF
                if bits >> 20:
                    tile["pairs"].append((bits & 0x1FF, (bits >> 9) & 0x1FF))
        elif kind == 5:
            channels = tile["C"]
            if tile["first"]:
                weights = int8_bytes(tile["weights"]).reshape(27, channels, 8)[:, :, :cols]
            if tile["N"] == 0:
                continue
            acc = np.zeros((tile["N"], cols), dtype=np.int64)
            if tile["pairs"]:
                whole = len(tile["features"]) // (channels // 8) * (channels // 8)
                voxels = int8_bytes(tile["features"][:whole]).reshape(-1, channels)
                offsets = np.repeat(np.arange(28), tile["counts"])
                pairs = np.array(tile["pairs"])
                products = np.einsum("pc,pcd->pd", voxels[pairs[:, 0]], weights[offsets[:, None], np.arange(channels)])
                np.add.at(acc, pairs[:, 1], products)
            product = acc * np.array(layer["scale"], dtype=np.int64)
            shift = layer["shift"]
            if shift:
                rounded = np.sign(product) * ((np.abs(product) + (1 << (shift - 1))) >> shift)
            else:
                rounded = product
            values = np.clip(rounded, 0 if layer["relu"] else -128, 127).astype(np.int64) & 0xFF
            for row in values:
                results.append(sum(int(v) << (8 * c) for c, v in enumerate(row)))
    return results


# BROKEN VARIANTS

def requantize_half_even(acc, scale, shift):
    value = round(Fraction(acc * scale, 1 << shift))
    return max(-128, min(127, value))


def requantize_truncating(acc, scale, shift):
    return max(-128, min(127, (acc * scale) >> shift))


def requantize_relu_sign_bit(acc, scale, shift, relu=False):
    value = sm.requantize(acc, scale, shift)
    return value & 0x7F if relu else value


def requantize_relu_saturated_only(acc, scale, shift, relu=False):
    value = sm.requantize(acc, scale, shift)
    return 0 if relu and value == -128 else value


def requantize_relu_inverted(acc, scale, shift, relu=False):
    return sm.requantize(acc, scale, shift, not relu)


def grouping_without_banks(counts, pad_limit, skip_bank_conflicts=True):
    order = sorted((k for k in range(27) if counts[k]), key=lambda k: (-counts[k], k))
    groups = []
    while order:
        leader = order.pop(0)
        members = [leader] + [k for k in order if counts[leader] - counts[k] <= pad_limit][:3]
        order = [k for k in order if k not in members]
        groups.append(members)
    return groups


def accumulate_unsigned(features, weights, pairs, channels, out_voxels, cols):
    acc = [[0] * cols for _ in range(out_voxels)]
    for in_voxel, out_voxel, offset in pairs:
        for channel in range(channels):
            feature = sm.byte_of(features[in_voxel * (channels // 8) + channel // 8], channel % 8)
            for column in range(cols):
                acc[out_voxel][column] += feature * sm.signed8(sm.byte_of(weights[(offset, channel)], column))
    return acc


class ModelWithoutRangeCheck(sm.ScuModel):
    def _pair_beat(self, tile, data):
        saved = tile.out_voxels
        tile.out_voxels = 1 << 10
        super()._pair_beat(tile, data)
        tile.out_voxels = saved


class ModelKeepingAllGroups(sm.ScuModel):
    def _tile_beat(self, kind, group_tag, data):
        super()._tile_beat(kind, self.loading.group if kind == sm.TAG_WEIGHTS else group_tag, data)


class ModelIgnoringWeightValidity(sm.ScuModel):
    def _header(self, data):
        self.weights_valid = True
        super()._header(data)


class ModelWithPendingRelu(sm.ScuModel):
    def _end(self, tile):
        saved = self.layer["relu"]
        self.layer["relu"] = self.pending["relu"]
        super()._end(tile)
        self.layer["relu"] = saved


class ModelWithoutReluReadBack(sm.ScuModel):
    def read(self, address):
        return super().read(address) & ~sm.SHIFT_RELU if address == sm.SHIFT else super().read(address)


class ModelWithoutTimingGuard(sm.ScuModel):
    def _busy(self, tile):
        try:
            return super()._busy(tile)
        except sm.ModelError:
            return ""


# TESTS

class ModelChecks(unittest.TestCase):
    def test_requantize(self):
        check_requantize(sm.requantize)

    def test_relu(self):
        check_relu(sm.requantize)

    def test_relu_layers(self):
        check_relu_layers(sm.ScuModel)

    def test_grouping(self):
        check_grouping(sm.group_offsets)

    def test_accumulate(self):
        check_accumulate(sm.accumulate)

    def test_hand_tile(self):
        check_hand_tile(sm.ScuModel)

    def test_malformed(self):
        check_malformed(sm.ScuModel)

    def test_drop_rules(self):
        check_drop_rules(sm.ScuModel)

    def test_timing_guard(self):
        check_timing_guard(sm.ScuModel)


class ChecksCatchFaults(unittest.TestCase):
    def test_requantize_faults(self):
        for broken in (requantize_half_even, requantize_truncating):
            with self.assertRaises(AssertionError):
                check_requantize(broken)

    def test_relu_faults(self):
        for broken in (requantize_relu_sign_bit, requantize_relu_saturated_only, requantize_relu_inverted):
            with self.assertRaises(AssertionError):
                check_relu(broken)
        for broken in (ModelWithPendingRelu, ModelWithoutReluReadBack):
            with self.assertRaises(AssertionError):
                check_relu_layers(broken)

    def test_grouping_fault(self):
        with self.assertRaises(AssertionError):
            check_grouping(grouping_without_banks)

    def test_accumulate_fault(self):
        with self.assertRaises(AssertionError):
            check_accumulate(accumulate_unsigned)

    def test_tile_faults(self):
        with self.assertRaises(AssertionError):
            check_hand_tile(ModelKeepingAllGroups)
        with self.assertRaises(AssertionError):
            check_malformed(ModelWithoutRangeCheck)
        with self.assertRaises(AssertionError):
            check_drop_rules(ModelIgnoringWeightValidity)
        with self.assertRaises(AssertionError):
            check_timing_guard(ModelWithoutTimingGuard)


ACCEPTED_CASES = ("chan8", "chan16", "chan24", "chan32", "largest", "scatter", "workload", "reset_base", "groups",
                  "relu8", "relu32")


def check_case_results(name, expected=None):
    folder = ROOT / "tests" / "cases"
    commands = read_hex(folder / f"{name}.stim.hex")
    expected = read_hex(folder / f"{name}.res.hex") if expected is None else expected
    meta = read_hex(folder / f"{name}.meta.hex")
    assert meta[0] == len(commands) and meta[1] == len(expected), f"{name}: meta {meta}"
    got = decode_results(commands)
    assert len(got) == len(expected), f"{name}: {len(got)} results, {len(expected)} expected"
    for index, (mine, theirs) in enumerate(zip(got, expected)):
        assert mine == theirs, f"{name}: result {index} is {mine:016x}, the file has {theirs:016x}"


class CaseFiles(unittest.TestCase):
    def test_results_decoded_independently(self):
        for name in ACCEPTED_CASES:
            with self.subTest(case=name):
                check_case_results(name)

    def test_decoder_catches_a_wrong_result(self):
        expected = read_hex(ROOT / "tests" / "cases" / "chan32.res.hex")
        expected[300] ^= 1 << 9
        with self.assertRaises(AssertionError):
            check_case_results("chan32", expected)

    def test_decoder_catches_an_unclamped_result(self):
        # the first result of relu8 drains with RELU, so no byte of it is negative
        expected = read_hex(ROOT / "tests" / "cases" / "relu8.res.hex")
        column = next(c for c in range(6) if (expected[0] >> (8 * c)) & 0xFF == 0)
        expected[0] |= 0xFB << (8 * column)
        with self.assertRaises(AssertionError):
            check_case_results("relu8", expected)

    def test_cases_are_current(self):
        committed = ROOT / "tests" / "cases"
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(ROOT / "tests" / "gen_cases.py"), "--out", folder],
                           check=True, capture_output=True)
            names = sorted(p.name for p in pathlib.Path(folder).iterdir())
            self.assertEqual(names, sorted(p.name for p in committed.glob("*.hex")))
            match, mismatch, errors = filecmp.cmpfiles(folder, committed, names, shallow=False)
            self.assertEqual((mismatch, errors), ([], []))


if __name__ == "__main__":
    unittest.main()
