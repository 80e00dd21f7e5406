#!/usr/bin/env python3
import argparse
import bisect
import multiprocessing
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy

# CHAIN BEATS
HEADER, COUNTS, WEIGHTS, FEATURES, PAIRS, END = range(6)
CHANNEL_COUNTS = (8, 16, 24, 32)
MAX_ROWS = 512
MAX_VOXELS = 512
MAX_PAIRS = 1536
OFFSETS = 27

# TIMING IN CLK EDGES
RESULT_DELAY = 18        # compute done to the first sample of res_valid
ZEROING_LAST = 260       # last zeroing write after the release
RESET_TAIL = 1           # last edge of a core reset after its release
GROUPING_COUNTS = 7      # counts beats that the grouping gate follows

# REGISTERS
GROUP_ADDRESS = 0x004
CORE_REGISTERS = {0x004, 0x008, 0x00C, 0x010, 0x014, 0x018} | {0x020 + 4 * column for column in range(8)}

SHOWN = 5
BENCH_PASS = "BENCH PASS"


class CheckError(Exception):
    pass


# EDGE SETS
# Sorted, merged lists of [first, last] spans of edge numbers.

def merge(spans):
    merged = []
    for first, last in sorted(span for span in spans if span[0] <= span[1]):
        if merged and first <= merged[-1][1] + 1:
            merged[-1][1] = max(merged[-1][1], last)
        else:
            merged.append([first, last])
    return merged


def size(spans):
    return sum(last - first + 1 for first, last in spans)


# TABLE
# Each gate's row names its clock, clk or the gate whose output feeds it,
# and lists terms EVENT[:FROM[:TO]]. For an event at one edge the offsets
# give the span of edges around it, and for a window (compute, drain, an
# access in flight) they move its first and its last edge. A leading ?
# marks edges that the gate may pass without having to.
POINT_EVENTS = {"beat", "counts", "grouping", "release", "result", "head", "read", "write"}
WINDOW_EVENTS = {"compute", "drain", "access"}
INDEXED_EVENTS = {"result", "head", "read", "write"}


@dataclass
class Term:
    event: str
    start: int
    end: int
    allowed: bool


@dataclass
class Row:
    gate: str
    clock: str
    opens_in_reset: bool
    terms: list


def parse_offset(text, where):
    if not re.fullmatch(r"[+-]?\d+", text):
        raise CheckError(f"{where}: offset {text!r} cannot be read")
    return int(text)


def read_table(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["gate", "clock", "reset", "passes"]:
        raise CheckError(f"{path}: the first line is not the header gate, clock, reset, passes")
    places = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        where = f"{path}, line {number}"
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1] or fields[2] not in ("open", "kept"):
            raise CheckError(f"{where}: cannot be read")
        templates = []
        for word in fields[3].split():
            match = re.fullmatch(r"(\?)?([a-z]+)(\[[sb]\])?(?::([^:]+))?(?::([^:]+))?", word)
            if not match:
                raise CheckError(f"{where}: term {word!r} cannot be read")
            start = parse_offset(match.group(4), where) if match.group(4) else 0
            end = parse_offset(match.group(5), where) if match.group(5) else start
            templates.append((match.group(2), match.group(3) or "", start, end, bool(match.group(1))))
        for event, index, _, _, _ in templates:
            if event not in POINT_EVENTS | WINDOW_EVENTS:
                raise CheckError(f"{where}: unknown event {event!r}")
            if bool(index) != (event in INDEXED_EVENTS):
                raise CheckError(f"{where}: event {event!r} with index {index!r}")
        count = 4 if "[s]" in fields[0] else 2 if "[b]" in fields[0] else 1
        letter = "s" if "[s]" in fields[0] else "b"
        for unit in range(count):
            gate = fields[0].replace(f"[{letter}]", f"[{unit}]")
            terms = [Term(event + (f"[{unit}]" if index else ""), start, end, allowed)
                     for event, index, start, end, allowed in templates]
            rows.append(Row(gate, fields[1].replace(f"[{letter}]", f"[{unit}]"), fields[2] == "open", terms))
            places.append(where)
    names = [row.gate for row in rows]
    if len(set(names)) != len(names):
        raise CheckError(f"{path}: a gate is listed twice")
    for row, where in zip(rows, places):
        if row.clock != "clk" and (row.clock not in names or row.clock == row.gate):
            raise CheckError(f"{where}: the clock {row.clock} of {row.gate} is neither clk nor another gate "
                             f"of the table")
    return rows



# TRACES

@dataclass
class Trace:
    path: Path
    gates: dict = field(default_factory=dict)       # id: name
    spans: dict = field(default_factory=dict)       # id: spans
    clock_spans: dict = field(default_factory=dict)  # id: spans of the edges on which CLK rises
    unknown: dict = field(default_factory=dict)     # id: edges passed with GCLK unknown
    gate_ends: dict = field(default_factory=dict)   # id: (edges, passes, strays, clocks, clock strays)
    port_end: int = -1
    event_end: int = -1
    beats: list = field(default_factory=list)       # (edge, tag, data), tag None where unknown
    results_port: list = field(default_factory=list)  # (edge, valid, ready)
    resets: list = field(default_factory=list)      # (edge, value)
    pin_changes: list = field(default_factory=list)  # (value, edges, at an edge)
    fabric: list = field(default_factory=list)      # (value, edges) at each change of hresetn
    accesses: list = field(default_factory=list)    # (first, last, address, write, size, response, data)
    scans: list = field(default_factory=list)
    starts: list = field(default_factory=list)      # (edge, value)
    results: list = field(default_factory=list)     # (edge, slice, value, rising, voxel)
    memories: list = field(default_factory=list)    # (edge, bank, enable, write, row)
    port_lines: list = field(default_factory=list)  # (edge, line)


