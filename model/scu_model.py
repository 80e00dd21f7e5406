import math
from dataclasses import dataclass, field

# CHAIN TAGS
TAG_HEADER = 0
TAG_COUNTS = 1
TAG_WEIGHTS = 2
TAG_FEATURES = 3
TAG_PAIRS = 4
TAG_END = 5

# COMPLETION CAUSES
DONE = 0
DROPPED = 1
MALFORMED = 2

# REGISTER MAP
INFO = 0x000
GROUP = 0x004
PAD_LIMIT = 0x008
SHIFT = 0x00C
STATUS = 0x010
COMPUTE_CYCLES = 0x014
SLOTS = 0x018
SCALE0 = 0x020
IRQ_STATUS = 0x040
IRQ_ENABLE = 0x044
COMPLETIONS = 0x048

SHIFT_RELU = 1 << 8                  # RELU bit of SHIFT

MAP_REVISION = 2
OFFSETS = 27
MAX_ROWS = 512
MAX_PAIRS = 1536
MAX_VOXELS = 512
CHANNEL_COUNTS = (8, 16, 24, 32)

# Results may still be accepted for a few cycles after the bench sees a
# WAIT_RESULTS count and before a READY 0 that follows takes effect.
READY_SLACK = 4


class ModelError(Exception):
    """The stimulus leaves the specification, or its outcome is not certain."""


# ARITHMETIC

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def byte_of(word, index):
    return (word >> (8 * index)) & 0xFF


def requantize(acc, scale, shift, relu=False):
    """saturate(round(acc x scale / 2^shift)), ties away from zero, and
    max(0, that) with relu."""
    if not 0 <= scale < (1 << 16) or not 0 <= shift < 64:
        raise ModelError(f"scale {scale} or shift {shift} out of range")
    product = wrap32(acc) * scale
    if shift == 0:
        rounded = product
    else:
        half = 1 << (shift - 1)
        if product >= 0:
            rounded = (product + half) >> shift
        else:
            rounded = -((-product + half) >> shift)
    value = max(-128, min(127, rounded))
    return max(0, value) if relu else value


def result_word(accs, scales, shift, cols, relu=False):
    word = 0
    for column in range(cols):
        value = requantize(accs[column], scales[column], shift, relu)
        word |= (value & 0xFF) << (8 * column)
    return word