def gate_name(path):
    parts = path.replace("\\", "").replace(" ", "").split(".", 2)
    if len(parts) < 3 or not parts[2].endswith(".u_gate_edges"):
        raise ValueError(path)
    name = parts[2][:-len(".u_gate_edges")]
    return name[:-len(".u_icg")] if name.endswith(".u_icg") else name


def read_trace(path, engine):
    trace = Trace(Path(path))
    if not trace.path.is_file():
        raise CheckError(f"{path} is missing")
    ports = trace.port_lines
    for line_number, line in enumerate(trace.path.read_text(errors="replace").splitlines(), start=1):
        words = line.split()
        kind = words[0] if words else ""
        count = len(words)
        try:
            if kind == "P" and count == 4:
                trace.spans.setdefault(int(words[1]), []).append([int(words[2]), int(words[3])])
            elif kind == "C" and count == 4:
                trace.clock_spans.setdefault(int(words[1]), []).append([int(words[2]), int(words[3])])
            elif kind == "ACC" and count == 6:
                if engine:
                    row = int(words[5]) if words[5].isdigit() else None
                    trace.memories.append((int(words[1]), int(words[2]), words[3], words[4], row))
            elif kind == "RESULT" and count == 6:
                if engine:
                    voxel = int(words[5]) if words[5].isdigit() else None
                    trace.results.append((int(words[1]), int(words[2]), words[3], words[4] == "1", voxel))
            elif kind == "BEAT" and count == 4:
                trace.beats.append((int(words[1]), int(words[2], 16), int(words[3], 16)))
                ports.append((int(words[1]), line))
            elif kind == "BEAT" and count == 3 and words[2] == "x":
                trace.beats.append((int(words[1]), None, None))
                ports.append((int(words[1]), line))
            elif kind == "RES" and count == 4:
                trace.results_port.append((int(words[1]), words[2], words[3]))
                ports.append((int(words[1]), line))
            elif kind == "START" and count == 3:
                if engine:
                    trace.starts.append((int(words[1]), words[2]))
            elif kind == "ACCESS" and count == 8:
                trace.accesses.append((int(words[1]), int(words[2]), int(words[3], 16), words[4], int(words[5]),
                                       words[6], words[7]))
                ports.append((int(words[2]), line))
            elif kind == "U" and count == 3:
                trace.unknown.setdefault(int(words[1]), []).append(int(words[2]))
            elif kind == "GATE" and count == 3:
                trace.gates[int(words[1])] = gate_name(words[2])
            elif kind == "RST" and count == 3:
                trace.resets.append((int(words[1]), words[2]))
                ports.append((int(words[1]), line))
            elif kind == "RSTN" and count == 4:
                trace.pin_changes.append((words[1], int(words[2]), words[3] == "1"))
            elif kind == "FABRIC" and count == 3:
                trace.fabric.append((words[1], int(words[2])))
                ports.append((int(words[2]), line))
            elif kind == "SCAN" and count == 3:
                trace.scans.append(int(words[1]))
                ports.append((int(words[1]), line))
            elif kind == "END" and count == 8 and words[1] == "GATE":
                trace.gate_ends[int(words[2])] = tuple(int(word) for word in words[3:])
            elif kind == "END" and count == 3 and words[1] == "PORTS":
                trace.port_end = int(words[2])
            elif kind == "END" and count == 3 and words[1] == "EVENTS":
                trace.event_end = int(words[2])
            else:
                raise ValueError(line)
        except ValueError:
            raise CheckError(f"{path}, line {line_number}: cannot be parsed: {line[:80]}")
    if trace.port_end < 0 or (engine and trace.event_end < 0):
        raise CheckError(f"{path} is cut short: no closing line")
    missing = sorted(set(trace.gates) - set(trace.gate_ends))
    if missing:
        raise CheckError(f"{path} is cut short: no closing line for {trace.gates[missing[0]]}")
    for gate, (edges, passes, _, clocks, _) in trace.gate_ends.items():
        if edges != trace.port_end:
            raise CheckError(f"{path}: {trace.gates[gate]} counts {edges} clk edges, the ports {trace.port_end}")
        if passes != size(trace.spans.get(gate, [])) or clocks != size(trace.clock_spans.get(gate, [])):
            raise CheckError(f"{path}: {trace.gates[gate]} lists other edges than it counts")
    if engine and trace.event_end != trace.port_end:
        raise CheckError(f"{path}: the engine counts {trace.event_end} clk edges, the ports {trace.port_end}")
    return trace


def bench_passed(log, own_lines):
    path = Path(log)
    if not path.is_file():
        raise CheckError(f"{log} is missing")
    lines = [line for line in path.read_text(errors="replace").splitlines() if not own_lines.match(line)]
    return bool(lines) and lines[-1] == BENCH_PASS


# CLOCK INPUTS
# A gate whose CLK rises on every clk edge of a run hangs on the root clock.
# The trace does not say which net drives a CLK, so a gate is also given
# every gate whose passed edges are exactly its clock's. A gate below one
# that passes every edge of a run therefore counts as on clk in that run,
# and the gather and slice gates, which pass the same edges, cannot be told
# apart.

def clock_sources(trace):
    every_edge = [[1, trace.port_end]]
    passed = {gate: merge(trace.spans.get(gate, [])) for gate in trace.gates}
    sources = {}
    for gate, name in trace.gates.items():
        clock = merge(trace.clock_spans.get(gate, []))
        found = {trace.gates[other] for other, spans in passed.items() if clock and other != gate and spans == clock}
        if clock == every_edge:
            found.add("clk")
        sources[name] = (found, size(clock))
    return sources


def source_text(found, rises, edges):
    if found:
        return " or ".join(sorted(found, key=lambda name: (name != "clk", name)))
    if not rises:
        return "a clock that never rises on a clk edge"
    return f"a clock that rises on {rises} of {edges} clk edges and is no gate's output"


# RESETS

@dataclass
class Resets:
    windows: list        # [first edge, last edge] of each core reset
    releases: list       # edge 0 of each release, None for a reset that never ends
    unsure: list         # edges that a change of rst_n at the time of an edge leaves open
    last_edge: int

    def __post_init__(self):
        self.firsts = [window[0] for window in self.windows]

    def start_after(self, edge):
        """First edge of the next core reset after edge, or past the run."""
        index = bisect.bisect_right(self.firsts, edge)
        return self.firsts[index] if index < len(self.firsts) else self.last_edge + 1

    def epoch(self, edge):
        return bisect.bisect_right(self.firsts, edge)

    def inside(self, edge):
        index = bisect.bisect_right(self.firsts, edge) - 1
        return index >= 0 and edge <= self.windows[index][1]


def read_resets(trace):
    windows = []
    releases = []
    for edge, value in trace.resets:
        if value == "0" and (not windows or releases[-1] is not None):
            windows.append([edge, trace.port_end])
            releases.append(None)
        elif value == "1" and windows and releases[-1] is None:
            releases[-1] = edge
            windows[-1][1] = min(edge + RESET_TAIL, trace.port_end)
        elif value not in ("0", "1") and windows:
            raise CheckError(f"rst_n is unknown at edge {edge}")
    if not windows:
        raise CheckError("the run has no core reset")
    # rst_n that moves at the time of an edge may or may not be taken by it,
    # so the edges that hang on that one are left open.
    unsure = []
    for value, edge, at_edge in trace.pin_changes:
        if not at_edge or edge < windows[0][0] - 1:
            continue
        if value == "0":
            unsure.append(edge)
        elif value == "1":
            unsure += [edge + 2, edge + 3, edge + ZEROING_LAST + 1]
    return Resets(windows, releases, sorted(set(unsure)), trace.port_end)


# TILES
# The loader's view of the chain, as "Tile phases and completions" gives it,
# far enough to know which counts beats belong to a loading tile and which
# tiles are computed.

@dataclass
class Tile:
    header: int
    channels: int
    rows: int
    voxels: int
    layer_first: bool
    group: int
    counts: list = field(default_factory=list)
    counts_beats: int = 0
    stage: int = COUNTS
    words: int = 0
    features: int = 0
    lanes: int = 0
    short_beat: bool = False
    malformed: str = ""
    end: int = -1
    start: int = -1
    done: int = -1
    drain_end: int = -1

    def flag(self, reason):
        if not self.malformed:
            self.malformed = reason