def accumulate(features, weights, pairs, channels, out_voxels, cols):
    """INT32 accumulators, acc[o][c], of one tile.

    features: list of 64-bit rows; weights: dict (offset, channel) -> word;
    pairs: list of (input voxel, output voxel, offset)."""
    blocks = channels // 8
    acc = [[0] * cols for _ in range(out_voxels)]
    for in_voxel, out_voxel, offset in pairs:
        row_sums = acc[out_voxel]
        for channel in range(channels):
            row = features[in_voxel * blocks + channel // 8]
            feature = signed8(byte_of(row, channel % 8))
            if feature == 0:
                continue
            word = weights[(offset, channel)]
            for column in range(cols):
                row_sums[column] += feature * signed8(byte_of(word, column))
    return [[wrap32(value) for value in row] for row in acc]


# GROUPING

def group_offsets(counts, pad_limit, skip_bank_conflicts=True):
    """Groups of offsets, slot k of each group first to last.

    Offsets are sorted by count, largest first and ties by lower offset,
    without the zero counts. The first unplaced offset opens a group, and the
    later unplaced offsets in sorted order are tried in turn. One joins when
    the group has fewer than four, no member in its bank (offset mod 4) and
    the leader's count exceeds its own by at most pad_limit. With
    skip_bank_conflicts False, the search stops at the first offset that fails.
    """
    order = sorted((k for k in range(len(counts)) if counts[k] > 0),
                   key=lambda k: (-counts[k], k))
    placed = set()
    groups = []
    for leader in order:
        if leader in placed:
            continue
        members = [leader]
        placed.add(leader)
        for candidate in order:
            if len(members) == 4:
                break
            if candidate in placed:
                continue
            fits = (all(candidate % 4 != m % 4 for m in members)
                    and counts[leader] - counts[candidate] <= pad_limit)
            if fits:
                members.append(candidate)
                placed.add(candidate)
            elif not skip_bank_conflicts:
                break
        groups.append(members)
    return groups


def slice0_slots(counts, groups):
    return sum(counts[members[0]] for members in groups)


# TILE STATE

@dataclass
class Tile:
    number: int                      # header number in the case, from 0
    channels: int
    rows: int
    out_voxels: int
    layer_first: bool
    group: int
    header_time: int
    counts: list = field(default_factory=list)
    weight_words: list = field(default_factory=list)
    features: list = field(default_factory=list)
    lanes: list = field(default_factory=list)
    stage: int = TAG_COUNTS          # kind of the last beat taken
    short_pair_beat: bool = False
    malformed: str = ""
    # filled in at the end beat of a well-formed tile
    groups: list = field(default_factory=list)
    slots: int = 0
    slots_min: int = 0
    end_time: int = 0
    end_epoch: int = 0
    first_result: int = 0
    results: int = 0
    estimate: dict = field(default_factory=dict)
    acc: list = field(default_factory=list)
    requant: tuple = ()

    def flag(self, reason):
        if not self.malformed:
            self.malformed = reason


class ScuModel:
    """Port-level model, driven one command of the test-case format at a time.

    Timing-dependent outcomes are decided only where they are certain from
    the stimulus. Chain cycles are counted exactly between register accesses
    and waits, and a header whose outcome could go either way raises
    ModelError, so that the generator places it elsewhere."""

    def __init__(self, cols=6):
        if not 1 <= cols <= 8:
            raise ModelError("COLS must be 1 to 8")
        self.cols = cols

        # core registers and state
        self.group = 0
        self.pending = {"pad_limit": 0, "shift": 0, "relu": 0, "scale": [0] * cols}
        self.layer = {"pad_limit": 0, "shift": 0, "relu": 0, "scale": [0] * cols}
        self.weights = {}
        self.weights_valid = False
        self.loading = None
        self.headers = 0
        self.last_computed = None    # last well-formed tile with N > 0
        self.last_with_slots = None  # last computed tile with pairs
        self.pairless_after = False

        # fabric registers
        self.irq_status = 0
        self.irq_enable = 0
        self.completion_counts = [0, 0, 0]
        self.completion_log = []

        # results and their acceptance
        self.results = []
        self.result_tile = []
        self.drain_tiles = []        # tiles whose done waits on results
        self.ready = 1
        self.accepted_low = 0
        self.accepted_high = math.inf
        self.completions_seen = 0    # log entries at the last CHECK_COMPLETIONS
        self.tile_by_number = {}
        self.synced = True           # no chain cycle since the last wait

        # chain time, exact within an epoch
        self.time = 0
        self.epoch = 0
        self.last_header_time = None

        self.estimator = Estimator(self)

    # TIME

    def _advance(self, cycles):
        self.time += cycles
        if cycles:
            self.synced = False
        self.estimator.advance(cycles)

    def _unknown_delay(self):
        self.time += 1
        self.epoch += 1
        self.synced = False

    def _elapsed_high(self, time, epoch):
        return self.time - time if epoch == self.epoch else math.inf

    # CHAIN

    def idle(self, cycles):
        self._advance(cycles)

    def beat(self, valid, tag, data):
        if valid:
            kind = (tag >> 5) & 7
            if kind == TAG_HEADER:
                self._header(data)
            elif self.loading is not None and kind <= TAG_END:
                self._tile_beat(kind, tag & 0x1F, data)
        self._advance(1)

    def _completion(self, cause, tile_number, reason=""):
        self.completion_counts[cause] += 1
        self.irq_status |= 1 << cause
        self.completion_log.append((tile_number, cause, reason))

    def _busy(self, tile):
        """Why a header now would find tile between its end beat and the end
        of its compute, "" where it certainly would not, else ModelError."""
        if self.accepted_low > tile.first_result:
            return ""
        if self._elapsed_high(tile.end_time, tile.end_epoch) < tile.channels * tile.slots_min:
            return "during compute"
        for earlier in self.drain_tiles:
            if earlier.number < tile.number and self.accepted_high < earlier.first_result + earlier.results:
                return "while a loaded tile waits for a drain"
        raise ModelError(f"header at {self.time}: compute of tile {tile.number} may or may not have finished")

    def _header(self, data):
        if self.last_header_time is not None and self.time - self.last_header_time < 64:
            raise ModelError(f"header at {self.time} within 64 cycles of the previous one")
        self.last_header_time = self.time
        number = self.headers
        self.headers += 1

        channels = data & 0x3F
        rows = (data >> 16) & 0x3FF
        out_voxels = (data >> 32) & 0x3FF
        layer_first = bool((data >> 48) & 1)

        if self.loading is not None:
            self._completion(MALFORMED, self.loading.number, "cut short by a header")
            self.loading = None
        else:
            busy = self._busy(self.last_computed) if self.last_computed is not None else ""
            if busy:
                self._completion(DROPPED, number, busy)
                if layer_first:
                    self.weights_valid = False
                return

        if not layer_first and not self.weights_valid:
            self._completion(DROPPED, number, "weights invalid")
            return

        if layer_first:
            self.weights_valid = False
            self.weights = {}
            self.layer = {"pad_limit": self.pending["pad_limit"],
                          "shift": self.pending["shift"],
                          "relu": self.pending["relu"],
                          "scale": list(self.pending["scale"])}

        tile = Tile(number, channels, rows, out_voxels, layer_first, self.group, self.time)
        if channels not in CHANNEL_COUNTS:
            tile.flag("channel count")
        if rows > MAX_ROWS:
            tile.flag("rows above 512")
        if out_voxels > MAX_VOXELS:
            tile.flag("output voxels above 512")
        self.loading = tile

    def _tile_beat(self, kind, group_tag, data):
        tile = self.loading
        if kind == TAG_END:
            self._end(tile)
            return

        if kind == TAG_COUNTS:
            if tile.stage != TAG_COUNTS or len(tile.counts) == 28:
                tile.flag("counts beat out of order")
                return
            for lane in range(4):
                tile.counts.append((data >> (16 * lane)) & 0xFFFF)
            if len(tile.counts) == 28:
                if tile.counts[27] != 0:
                    tile.flag("count of offset 27")
                if sum(tile.counts) > MAX_PAIRS:
                    tile.flag("counts above 1,536")
            return

        if len(tile.counts) < 28 or kind < tile.stage:
            tile.flag(f"beat kind {kind} out of order")
            return
        tile.stage = kind

        if kind == TAG_WEIGHTS:
            if not tile.layer_first:
                tile.flag("weights in a tile that is not layer-first")
            elif group_tag == tile.group:
                tile.weight_words.append(data)
        elif kind == TAG_FEATURES:
            tile.features.append(data)
        elif kind == TAG_PAIRS:
            self._pair_beat(tile, data)

    def _pair_beat(self, tile, data):
        if tile.short_pair_beat:
            tile.flag("pair beat after a short one")
        valid = [(data >> (21 * lane + 20)) & 1 for lane in range(3)]
        if valid not in ([1, 0, 0], [1, 1, 0], [1, 1, 1]):
            tile.flag("pair beat lanes " + "".join(map(str, valid)))
            return
        if sum(valid) < 3:
            tile.short_pair_beat = True
        for lane in range(sum(valid)):
            field_value = (data >> (21 * lane)) & 0x1FFFFF
            in_voxel = field_value & 0x1FF
            out_voxel = (field_value >> 9) & 0x1FF
            tile.lanes.append((in_voxel, out_voxel))
            if tile.channels in CHANNEL_COUNTS:
                if (in_voxel + 1) * (tile.channels // 8) > tile.rows:
                    tile.flag("input voxel beyond the rows")
            if out_voxel >= tile.out_voxels:
                tile.flag("output voxel at or above N")

    def _end(self, tile):
        self.loading = None
        if len(tile.counts) < 28:
            tile.flag("end before the counts")
        if tile.layer_first and len(tile.weight_words) != OFFSETS * tile.channels:
            tile.flag(f"{len(tile.weight_words)} weight words")
        if len(tile.features) != tile.rows:
            tile.flag(f"{len(tile.features)} feature beats for {tile.rows} rows")
        if not tile.malformed and sum(tile.counts) != len(tile.lanes):
            tile.flag("counts and valid lanes differ")
        if tile.malformed:
            self._completion(MALFORMED, tile.number, tile.malformed)
            return

        if tile.layer_first:
            for index, word in enumerate(tile.weight_words):
                self.weights[(index // tile.channels, index % tile.channels)] = word
            self.weights_valid = True

        if tile.out_voxels == 0:
            self._completion(DONE, tile.number, "no output voxels")
            return

        pairs = []
        position = 0
        for offset in range(OFFSETS):
            for _ in range(tile.counts[offset]):
                in_voxel, out_voxel = tile.lanes[position]
                pairs.append((in_voxel, out_voxel, offset))
                position += 1
        for offset in {p[2] for p in pairs}:
            for channel in range(tile.channels):
                if (offset, channel) not in self.weights:
                    raise ModelError(f"tile {tile.number}: no weight for offset {offset} channel {channel}")

        acc = accumulate(tile.features, self.weights, pairs, tile.channels, tile.out_voxels, self.cols)
        tile.groups = group_offsets(tile.counts, self.layer["pad_limit"])
        tile.slots = slice0_slots(tile.counts, tile.groups)
        other = group_offsets(tile.counts, self.layer["pad_limit"], skip_bank_conflicts=False)
        tile.slots_min = min(tile.slots, slice0_slots(tile.counts, other))
        tile.end_time = self.time
        tile.end_epoch = self.epoch
        tile.first_result = len(self.results)
        tile.results = tile.out_voxels
        self.tile_by_number[tile.number] = tile

        # Nothing changes the layer copy between this end beat and the drain,
        # because the next header is accepted only after the drain has begun.
        tile.acc = acc
        tile.requant = (list(self.layer["scale"]), self.layer["shift"], self.layer["relu"])
        for row in acc:
            self.results.append(result_word(row, self.layer["scale"], self.layer["shift"], self.cols,
                                            self.layer["relu"]))
            self.result_tile.append(tile.number)
        self.drain_tiles.append(tile)
        self.last_computed = tile
        if pairs:
            self.last_with_slots = tile
            self.pairless_after = False
        else:
            self.pairless_after = True
        self.estimator.tile_ended(tile)

    # RESULTS

    def set_ready(self, policy):
        if policy not in (0, 1, 2):
            raise ModelError("READY policy must be 0, 1 or 2")
        self.estimator.set_ready(policy)
        if policy == 0 and self.ready != 0:
            self.accepted_high = self.accepted_low + READY_SLACK if self.synced else math.inf
        elif policy != 0:
            self.accepted_high = math.inf
        self.ready = policy

    def wait_results(self, count):
        if count > len(self.results):
            raise ModelError(f"waiting for {count} results with {len(self.results)} expected")
        if count > self.accepted_high:
            raise ModelError(f"waiting for {count} results while res_ready is held low")
        self.estimator.wait_results(count)
        self.accepted_low = max(self.accepted_low, count)
        self._unknown_delay()
        self.synced = True
        self._retire_drained()

    def _retire_drained(self):
        for tile in list(self.drain_tiles):
            if self.accepted_low >= tile.first_result + tile.results:
                self._completion(DONE, tile.number, "drained")
                self.drain_tiles.remove(tile)

    def _pending_done(self):
        """Tiles whose done completion is certain to come without more stimulus."""
        certain = []
        for tile in self.drain_tiles:
            last = tile.first_result + tile.results
            if self.ready != 0:
                certain.append(tile)
            elif self.accepted_high >= last:
                raise ModelError(f"tile {tile.number} may or may not drain with res_ready low")
        return certain

    def expected_completions(self):
        counts = list(self.completion_counts)
        counts[DONE] += len(self._pending_done())
        return (counts[MALFORMED] % 256) << 16 | (counts[DROPPED] % 256) << 8 | counts[DONE] % 256

    def check_completions(self):
        value = self.expected_completions()
        pending = self._pending_done()
        if pending:
            last = max(t.first_result + t.results for t in pending)
            self.estimator.wait_results(last)
            self.accepted_low = max(self.accepted_low, last)
            self._retire_drained()
        self.estimator.register_access(fabric=True, polls=4)
        self._unknown_delay()
        self.completions_seen = len(self.completion_log)
        return value

    def _settled(self):
        if self.loading is not None or len(self.completion_log) != self.completions_seen:
            return False
        if self.ready != 0:
            return not self.drain_tiles
        return all(self.accepted_high < t.first_result + t.results for t in self.drain_tiles)

    def idle_certain(self):
        return self.loading is None and not self.drain_tiles and self.accepted_low >= len(self.results)

    def finish(self):
        if self.accepted_low < len(self.results):
            if self.ready == 0:
                raise ModelError("case ends with results held by res_ready low")
            self.estimator.wait_results(len(self.results))
            self.accepted_low = len(self.results)
            self._retire_drained()
        self.audit()
        return self.estimator.time

    def audit(self):
        """Every header has exactly one completion, but a tile still loading."""
        numbers = [entry[0] for entry in self.completion_log]
        if len(numbers) != len(set(numbers)):
            raise ModelError("a header has two completions")
        open_tiles = {self.loading.number} if self.loading is not None else set()
        if set(numbers) | open_tiles != set(range(self.headers)):
            raise ModelError("a header has no completion")

    # REGISTERS

    def write(self, address, data):
        core = address < 0x040
        self.estimator.register_access(fabric=not core)
        self._unknown_delay()
        if address == GROUP:
            self.group = data & 0x1F
        elif address == PAD_LIMIT:
            self.pending["pad_limit"] = data & 0x7FF
        elif address == SHIFT:
            self.pending["shift"] = data & 0x3F
            self.pending["relu"] = int(bool(data & SHIFT_RELU))
        elif SCALE0 <= address < SCALE0 + 32 and address % 4 == 0:
            column = (address - SCALE0) // 4
            if column < self.cols:
                self.pending["scale"][column] = data & 0xFFFF
        elif address == IRQ_STATUS:
            if data & 7 and not self._settled():
                raise ModelError("IRQ_STATUS cleared while a completion may be crossing")
            self.irq_status &= ~data & 7
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 7
        elif address in (INFO, STATUS, COMPUTE_CYCLES, SLOTS, COMPLETIONS):
            pass
        else:
            raise ModelError(f"write to 0x{address:03x} gives ERROR; the bench covers it")

    def read(self, address):
        core = address < 0x040
        self.estimator.register_access(fabric=not core)
        self._unknown_delay()
        if address == INFO:
            return MAP_REVISION << 8 | self.cols
        if address == GROUP:
            return self.group
        if address == PAD_LIMIT:
            return self.pending["pad_limit"]
        if address == SHIFT:
            return self.pending["relu"] * SHIFT_RELU | self.pending["shift"]
        if SCALE0 <= address < SCALE0 + 32 and address % 4 == 0:
            column = (address - SCALE0) // 4
            return self.pending["scale"][column] if column < self.cols else 0
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address in (IRQ_STATUS, COMPLETIONS):
            if not self._settled():
                raise ModelError(f"read of 0x{address:03x} while a completion may be crossing")
            if address == IRQ_STATUS:
                return self.irq_status
            return self.expected_completions()
        if address in (STATUS, COMPUTE_CYCLES, SLOTS):
            if not self.idle_certain():
                raise ModelError(f"read of 0x{address:03x} while a tile may be in flight")
            if address == STATUS:
                return int(self.weights_valid) << 5
            if self.pairless_after:
                raise ModelError("slot counters after a tile without pairs are not specified")
            tile = self.last_with_slots
            if tile is None:
                return 0
            if address == SLOTS:
                return tile.slots & 0xFFFF
            return (tile.channels * (tile.slots - 1)) & 0xFFFFFF
        raise ModelError(f"read of 0x{address:03x} gives ERROR; the bench covers it")


class Estimator:
    """Rough cycle count of a case, for sizing only.

    Assumed: 30 cycles of grouping after the end beat, 20 of pipeline after
    the last slot, a result every COLS/2 cycles, core register accesses of
    24 cycles and fabric ones of 6."""

    def __init__(self, model):
        self.model = model
        self.time = 0
        self.ready = 1
        self.ready_since = 0
        self.accepted = 0
        self.last_accept = 0
        self.result_times = []
        self.drain_free = 0

    def advance(self, cycles):
        self.time += cycles

    def set_ready(self, policy):
        self._accept_until(self.time)
        self.ready = policy
        self.ready_since = self.time

    def tile_ended(self, tile):
        tile.estimate = {"end": self.time}

    def _result_available(self, index):
        model = self.model
        tile = model.tile_by_number[model.result_tile[index]]
        est = tile.estimate
        if "drain" not in est:
            start = max(est["end"] + 30, self.drain_free)
            est["compute_start"] = start
            est["compute_end"] = start + tile.channels * tile.slots + 20
            est["drain"] = est["compute_end"]
        position = index - tile.first_result
        return est["drain"] + 4 + (position // 2 + 1) * self.model.cols

    def _accept_until(self, limit):
        while self.accepted < len(self.model.results) and self.ready != 0:
            available = self._result_available(self.accepted)
            when = max(available, self.last_accept + 1, self.ready_since)
            if self.ready == 2:
                when += 1
            if when > limit:
                return
            self.last_accept = when
            self.accepted += 1
            index = self.accepted - 1
            tile_number = self.model.result_tile[index]
            if index + 1 == len(self.model.result_tile) or self.model.result_tile[index + 1] != tile_number:
                self.drain_free = when + 1

    def wait_results(self, count):
        self._accept_until(self.time)
        if self.accepted < count:
            self._accept_until(math.inf if self.ready else self.time)
            if self.accepted < count:
                raise ModelError("wait for results that res_ready low holds back")
            self.time = max(self.time, self.last_accept + 2)

    def register_access(self, fabric, polls=1):
        self._accept_until(self.time)
        self.time += (6 if fabric else 24) * polls