class Model:
    def __init__(self, trace, resets, engine_trace):
        self.trace = trace
        self.resets = resets
        self.engine = engine_trace
        self.problems = []
        self.cache = {}
        self.counts = []
        self.groupings = []
        self.tiles = []
        self.read_results()
        self.read_starts()
        self.read_tiles()
        self.read_queues()

    def problem(self, text):
        self.problems.append(text)

    def live(self, edge):
        return edge >= self.resets.windows[0][0] and not self.resets.inside(edge)

    # RESULT BEATS
    def read_results(self):
        self.valid_edges = []
        self.taken_edges = []
        for edge, valid, ready in self.trace.results_port:
            if not self.live(edge):
                continue
            if valid != "1" or ready not in ("0", "1"):
                self.problem(f"res_valid or res_ready unknown at edge {edge}")
                continue
            self.valid_edges.append(edge)
            if ready == "1":
                self.taken_edges.append(edge)

    # COMPUTE STARTS
    def read_starts(self):
        self.starts = {}
        for edge, value in self.engine.starts:
            if edge < self.resets.windows[0][0] or self.resets.inside(edge):
                continue
            if value != "1":
                self.problem(f"compute_start unknown at edge {edge}")
                continue
            self.starts.setdefault(self.resets.epoch(edge), []).append(edge)

    def done_after(self, start):
        index = bisect.bisect_right(self.valid_edges, start)
        if index < len(self.valid_edges) and self.valid_edges[index] < self.resets.start_after(start):
            return self.valid_edges[index] - RESULT_DELAY
        return None

    # CHAIN
    def group_at(self, edge):
        """GROUP as the core holds it at a header on edge."""
        value = 0
        epoch = self.resets.epoch(edge)
        for first, last, address, write, access_size, response, data in self.trace.accesses:
            if last >= edge:
                break
            if (address == GROUP_ADDRESS and write == "1" and access_size == 2 and response == "okay"
                    and self.resets.epoch(last) == epoch and not self.resets.inside(last)):
                value = int(data, 16) & 0x1F
        return value

    def read_tiles(self):
        beats = sorted(self.trace.beats)
        tag_at = {edge: tag for edge, tag, _ in beats}
        epoch = -1
        for edge, tag, data in beats:
            if not self.live(edge):
                continue
            if tag is None:
                self.problem(f"cin_valid unknown at edge {edge}")
                continue
            if self.resets.epoch(edge) != epoch:
                epoch = self.resets.epoch(edge)
                release = self.resets.releases[epoch - 1]
                zeroing_end = release + ZEROING_LAST if release is not None else self.resets.last_edge
                loading = None
                weights_valid = False
                waiting = None
                computed = 0
            kind = tag >> 5
            if kind == HEADER:
                layer_first = bool((data >> 48) & 1)
                dropped = False
                if loading is not None:
                    loading.flag("cut short by a header")
                    loading = None
                # A header on the edge of compute done, or of the last
                # zeroing write, is taken, as the bench takes it. The
                # specification leaves that one edge open.
                elif edge < zeroing_end:
                    dropped = True
                elif waiting is not None and (waiting.done < 0 or edge < waiting.done):
                    dropped = True
                if dropped:
                    if layer_first:
                        weights_valid = False
                    continue
                if not layer_first and not weights_valid:
                    continue
                if layer_first:
                    weights_valid = False
                loading = Tile(edge, data & 0x3F, (data >> 16) & 0x3FF, (data >> 32) & 0x3FF, layer_first,
                               self.group_at(edge))
                if loading.channels not in CHANNEL_COUNTS:
                    loading.flag("channel count")
                if loading.rows > MAX_ROWS or loading.voxels > MAX_VOXELS:
                    loading.flag("size")
                continue
            if loading is None or kind > END:
                continue
            if kind == COUNTS:
                loading.counts_beats += 1
                if loading.counts_beats <= GROUPING_COUNTS:
                    self.counts.append(edge)
                following = tag_at.get(edge + 1)
                header_follows = following is not None and following >> 5 == HEADER
                if loading.counts_beats == GROUPING_COUNTS and not header_follows:
                    self.groupings.append(edge)
                self.tile_counts(loading, data)
            elif kind == END:
                tile = loading
                loading = None
                if self.tile_end(tile, edge):
                    if tile.layer_first:
                        weights_valid = True
                    if tile.voxels > 0:
                        self.tiles.append(tile)
                        waiting = tile
                        self.place_compute(tile, epoch, computed)
                        computed += 1
                elif tile.layer_first:
                    weights_valid = False
            else:
                self.tile_data(loading, kind, tag & 0x1F, data)
        for epoch, starts in self.starts.items():
            used = sum(1 for tile in self.tiles if self.resets.epoch(tile.end) == epoch and tile.start >= 0)
            for start in starts[used:]:
                self.problem(f"compute start at edge {start} matches no loaded tile")

    def tile_counts(self, tile, data):
        if tile.stage != COUNTS or len(tile.counts) == OFFSETS + 1:
            tile.flag("counts beat out of order")
            return
        tile.counts += [(data >> (16 * lane)) & 0xFFFF for lane in range(4)]
        if len(tile.counts) == OFFSETS + 1 and (tile.counts[OFFSETS] != 0 or sum(tile.counts) > MAX_PAIRS):
            tile.flag("counts")

    def tile_data(self, tile, kind, group_tag, data):
        if len(tile.counts) < OFFSETS + 1 or kind < tile.stage:
            tile.flag("beat out of order")
            return
        tile.stage = kind
        if kind == WEIGHTS:
            if not tile.layer_first:
                tile.flag("weights in a tile that is not layer-first")
            elif group_tag == tile.group:
                tile.words += 1
        elif kind == FEATURES:
            tile.features += 1
        elif kind == PAIRS:
            if tile.short_beat:
                tile.flag("pair beat after a short one")
            valid = [(data >> (21 * lane + 20)) & 1 for lane in range(3)]
            if valid not in ([1, 0, 0], [1, 1, 0], [1, 1, 1]):
                tile.flag("pair lanes")
                return
            if sum(valid) < 3:
                tile.short_beat = True
            for lane in range(sum(valid)):
                value = (data >> (21 * lane)) & 0x1FFFFF
                in_voxel = value & 0x1FF
                out_voxel = (value >> 9) & 0x1FF
                tile.lanes += 1
                if tile.channels in CHANNEL_COUNTS and (in_voxel + 1) * (tile.channels // 8) > tile.rows:
                    tile.flag("input voxel beyond the rows")
                if out_voxel >= tile.voxels:
                    tile.flag("output voxel at or above N")

    def tile_end(self, tile, edge):
        tile.end = edge
        if len(tile.counts) < OFFSETS + 1:
            tile.flag("end before the counts")
        if tile.layer_first and tile.words != OFFSETS * tile.channels:
            tile.flag("weight words")
        if tile.features != tile.rows:
            tile.flag("feature beats")
        if not tile.malformed and sum(tile.counts) != tile.lanes:
            tile.flag("counts and lanes")
        return not tile.malformed

    def place_compute(self, tile, epoch, index):
        starts = self.starts.get(epoch, [])
        if index >= len(starts):
            if self.resets.start_after(tile.end) > self.resets.last_edge:
                self.problem(f"the tile whose end beat is at edge {tile.end} is never computed")
            return
        tile.start = starts[index]
        if tile.start <= tile.end:
            self.problem(f"compute start at edge {tile.start} comes before the end beat at edge {tile.end}")
        done = self.done_after(tile.start)
        cut = self.resets.start_after(tile.start)
        if done is None:
            if cut > self.resets.last_edge:
                self.problem(f"compute from edge {tile.start} never finishes")
            return
        tile.done = done
        index = bisect.bisect_right(self.taken_edges, done) + tile.voxels - 1
        if index < len(self.taken_edges) and self.taken_edges[index] < cut:
            tile.drain_end = self.taken_edges[index]
        elif cut > self.resets.last_edge:
            self.problem(f"the drain after compute done at edge {done} never takes its {tile.voxels} beats")
        else:
            tile.drain_end = cut - 1

    # SCATTER QUEUES
    # Each queue holds one result, the head, from edge +1 of its result edge
    # to edge -1 of the compute read that takes it. A head that leaves on the
    # edge a result enters makes room for it.
    def read_queues(self):
        self.result_edges = {unit: [] for unit in range(4)}
        self.heads = {unit: [] for unit in range(4)}
        self.reads = {bank: [] for bank in range(2)}
        self.writes = {bank: [] for bank in range(2)}
        windows = merge([[first, last] for first, last, _ in self.windows("compute")])
        window_firsts = [window[0] for window in windows]
        for edge, bank, enable, write, row in self.engine.memories:
            if not self.live(edge) or enable == "0":
                continue
            if enable != "1" or write not in ("0", "1"):
                self.problem(f"accumulator bank {bank} enable unknown at edge {edge}")
                continue
            index = bisect.bisect_right(window_firsts, edge) - 1
            if index >= 0 and edge <= windows[index][1]:
                (self.writes if write == "1" else self.reads)[bank].append((edge, row))
        arrivals = []
        for edge, unit, value, rising, voxel in self.engine.results:
            if not self.live(edge) or value == "0":
                continue
            if value != "1" or voxel is None:
                self.problem(f"result of slice {unit} unknown at edge {edge}")
            elif not rising:
                self.problem(f"result_valid of slice {unit} stays high on edge {edge}")
            else:
                self.result_edges[unit].append(edge - 1)
                arrivals.append((edge, 1, unit, voxel, edge - 1))
        departures = [(edge - 1, 0, bank, row, edge) for bank in range(2) for edge, row in self.reads[bank]]
        waiting = {unit: None for unit in range(4)}    # (voxel, edge it entered)
        epoch = -1
        for when, order, index, value, source in sorted(departures + arrivals):
            if self.resets.epoch(when) != epoch:
                epoch = self.resets.epoch(when)
                waiting = {unit: None for unit in range(4)}
            if order == 0:
                bank, row = index, value
                unit = next((unit for unit in range(4) if waiting[unit] is not None and waiting[unit][0] % 2 == bank
                             and waiting[unit][1] < when), None)
                if unit is None:
                    self.problem(f"the compute read of bank {bank} at edge {source} finds no result waiting")
                    continue
                voxel = waiting[unit][0]
                if row is None or row != voxel // 2:
                    self.problem(f"the compute read of bank {bank} at edge {source} is of row {row}, "
                                 f"the head of slice {unit} is voxel {voxel}")
                waiting[unit] = None
            else:
                unit, voxel = index, value
                if waiting[unit] is not None:
                    self.problem(f"the result of slice {unit} at edge {source} finds its queue full")
                    continue
                waiting[unit] = (voxel, when)
                self.heads[unit].append(source)

    # EVENTS OF THE TABLE
    def points(self, event, kept):
        key = (event, kept)
        if key not in self.cache:
            self.cache[key] = self.find_points(event, kept)
        return self.cache[key]

    def find_points(self, event, kept):
        if event == "beat":
            return [edge for edge, tag, _ in self.trace.beats
                    if tag is not None and (kept or self.live(edge))]
        if event == "counts":
            return self.counts
        if event == "grouping":
            return self.groupings
        if event == "release":
            return [edge for edge in self.resets.releases if edge is not None]
        name, unit = re.fullmatch(r"([a-z]+)\[(\d)\]", event).groups()
        unit = int(unit)
        if name == "result":
            return self.result_edges[unit]
        if name == "head":
            return self.heads[unit]
        if name == "read":
            return [edge for edge, _ in self.reads[unit]]
        return [edge for edge, _ in self.writes[unit]]

    def windows(self, event):
        """Spans of a window event as (first, last, whether last is the event's own end)."""
        if event == "compute":
            return [(tile.start, tile.done, True) if tile.done >= 0
                    else (tile.start, self.resets.start_after(tile.start) - 1, False)
                    for tile in self.tiles if tile.start >= 0]
        if event == "drain":
            return [(tile.done + 1, tile.drain_end, True) for tile in self.tiles if tile.drain_end >= 0]
        spans = []
        releases = [edge for value, edge in self.trace.fabric if value == "1"]
        for first, last, address, _, access_size, response, _ in self.trace.accesses:
            if address not in CORE_REGISTERS or access_size != 2:
                continue
            if response == "abandoned":
                # The core finishes a request that has crossed on its own,
                # so the access stays in flight until the fabric reset ends.
                index = bisect.bisect_left(releases, last)
                last = releases[index] if index < len(releases) else self.resets.last_edge
            spans.append((first, last, True))
        return spans

    def landmarks(self):
        marks = []
        for edge, tag, _ in self.trace.beats:
            if tag is not None:
                marks.append((edge, f"beat of kind {tag >> 5}"))
        for tile in self.tiles:
            if tile.start >= 0:
                marks.append((tile.start, "compute start"))
            if tile.done >= 0:
                marks.append((tile.done, "compute done"))
            if tile.drain_end >= 0:
                marks.append((tile.drain_end, "last result taken"))
        for window, release in zip(self.resets.windows, self.resets.releases):
            marks.append((window[0], "core reset"))
            if release is not None:
                marks.append((release, "release"))
        for unit in range(4):
            marks += [(edge, f"result of slice {unit}") for edge in self.result_edges[unit]]
        for bank in range(2):
            marks += [(edge, f"read of bank {bank}") for edge, _ in self.reads[bank]]
            marks += [(edge, f"write of bank {bank}") for edge, _ in self.writes[bank]]
        for first, last, address, *_ in self.trace.accesses:
            if address in CORE_REGISTERS:
                marks.append((last, "end of a core register access"))
        return sorted(marks)


# JUDGEMENT

@dataclass
class Verdict:
    passed: int = 0
    expected: int = 0
    allowed: int = 0
    extra: list = field(default_factory=list)          # (run, edge, landmark)
    missed: list = field(default_factory=list)
    missed_reset: list = field(default_factory=list)
    counts: dict = field(default_factory=lambda: {"extra": 0, "missed": 0, "missed_reset": 0})
    runs: dict = field(default_factory=lambda: {"extra": set(), "missed": set(), "missed_reset": set()})
    unknown: int = 0
    first_unknown: tuple = ()


def landmark(marks, edge):
    index = bisect.bisect_left(marks, (edge, ""))
    near = [marks[position] for position in (index - 1, index) if 0 <= position < len(marks)]
    if not near:
        return "no event"
    mark_edge, label = min(near, key=lambda mark: (abs(mark[0] - edge), -mark[0]))
    return f"{label} {edge - mark_edge:+d}"


def mask(spans, length):
    """Edges 0 to length - 1 that lie in any of the spans."""
    steps = numpy.zeros(length + 1, dtype=numpy.int32)
    if len(spans):
        spans = numpy.clip(numpy.asarray(spans, dtype=numpy.int64).reshape(-1, 2), 0, length)
        spans = spans[spans[:, 0] <= spans[:, 1]]
        numpy.add.at(steps, spans[:, 0], 1)
        numpy.add.at(steps, numpy.minimum(spans[:, 1] + 1, length), -1)
    return numpy.cumsum(steps)[:length] > 0


def judge(row, passed, unknown, model, resets, run, verdict):
    length = resets.last_edge + 1
    first_judged = resets.windows[0][0]
    # A kept gate's first edges follow beats before the first edge of the
    # run, which no trace shows, so they are not judged.
    if not row.opens_in_reset:
        first_judged = max(first_judged, 1 + max([0] + [term.end for term in row.terms]))
    judged = numpy.zeros(length, dtype=bool)
    judged[first_judged:] = True

    firsts = numpy.asarray(resets.firsts + [length], dtype=numpy.int64)
    required = []
    allowed = [[edge, edge] for edge in resets.unsure]
    for term in row.terms:
        if term.event in WINDOW_EVENTS:
            spans = [(first + term.start, last + (term.end if known else 0), first)
                     for first, last, known in model.windows(term.event)]
        else:
            spans = [(edge + term.start, edge + term.end, edge)
                     for edge in model.points(term.event, not row.opens_in_reset)]
        if not spans:
            continue
        spans = numpy.asarray(spans, dtype=numpy.int64)
        if row.opens_in_reset and not term.allowed:
            cut = firsts[numpy.searchsorted(firsts, spans[:, 2], side="right")]
            spans[:, 1] = numpy.minimum(spans[:, 1], cut - 1)
        (allowed if term.allowed else required).append(spans[:, :2])
    required = mask(numpy.concatenate(required) if required else [], length) & judged
    allowed = mask(numpy.concatenate([numpy.asarray(spans).reshape(-1, 2) for spans in allowed])
                   if allowed else [], length)
    reset = mask(resets.windows, length) & judged if row.opens_in_reset else numpy.zeros(length, dtype=bool)
    passed = mask(passed, length) & judged
    expected = required | reset

    faults = {"missed_reset": reset & ~passed & ~allowed,
              "missed": required & ~reset & ~passed & ~allowed,
              "extra": passed & ~expected & ~allowed}
    verdict.passed += int(passed.sum())
    verdict.expected += int(expected.sum())
    verdict.allowed += int((passed & allowed & ~expected).sum())
    unknown = [edge for edge in unknown if edge < length and judged[edge]]
    if unknown and not verdict.unknown:
        verdict.first_unknown = (run, unknown[0])
    verdict.unknown += len(unknown)
    marks = None
    for kind, edges in faults.items():
        count = int(edges.sum())
        if not count:
            continue
        verdict.counts[kind] += count
        verdict.runs[kind].add(run)
        shown = getattr(verdict, kind)
        if len(shown) < SHOWN:
            marks = marks or model.landmarks()
            shown += [(run, int(edge), landmark(marks, int(edge)))
                      for edge in numpy.flatnonzero(edges)[:SHOWN - len(shown)]]
    return int(faults["extra"].sum()), int(faults["missed"].sum() + faults["missed_reset"].sum())


# RUNS

def counted(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def read_runs(path):
    runs = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit():
            raise CheckError(f"{path}: cannot be parsed: {line}")
        runs.append((int(fields[0]), fields[1], fields[2]))
    return runs


def port_differences(reference, trace, after):
    ours = [line for edge, line in reference.port_lines if edge > after]
    theirs = [line for edge, line in trace.port_lines if edge > after]
    for position, (left, right) in enumerate(zip(ours, theirs)):
        if left != right:
            return f"{right} where the RTL run has {left}"
    if len(ours) != len(theirs):
        extra = theirs[len(ours)] if len(theirs) > len(ours) else f"none where the RTL run has {ours[len(theirs)]}"
        return f"{extra}"
    if reference.port_end != trace.port_end:
        return f"{trace.port_end} clk edges against {reference.port_end}"
    return ""


def check_run(task):
    """Judges one run: its summary line, failures and the verdict of each gate."""
    rows, index, plusargs, folder, reference, own_lines = task
    own_lines = re.compile(own_lines)
    label = f"run {index} ({plusargs})"
    folder = Path(folder)
    verdicts = {}
    failures = []
    try:
        # The gates of a run whose bench failed are still judged, because
        # a gate that no longer opens in a reset can leave registers at X.
        if not bench_passed(folder / f"run{index}.log", own_lines):
            failures.append(f"{label}: the bench did not pass, see {folder / f'run{index}.log'}")
        trace = read_trace(folder / f"run{index}.trace", engine=reference is None)
        engine = trace
        if reference is not None:
            reference = Path(reference)
            if not bench_passed(reference / f"run{index}.log", own_lines):
                raise CheckError(f"the bench did not pass on the RTL, see {reference / f'run{index}.log'}")
            engine = read_trace(reference / f"run{index}.trace", engine=True)
        resets = read_resets(engine)
        if reference is not None:
            difference = port_differences(engine, trace, resets.windows[0][1])
            if difference:
                raise CheckError(f"the netlist's ports differ from the RTL run's: {difference}")
        if trace.scans:
            raise CheckError(f"scan_en is not low at edge {trace.scans[0]}")
        model = Model(trace, resets, engine)
    except CheckError as error:
        return f"{label}: not judged: {error}", failures + [f"{label}: {error}"], verdicts, {}, {}, False

    names = {}
    for gate_id, name in trace.gates.items():
        if name in names:
            failures.append(f"{label}: two cells are named {name}")
        names[name] = gate_id
    for name in sorted(set(names) - {row.gate for row in rows}):
        failures.append(f"{label}: the clock gate {name} is not in the table")

    extra_total = 0
    missed_total = 0
    for row in rows:
        if row.gate not in names:
            continue
        verdicts[row.gate] = Verdict()
        gate_id = names[row.gate]
        extra, missed = judge(row, trace.spans.get(gate_id, []), trace.unknown.get(gate_id, []), model, resets,
                              index, verdicts[row.gate])
        extra_total += extra
        missed_total += missed
        strays = trace.gate_ends[gate_id][2]
        if strays:
            failures.append(f"{row.gate} rises {strays} times away from a clk edge in {label}")
        clock_strays = trace.gate_ends[gate_id][4]
        if clock_strays:
            failures.append(f"the clock of {row.gate} rises {counted(clock_strays, 'time')} away from a clk edge "
                            f"in {label}")
    for problem in model.problems[:SHOWN]:
        failures.append(f"{label}: {problem}")
    if len(model.problems) > SHOWN:
        failures.append(f"{label}: {len(model.problems) - SHOWN} more events that the table cannot place")
    computed = sum(1 for tile in model.tiles if tile.start >= 0)
    sources = clock_sources(trace)
    on_clk = sum(1 for found, _ in sources.values() if "clk" in found)
    wrong_clock = {}
    for row in rows:
        if row.gate in sources and row.clock not in sources[row.gate][0]:
            wrong_clock[row.gate] = source_text(*sources[row.gate], trace.port_end)
    state = "pass" if not (extra_total or missed_total or failures or wrong_clock) else "FAIL"
    summary = (f"{label}: {trace.port_end} edges, {len(resets.windows)} core resets, {computed} tiles computed, "
               f"{sum(len(edges) for edges in model.result_edges.values())} results, {len(names)} gates, "
               f"{on_clk} on clk, {len(wrong_clock)} on another clock than the table's: "
               f"{missed_total} edges missed, {extra_total} edges outside the table, {state}")
    return summary, failures, verdicts, sources, wrong_clock, True


def add_verdict(total, part):
    total.passed += part.passed
    total.expected += part.expected
    total.allowed += part.allowed
    if part.unknown and not total.unknown:
        total.first_unknown = part.first_unknown
    total.unknown += part.unknown
    for kind in total.counts:
        total.counts[kind] += part.counts[kind]
        total.runs[kind] |= part.runs[kind]
        shown = getattr(total, kind)
        shown += getattr(part, kind)[:SHOWN - len(shown)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--runs", required=True, help="index, seed and plusargs of each run")
    parser.add_argument("--expected-runs", type=int, required=True)
    parser.add_argument("--dir", required=True, help="runN.log and runN.trace of each run")
    parser.add_argument("--netlist", help="the netlist that the runs simulated")
    parser.add_argument("--reference", help="the RTL runs of the same tests and seeds, for a netlist")
    parser.add_argument("--own-lines", required=True, help="the simulator's lines that may follow the bench's last")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    if bool(args.netlist) != bool(args.reference):
        parser.error("a netlist needs its RTL runs as --reference, and only a netlist has them")
    level = f"netlist {args.netlist}" if args.netlist else "RTL"
    where = args.netlist or "the RTL"
    failures = []
    try:
        rows = read_table(args.table)
        runs = read_runs(args.runs)
    except (CheckError, OSError) as error:
        print(f"GATE CHECK FAIL: {error}")
        return 1
    if len(runs) != args.expected_runs:
        failures.append(f"{len(runs)} of the bench's {args.expected_runs} runs ran")

    tasks = [(rows, index, plusargs, args.dir, args.reference, args.own_lines) for index, _, plusargs in runs]
    with multiprocessing.Pool(max(1, min(args.jobs, len(tasks)))) as pool:
        outcomes = pool.map(check_run, tasks)

    verdicts = {row.gate: Verdict() for row in rows}
    found = {row.gate: 0 for row in rows}
    sources = {}
    wrong_clocks = {}   # gate: [runs, what the first of them found]
    for summary, run_failures, run_verdicts, run_sources, run_clocks, _ in outcomes:
        print(summary)
        failures += run_failures
        for gate, verdict in run_verdicts.items():
            found[gate] += 1
            add_verdict(verdicts[gate], verdict)
        for gate, (source, _) in run_sources.items():
            sources[gate] = sources[gate] & source if gate in sources else set(source)
        for gate, text in run_clocks.items():
            wrong_clocks.setdefault(gate, [0, text])[0] += 1
    judged = sum(1 for *_, was_judged in outcomes if was_judged)

    # GATES
    print()
    width = max(len(row.gate) for row in rows)
    print(f"{'gate':<{width}}  {'passed':>9}  {'expected':>9}  {'allowed':>8}  {'missed':>7}  {'reset':>6}  "
          f"{'extra':>7}  verdict")
    for row in rows:
        verdict = verdicts[row.gate]
        counts = verdict.counts
        state = "pass" if not any(counts.values()) and found[row.gate] else "FAIL"
        print(f"{row.gate:<{width}}  {verdict.passed:>9}  {verdict.expected:>9}  {verdict.allowed:>8}  {counts['missed']:>7}  "
              f"{counts['missed_reset']:>6}  {counts['extra']:>7}  {state}")
    for row in rows:
        verdict = verdicts[row.gate]
        for kind, text in (("extra", "outside the table"), ("missed", "required, missed"),
                           ("missed_reset", "of a core reset, missed")):
            for run, edge, mark in getattr(verdict, kind):
                print(f"  {row.gate}: run {run} edge {edge} {text} ({mark})")
        if verdict.unknown:
            run, edge = verdict.first_unknown
            print(f"  {row.gate}: {verdict.unknown} edges passed with the gated clock unknown, "
                  f"the first in run {run} at edge {edge}")

    # CLOCK INPUTS
    listed = [row.gate for row in rows if row.gate in sources]
    gated = [gate for gate in listed if "clk" not in sources[gate]]
    print()
    print(f"clock inputs: {counted(len(listed) - len(gated), 'gate')} on clk, {len(gated)} on a gated clock, "
          f"{len(wrong_clocks)} on another clock than the table's")
    for row in rows:
        if row.gate not in gated:
            continue
        feeders = sorted(sources[row.gate])
        if feeders:
            text = f"the edges that {' and '.join(feeders)} {'passes' if len(feeders) == 1 else 'pass'}"
        else:
            text = "no one source in every run"
        print(f"  {row.gate}: {text}, the table names {row.clock}")

    # VERDICT
    print()
    for row in rows:
        if found[row.gate] < judged:
            print(f"GATE CHECK: {row.gate} not found in {where}, left out there")
            failures.append(f"{row.gate} is not found in {where}")
    for row in rows:
        if row.gate in wrong_clocks:
            runs_wrong, text = wrong_clocks[row.gate]
            failures.append(f"{row.gate} takes its clock from {text}, the specification names {row.clock} "
                            f"({counted(runs_wrong, 'run')})")
    for row in rows:
        verdict = verdicts[row.gate]
        for kind, text in (("extra", "passes edges outside the table"), ("missed_reset", "misses edges of a core reset"),
                           ("missed", "misses required edges")):
            if verdict.counts[kind]:
                failures.append(f"{row.gate} {text} ({counted(verdict.counts[kind], 'edge')} in "
                                f"{counted(len(verdict.runs[kind]), 'run')})")
    for failure in failures:
        print(f"GATE CHECK FAIL: {failure}")
    summary = f"{counted(len(rows), 'gate')}, {counted(len(runs), 'run')}, {level}"
    if failures:
        print(f"GATE CHECK FAIL: {counted(len(failures), 'fault')}, {summary}")
        return 1
    print(f"GATE CHECK PASS: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
