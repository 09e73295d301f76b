#!/usr/bin/env python3
"""Lehigh-PCE tile schedule model"""

import argparse
import bisect
import math
import multiprocessing
import pathlib
import re
import sys
import tomllib
from collections import defaultdict, deque

# latencies, to be replaced by the RTL's own figures
BOUNDARY_CYCLES = 20
RESULT_CYCLES = 4
RF_READ_CYCLES = 1
LINK_CYCLES = 2
ROUND_CYCLES = 1

# queue and register-file sizes
PIVOT_QUEUE = 4
ROW_QUEUE = 16
VECTOR_QUEUE = 8
COEF_QUEUE = 4
RF_ENTRIES = 25

# limits of the requirements
RECURSION_LIMIT = 24
TONE_LIMIT = 400

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "pce_pkg.sv"
QUEUE_SIZES = {"pivot": PIVOT_QUEUE, "row": ROW_QUEUE, "vector": VECTOR_QUEUE}


class InputError(Exception):
    pass


def op_cycles(m):
    return {
        "pair": 12 // m,
        "absorb": math.ceil(4 / m),
        "product": math.ceil(4 / m),
        "scale": math.ceil(2 / m),
        "round": ROUND_CYCLES,
        "diag": ROUND_CYCLES,
    }


def read_package(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    values = {}
    for name in ("M", "SLOT_CYCLES", "ROW_CYCLES"):
        found = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", text)
        if not found:
            raise InputError(f"{path}: no localparam {name}")
        values[name] = int(found.group(1))
    return values


def tile_of(row):
    return (row, "L") if row < 4 else (7 - row, "H")


def row_lbuf(side):
    return "fwd" if side == "L" else "ret"


def vector_lbuf(side):
    return "ret" if side == "L" else "fwd"


def entry(tile, side, part, col, parity):
    """Register-file entry of the fixed map."""
    if tile == 3:
        if side == "L":
            return col - 3 if part == "R" else 5 + col
        return 13 + (col - 4) if part == "R" else 17 + col
    if part == "Q":
        return 2 * (8 - tile) + col
    if side == "L":
        return (8 - tile) * parity + (col - tile)
    return 2 * (8 - tile) + 8 + (col - 7 + tile)


def link_target(tile, port):
    """Receiving tile and link input buffer of a link output."""
    if port == "fwd_out":
        return (tile + 1, "fwd") if tile < 3 else (3, "ret")
    return (tile - 1, "ret") if tile > 0 else None


def row_output(side):
    return "fwd_out" if side == "L" else "ret_out"


def vector_output(side):
    return "ret_out" if side == "L" else "fwd_out"


class Element:
    __slots__ = ("tone", "kind", "index", "col", "ready", "seq")

    def __init__(self, tone, kind, index, col, ready, seq):
        self.tone = tone
        self.kind = kind
        self.index = index
        self.col = col
        self.ready = ready
        self.seq = seq

    def key(self):
        return (self.ready, self.seq)


class Op:
    """One element of a job: what it reads, how long it issues, where its result goes."""
    __slots__ = ("kind", "queue", "expect", "rf_entry", "rf_label", "write_entry", "write_label",
                 "send", "send_kind", "send_index", "send_col", "result")

    def __init__(self, kind):
        self.kind = kind
        self.queue = None
        self.expect = None
        self.rf_entry = None
        self.rf_label = None
        self.write_entry = None
        self.write_label = None
        self.send = None
        self.send_kind = None
        self.send_index = None
        self.send_col = None
        self.result = False


class Job:
    def __init__(self, name, tone, ops, units, ready):
        self.name = name
        self.tone = tone
        self.ops = ops
        self.units = units
        self.ready = ready
        self.next = 0
        self.start = None
        self.last_start = -1
        self.last_issue = None
        self.coef = None


class Record:
    """Everything the checks look at."""

    def __init__(self):
        self.busy = []
        self.queues = []
        self.writes = []
        self.reads = []
        self.errors = []
        self.tone_start = {}
        self.tone_end = defaultdict(int)
        self.bnd_starts = defaultdict(list)

    def reserve(self, tile, resource, cycle, owner, job):
        self.busy.append((tile, resource, cycle, owner, job))


class Tile:
    def __init__(self, index, sim):
        self.index = index
        self.sim = sim
        self.queues = {(lbuf, kind): [] for lbuf in ("fwd", "ret") for kind in QUEUE_SIZES}
        self.boundary_free = 0
        self.coef = deque()
        self.columns = {"L": deque(), "H": deque()}
        self.job = None
        self.last_issue = -1
        self.unit_free = [0, 0]
        self.port_busy = set()
        self.pending = []
        self.results = defaultdict(int)
        self.last_result = {}
        self.flags_wait = []

    # queue entry and removal
    def arrive(self, lbuf, element):
        queue = self.queues[(lbuf, element.kind)]
        keys = [e.key() for e in queue]
        queue.insert(bisect.bisect(keys, element.key()), element)

    def head(self, lbuf, kind, cycle):
        queue = self.queues[(lbuf, kind)]
        if queue and queue[0].ready <= cycle:
            return queue[0]
        return None

    def pop(self, lbuf, kind, cycle):
        element = self.queues[(lbuf, kind)].pop(0)
        self.sim.record.queues.append((self.index, f"{lbuf}_{kind}", element.ready, cycle,
                                       element.tone))
        return element

    # boundary unit
    def step_boundary(self, t):
        if self.boundary_free > t:
            return
        low = self.head("fwd", "pivot", t)
        high = self.head("ret", "pivot", t)
        if low is None and high is None:
            return
        if self.sim.pivot_rule == "high":
            side = "H" if high is not None else "L"
        elif low is None or (high is not None and high.ready <= low.ready):
            side = "H"
        else:
            side = "L"
        pivot = self.pop(row_lbuf(side), "pivot", t)
        self.sim.start_visit(self, side, pivot, t)

    # rotation units
    def step_jobs(self, t):
        sim = self.sim
        if self.job is None or self.job.next == len(self.job.ops):
            if self.job is not None and self.job.next == len(self.job.ops):
                self.job = None
            if self.last_issue <= t:
                chosen = None
                if self.coef and self.coef[0].ready <= t:
                    chosen = self.coef[0]
                else:
                    chosen = self.next_column(t)
                if chosen is not None:
                    chosen.start = t
                    self.job = chosen
        job = self.job
        if job is None or job.start > t - RF_READ_CYCLES or job.next == len(job.ops):
            return
        if job.last_start >= t:
            return
        op = job.ops[job.next]
        unit = job.units[job.next % len(job.units)]
        if self.unit_free[unit] > t:
            return
        read = t - RF_READ_CYCLES
        if op.queue is not None:
            element = self.head(op.queue[0], op.queue[1], read)
            if element is None:
                return
            if (element.tone, element.index, element.col) != op.expect:
                sim.record.errors.append(
                    f"order: tile {self.index} {op.queue[0]} {op.queue[1]} queue holds tone "
                    f"{element.tone} element {element.index}/{element.col} at cycle {read}, "
                    f"job {job.name} expects {op.expect}")
                raise StopIteration
            self.pop(op.queue[0], op.queue[1], read)
        sim.issue(self, job, op, unit, t)
        job.next += 1
        job.last_start = t
        if job.next == len(job.ops):
            self.last_issue = job.last_issue
            if job.coef is not None:
                self.coef.popleft()
                sim.record.queues.append((self.index, "coef", job.coef, job.last_issue, job.tone))

    # back-substitution: each row takes its columns in increasing order
    def next_column(self, t):
        best = None
        for side in ("H", "L"):
            if not self.columns[side]:
                continue
            state = self.columns[side][0]
            tone, i, column, final = state
            if column == i:
                ready = final
            else:
                element = self.head(vector_lbuf(side), "vector", t)
                if element is None or (element.tone, element.index, element.col) != \
                        (tone, column, column):
                    continue
                ready = element.ready
            if ready <= t and (best is None or ready < best[0]):
                best = (ready, side)
        if best is None:
            return None
        side = best[1]
        state = self.columns[side].popleft()
        tone, i, column, final = state
        if column < 7:
            self.columns[side].appendleft((tone, i, column + 1, final))
        if column == i:
            return self.sim.diag_job(self, side, tone, i, best[0])
        return self.sim.bs_job(self, side, tone, i, column, best[0])

    # result path through the fourth read port
    def step_results(self, t):
        if t + 1 in self.port_busy:
            return
        ready = [item for item in self.pending if item[0] <= t]
        if ready:
            item = min(ready)
            self.pending.remove(item)
            _, order, tone, rf_entry, label = item
            self.sim.record.reads.append((self.index, rf_entry, t, label, "result path"))
            self.sim.record.reserve(self.index, "rf_read_res", t, tone, f"result {label}")
            self.sim.result(self, tone, t + 1, f"result {label}")
            return
        for item in sorted(self.flags_wait):
            last, tone = item
            if last < t + 1:
                self.flags_wait.remove(item)
                self.port_busy.add(t + 1)
                self.sim.record.reserve(self.index, "res_port", t + 1, tone, "flags")
                self.sim.record.tone_end[tone] = max(self.sim.record.tone_end[tone], t + 1)
                self.sim.flags_done += 1
                return


class Simulation:
    def __init__(self, m, slot_cycles, row_cycles, mode, slots, pivot_rule="high"):
        self.m = m
        self.cycles = op_cycles(m)
        self.slot_cycles = slot_cycles
        self.row_cycles = row_cycles
        self.mode = mode
        self.slots = slots
        self.pivot_rule = pivot_rule
        self.record = Record()
        self.tiles = [Tile(k, self) for k in range(4)]
        self.seq = 0
        self.order = 0
        self.flags_done = 0

    def next_seq(self):
        self.seq += 1
        return self.seq

    # link output flop, then the receiver's input flop
    def send(self, tile, port, cycle, tone, kind, index, col, owner):
        self.record.reserve(tile, port, cycle, tone, owner)
        target = link_target(tile, port) if tile >= 0 else (0, "fwd")
        if target is None:
            self.record.errors.append(f"link: tile {tile} sends on {port}, which is open")
            return
        receiver, lbuf = target
        element = Element(tone, kind, index, col, cycle + LINK_CYCLES, self.next_seq())
        self.tiles[receiver].arrive(lbuf, element)

    def result(self, tile, tone, cycle, owner):
        tile.port_busy.add(cycle)
        self.record.reserve(tile.index, "res_port", cycle, tone, owner)
        tile.results[tone] += 1
        tile.last_result[tone] = max(tile.last_result.get(tone, 0), cycle)
        if tile.results[tone] == 25:
            tile.flags_wait.append((tile.last_result[tone], tone))

    def feed(self, tone, start):
        for j in range(8):
            first = start + self.row_cycles * j
            elements = [("pivot", 0)] + [("row", c) for c in range(1, 8)]
            elements += [("row", 8 + c) for c in range(j + 1)]
            for offset, (kind, col) in enumerate(elements):
                self.send(-1, "feeder_out", first + offset, tone, kind, j, col, f"feed row {j}")

    def start_visit(self, tile, side, pivot, s):
        k = tile.index
        tone, j = pivot.tone, pivot.index
        i = k if side == "L" else 7 - k
        parity = tone % 2
        rec = self.record
        name = f"visit ({i},{j})"
        rec.bnd_starts[(tone, i)].append(s)
        for cycle in range(s, s + BOUNDARY_CYCLES):
            rec.reserve(k, "boundary", cycle, tone, name)
        diag = entry(k, side, "R", i, parity)
        if j > i:
            rec.reserve(k, "rf_read_bnd", s, tone, name)
            rec.reads.append((k, diag, s, (tone, "D", i, j - 1), name))
        write = s + BOUNDARY_CYCLES - 1
        rec.reserve(k, "rf_write_bnd", write, tone, name)
        rec.writes.append((k, diag, write, (tone, "D", i, j), name))
        tile.boundary_free = s + BOUNDARY_CYCLES
        ready = s + BOUNDARY_CYCLES
        job = self.visit_job(k, side, tone, i, j, ready)
        job.coef = ready
        tile.coef.append(job)
        if j == 7:
            self.order += 1
            tile.pending.append((ready, self.order, tone, diag, (tone, "D", i, 7)))
            if self.mode == "linear":
                tile.columns[side].append((tone, i, i if i > 0 else 1, ready))

    def visit_job(self, k, side, tone, i, j, ready):
        parity = tone % 2
        lbuf = row_lbuf(side)
        ops = []
        if j == i:
            for col in list(range(i + 1, 8)) + [8 + c for c in range(i + 1)]:
                op = Op("absorb")
                op.queue = (lbuf, "row")
                op.expect = (tone, j, col)
                part, column = ("R", col) if col < 8 else ("Q", col - 8)
                if i == 7:
                    op.result = True
                else:
                    op.write_entry = entry(k, side, part, column, parity)
                    op.write_label = (tone, part, i, column, j)
                ops.append(op)
        else:
            for col in list(range(i + 1, 8)) + [8 + c for c in range(j + 1)]:
                op = Op("pair")
                op.queue = (lbuf, "row")
                op.expect = (tone, j, col)
                part, column = ("R", col) if col < 8 else ("Q", col - 8)
                rf_entry = entry(k, side, part, column, parity)
                if not (part == "Q" and column == j):
                    op.rf_entry = rf_entry
                    op.rf_label = (tone, part, i, column, j - 1)
                if part == "Q" and j == 7:
                    op.result = True
                else:
                    op.write_entry = rf_entry
                    op.write_label = (tone, part, i, column, j)
                op.send = row_output(side)
                op.send_kind = "pivot" if col == i + 1 else "row"
                op.send_index = j
                op.send_col = col
                ops.append(op)
            if j == 7:
                for col in range(i + 1, 8):
                    op = Op("scale")
                    rf_entry = entry(k, side, "R", col, parity)
                    op.rf_entry = rf_entry
                    op.rf_label = (tone, "R", i, col, 7)
                    op.write_entry = rf_entry
                    op.write_label = (tone, "U", i, col)
                    ops.append(op)
        return Job(f"visit ({i},{j})", tone, ops, [0, 1], ready)

    def diag_job(self, tile, side, tone, i, ready):
        op = Op("diag")
        op.rf_entry = entry(tile.index, side, "R", i, tone % 2)
        op.rf_label = (tone, "D", i, 7)
        op.send = vector_output(side)
        op.send_kind, op.send_index, op.send_col = "vector", i, i
        return Job(f"diagonal {i}", tone, [op], [0], ready)

    def bs_job(self, tile, side, tone, i, j, ready):
        k = tile.index
        ops = []
        for row in range(j, i, -1):
            op = Op("product")
            op.queue = (vector_lbuf(side), "vector")
            op.expect = (tone, j, row)
            op.rf_entry = entry(k, side, "R", row, tone % 2)
            op.rf_label = (tone, "U", i, row)
            if i > 0:
                op.send = vector_output(side)
                op.send_kind, op.send_index, op.send_col = "vector", j, row
            ops.append(op)
        op = Op("round")
        op.result = True
        if i > 0:
            op.send = vector_output(side)
            op.send_kind, op.send_index, op.send_col = "vector", j, i
        ops.append(op)
        return Job(f"column ({i},{j})", tone, ops, [0], ready)

    def issue(self, tile, job, op, unit, a):
        rec = self.record
        k = tile.index
        length = self.cycles[op.kind]
        b = a + length - 1
        for cycle in range(a, b + 1):
            rec.reserve(k, f"rot{unit}", cycle, job.tone, job.name)
        read = a - RF_READ_CYCLES
        if op.rf_entry is not None:
            rec.reserve(k, f"rf_read_rot{unit}", read, job.tone, job.name)
            rec.reads.append((k, op.rf_entry, read, op.rf_label, job.name))
        done = b + RESULT_CYCLES
        if op.write_entry is not None:
            rec.reserve(k, f"rf_write_rot{unit}", done, job.tone, job.name)
            rec.writes.append((k, op.write_entry, done, op.write_label, job.name))
            if self.mode == "modulo" and op.kind == "scale":
                self.order += 1
                tile.pending.append((done + 1, self.order, job.tone, op.write_entry,
                                     op.write_label))
        if op.result:
            self.result(tile, job.tone, done + 1, job.name)
        if op.send is not None:
            self.send(k, op.send, done + 1, job.tone, op.send_kind, op.send_index, op.send_col,
                      job.name)
        tile.unit_free[unit] = b + 1
        job.last_issue = b if job.last_issue is None else max(job.last_issue, b)

    def run(self):
        tones = len(self.slots)
        for tone, slot in enumerate(self.slots):
            start = slot * self.slot_cycles
            self.record.tone_start[tone] = start
            self.feed(tone, start)
        horizon = self.slots[-1] * self.slot_cycles + 20 * TONE_LIMIT
        try:
            for t in range(horizon):
                for tile in self.tiles:
                    tile.step_boundary(t)
                    tile.step_jobs(t)
                    tile.step_results(t)
                if self.flags_done == 4 * tones:
                    break
            else:
                self.record.errors.append(
                    f"hang: {self.flags_done} of {4 * tones} flags words sent by cycle {horizon}")
        except StopIteration:
            pass
        return self.record


def intervals(cycles):
    spans = []
    for cycle in sorted(set(cycles)):
        if spans and cycle == spans[-1][1] + 1:
            spans[-1][1] = cycle
        else:
            spans.append([cycle, cycle])
    return spans


def format_spans(spans):
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def check(record, slot_cycles):
    """Return a list of clash messages and the figures."""
    errors = list(record.errors)

    # units, ports and link output flops
    owners = defaultdict(list)
    for tile, resource, cycle, tone, job in record.busy:
        owners[(tile, resource, cycle)].append((tone, job))
    for (tile, resource, cycle), users in sorted(owners.items()):
        if len(users) > 1:
            who = " and ".join(f"tone {tone} {job}" for tone, job in users)
            errors.append(f"resource: tile {tile} {resource} at cycle {cycle} used by {who}")

    # queues
    occupancy = {}
    for tile, queue, enter, leave, tone in record.queues:
        if leave < enter:
            errors.append(f"queue: tile {tile} {queue} entry of tone {tone} leaves at {leave} "
                          f"before it enters at {enter}")
    events = defaultdict(list)
    for tile, queue, enter, leave, tone in record.queues:
        events[(tile, queue)].append((enter, 1))
        events[(tile, queue)].append((leave + 1, -1))
    for key, changes in events.items():
        level = 0
        peak = 0
        peak_cycle = 0
        for cycle, change in sorted(changes):
            level += change
            if level > peak:
                peak = level
                peak_cycle = cycle
        occupancy[key] = peak
        tile, queue = key
        kind = queue.split("_")[-1]
        size = COEF_QUEUE if queue == "coef" else QUEUE_SIZES[kind]
        if peak > size:
            errors.append(f"queue: tile {tile} {queue} holds {peak} entries at cycle "
                          f"{peak_cycle}, size {size}")

    # register-file entries
    writes = defaultdict(list)
    for tile, rf_entry, cycle, label, job in record.writes:
        if not 0 <= rf_entry < RF_ENTRIES:
            errors.append(f"entry: tile {tile} {job} writes entry {rf_entry}, outside the map")
        writes[(tile, rf_entry)].append((cycle, label, job))
    for key in writes:
        writes[key].sort(key=lambda item: item[0])
    last_read = {}
    for tile, rf_entry, cycle, label, job in record.reads:
        history = writes.get((tile, rf_entry), [])
        position = bisect.bisect_left([w[0] for w in history], cycle) - 1
        if position < 0:
            errors.append(f"entry: tile {tile} entry {rf_entry} read at cycle {cycle} by tone "
                          f"{label[0]} {job} before any write")
            continue
        w_cycle, w_label, w_job = history[position]
        if w_label != label:
            if w_label[0] != label[0]:
                errors.append(f"entry: tile {tile} entry {rf_entry} written at cycle {w_cycle} by "
                              f"tone {w_label[0]} {w_job} while tone {label[0]} still needs it "
                              f"({job} reads it at cycle {cycle})")
            else:
                errors.append(f"entry: tile {tile} entry {rf_entry} read at cycle {cycle} by tone "
                              f"{label[0]} {job} finds {w_label[1:]} from {w_job}, expected "
                              f"{label[1:]}")
        key = (tile, rf_entry, w_label)
        last_read[key] = max(last_read.get(key, cycle), cycle)
    live = defaultdict(list)
    for (tile, rf_entry), history in writes.items():
        for w_cycle, w_label, _ in history:
            end = last_read.get((tile, rf_entry, w_label))
            if end is not None:
                live[tile].append((w_cycle + 1, 1))
                live[tile].append((end + 1, -1))
    live_peak = {}
    for tile, changes in live.items():
        level = 0
        peak = 0
        for _, change in sorted(changes):
            level += change
            peak = max(peak, level)
        live_peak[tile] = peak
        if peak > RF_ENTRIES:
            errors.append(f"entry: tile {tile} holds {peak} live entries")
    return errors, occupancy, live_peak


def plant(record, kind, tone):
    """Move one job so that it clashes."""
    if kind == "unit":
        jobs = [(cycle, job) for tile, resource, cycle, t, job in record.busy
                if tile == 0 and resource == "rot0" and t == tone]
        names = sorted({job for _, job in jobs}, key=lambda job: min(c for c, j in jobs if j == job))
        moved, target = names[1], names[0]
        shift = min(c for c, j in jobs if j == target) - min(c for c, j in jobs if j == moved)
        record.busy = [(tile, resource, cycle + shift if (tile == 0 and t == tone and job == moved
                                                          and resource.startswith("rot")) else cycle,
                        t, job) for tile, resource, cycle, t, job in record.busy]
        return f"tone {tone} {moved} moved by {shift} cycles onto {target} in tile 0"
    if kind == "entry":
        moved = None
        rewritten = []
        for tile, rf_entry, cycle, label, job in record.writes:
            if moved is None and tile == 3 and label[0] == tone and label[1] == "R" \
                    and label[2] == 4 and label[3] == 5:
                moved = (rf_entry, job)
                rf_entry = entry(3, "L", "R", 5, tone % 2)
            rewritten.append((tile, rf_entry, cycle, label, job))
        record.writes = rewritten
        return f"tone {tone} {moved[1]} writes row 4 column 5 into row 3's entry " \
               f"{entry(3, 'L', 'R', 5, 0)} in tile 3"
    raise InputError(f"unknown clash kind {kind}")


def slot_pattern(tones, gaps):
    """Slot of each tone, with empty slots between some of them when gaps is set."""
    slots = []
    slot = 0
    state = 12345
    for _ in range(tones):
        slots.append(slot)
        state = (state * 1103515245 + 12345) % (1 << 31)
        empty = (state >> 16) % 4 if gaps else 0
        slot += 1 + (empty if empty < 3 else 0)
    return slots


def simulate(m, slot_cycles, row_cycles, mode, tones, gaps, pivot_rule="high", planted=None):
    sim = Simulation(m, slot_cycles, row_cycles, mode, slot_pattern(tones, gaps), pivot_rule)
    record = sim.run()
    note = None
    if planted:
        note = plant(record, planted, tones // 2)
    errors, occupancy, live_peak = check(record, slot_cycles)
    return sim, record, errors, occupancy, live_peak, note


def tone_table(record, tone):
    """Busy cycles of one tone as offsets from its start, per tile and resource."""
    start = record.tone_start[tone]
    table = defaultdict(lambda: defaultdict(list))
    for tile, resource, cycle, t, _ in record.busy:
        if t == tone:
            table[tile][resource].append(cycle - start)
    return table


def entry_table(record, tone):
    start = record.tone_start[tone]
    spans = defaultdict(lambda: defaultdict(list))
    first = {}
    for tile, rf_entry, cycle, label, _ in record.writes:
        if label[0] == tone:
            key = (tile, rf_entry)
            first[key] = min(first.get(key, cycle), cycle)
    last = {}
    for tile, rf_entry, cycle, label, _ in record.reads:
        if label[0] == tone:
            key = (tile, rf_entry)
            last[key] = max(last.get(key, cycle), cycle)
    for key, begin in first.items():
        end = last.get(key, begin)
        spans[key[0]][key[1]] = (begin - start, end - start)
    return spans


RESOURCES = ["boundary", "rot0", "rot1", "rf_read_rot0", "rf_read_rot1", "rf_read_bnd",
             "rf_read_res", "rf_write_rot0", "rf_write_rot1", "rf_write_bnd", "fwd_out",
             "ret_out", "res_port"]


def summary(sim, record, occupancy, live_peak, tones):
    middle = tones // 2
    ends = [record.tone_end[t] - record.tone_start[t] + 1 for t in range(tones)]
    finish = [record.tone_end[t] for t in range(tones)]
    intervals_seen = sorted({finish[t + 1] - finish[t] for t in range(tones // 4, 3 * tones // 4)})
    table = tone_table(record, middle)
    busiest = {}
    for tile in range(4):
        counts = {resource: len(set(cycles)) for resource, cycles in table[tile].items()}
        name = max(counts, key=counts.get)
        busiest[tile] = (name, counts[name])
    gaps = [min(b - a for a, b in zip(starts, starts[1:]))
            for starts in record.bnd_starts.values() if len(starts) > 1]
    queue_peak = defaultdict(int)
    for (tile, queue), peak in occupancy.items():
        queue_peak[queue] = max(queue_peak[queue], peak)
    return {
        "latency": max(ends),
        "latency_middle": ends[middle],
        "interval": intervals_seen,
        "busiest": busiest,
        "queue_peak": dict(queue_peak),
        "occupancy": occupancy,
        "live_peak": live_peak,
        "recursion": BOUNDARY_CYCLES,
        "recursion_gap": min(gaps) if gaps else None,
    }


def print_summary(label, figures):
    print(f"{label}:")
    interval = figures["interval"]
    print(f"  steady-state tone interval P: {', '.join(str(i) for i in interval)} cycles")
    print(f"  tone latency: {figures['latency_middle']} cycles (steady state), "
          f"{figures['latency']} at most")
    print(f"  boundary recursion: {figures['recursion']} cycles from diagonal read to write-back "
          f"(limit {RECURSION_LIMIT}), visits of one row at least {figures['recursion_gap']} "
          f"cycles apart")
    peaks = figures["queue_peak"]
    print("  queue peaks: " + ", ".join(f"{q} {peaks[q]}" for q in sorted(peaks)))
    print("  live entries: " + ", ".join(f"tile {t} {figures['live_peak'].get(t, 0)}"
                                         for t in range(4)))
    print("  busiest resource: " + ", ".join(
        f"tile {t} {name} {count}" for t, (name, count) in figures["busiest"].items()))


def scenarios(tones):
    for mode in ("linear", "modulo"):
        for gaps in (False, True):
            yield mode, gaps


def passes(m, slot_cycles, row_cycles, tones, pivot_rule):
    for mode, gaps in scenarios(tones):
        _, _, errors, _, _, _ = simulate(m, slot_cycles, row_cycles, mode, tones, gaps, pivot_rule)
        if errors:
            return False, f"{mode}{' with empty slots' if gaps else ''}: {errors[0]}"
    return True, None


def smallest_slot(task):
    """Smallest passing SLOT_CYCLES for one M and ROW_CYCLES, stepping up and then back."""
    m, row_cycles, tones, pivot_rule, step = task
    slot = max(9 * BOUNDARY_CYCLES, 7 * row_cycles + 16)

    # skip a ROW_CYCLES at which one tone alone clashes
    for mode in ("linear", "modulo"):
        if simulate(m, 2 * TONE_LIMIT, row_cycles, mode, 1, False, pivot_rule)[2]:
            return m, row_cycles, None
    while slot <= 2 * TONE_LIMIT:
        if passes(m, slot, row_cycles, tones, pivot_rule)[0]:
            for lower in range(slot - step + 1, slot):
                if lower >= 7 * row_cycles + 16 and passes(m, lower, row_cycles, tones,
                                                           pivot_rule)[0]:
                    return m, row_cycles, lower
            return m, row_cycles, slot
        slot += step
    return m, row_cycles, None


def search(tones, pivot_rule, row_range, workers):
    """Smallest SLOT_CYCLES per M over the ROW_CYCLES tried, and the clash one cycle below."""
    tasks = [(m, row_cycles, tones, pivot_rule, 4) for m in (2, 3, 4, 6) for row_cycles in row_range]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(smallest_slot, tasks)
    found = {}
    for m, row_cycles, slot in results:
        if slot is not None and (m not in found or slot < found[m][0]):
            found[m] = (slot, row_cycles)
    return found


def write_doc(path, args, figures, record, tones, found):
    middle = tones // 2
    table = tone_table(record, middle)
    entries = entry_table(record, middle)
    lines = []
    title = "Lehigh-PCE tile schedule"
    lines += [".. Generated by model/schedule.py. Do not edit: run the model again.", "",
              title, "=" * len(title), ""]
    lines += [
        f"This reservation table is generated by the schedule model (``model/schedule.py``) "
        f"for M = {args.m}, SLOT_CYCLES = {args.slot_cycles} and ROW_CYCLES = "
        f"{args.row_cycles} in {args.mode} mode. It shows tone {middle} of {tones} tones on "
        f"consecutive slots. Every cycle is an offset from the start of the tone's slot.",
        "",
        "The model applies the tile's rules of the specification and the latencies below. "
        "You rerun it whenever the RTL reports other latencies, and the RTL asserts the same "
        "limits in every simulation.",
        "",
        ".. list-table::", "   :header-rows: 1", "",
        "   * - latency", "     - cycles",
        "   * - boundary unit, start (diagonal read) to coefficients",
        f"     - {BOUNDARY_CYCLES}",
        "   * - rotation unit, last issue cycle to result", f"     - {RESULT_CYCLES}",
        "   * - register-file or queue read to issue", f"     - {RF_READ_CYCLES}",
        "   * - link, output flop and input flop", f"     - {LINK_CYCLES}",
        f"   * - element pair, absorb element or product, scaling ({args.m} multipliers)",
        f"     - {12 // args.m}, {math.ceil(4 / args.m)}, {math.ceil(2 / args.m)}",
        "",
    ]
    lines += ["Timing conventions", "-" * 18, "",
              "A read at cycle ``t`` (register file or link queue) feeds an issue at "
              "``t + 1``. An element issued in cycles ``a`` to ``b`` is written to the register "
              "file at ``b + 4`` and is in the link output flop or on the result port at "
              "``b + 5``. An element in an output flop at cycle ``t`` is in the receiver's input "
              "flop at ``t + 1`` and can be read from its queue from ``t + 2``. A passed "
              "vector element leaves with its product's result, and ``X_ij`` is formed by one "
              "rounding cycle on rotation unit 0 after the last product, so it leaves after "
              "them. The diagonal ``X_jj`` is sent by a one-cycle job on rotation unit 0. The "
              "boundary unit reads the pivot and the diagonal in its first cycle, writes the "
              "diagonal in its last, and its coefficient set can be read from the next cycle. A "
              "coefficient set stays in its queue until the last issue of its visit job.", ""]
    lines += ["Summary", "-" * 7, "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - figure", "     - value",
              "   * - steady-state tone interval P",
              f"     - {', '.join(str(i) for i in figures['interval'])} cycles",
              "   * - tone latency, slot start to the last flags word",
              f"     - {figures['latency_middle']} cycles",
              "   * - boundary recursion, diagonal read to write-back",
              f"     - {figures['recursion']} cycles (limit {RECURSION_LIMIT})"]
    for tile in range(4):
        peaks = {q: p for (t, q), p in figures["occupancy"].items() if t == tile}
        lines += [f"   * - tile {tile} queue peaks",
                  "     - " + ", ".join(f"{q} {peaks[q]}" for q in sorted(peaks))]
    for tile in range(4):
        name, count = figures["busiest"][tile]
        lines += [f"   * - tile {tile} busiest resource",
                  f"     - {name}, {count} cycles a tone; "
                  f"{figures['live_peak'].get(tile, 0)} live entries at most"]
    lines.append("")
    if found:
        lines += ["Smallest slot", "-" * 13, "",
                  f"The smallest SLOT_CYCLES that passes every check for {tones} tones in both "
                  "modes, on consecutive slots and with empty slots, is listed for each M with "
                  "the ROW_CYCLES that reaches it. The last column gives the first clash one "
                  "cycle below it.", "",
                  ".. list-table::", "   :header-rows: 1", "",
                  "   * - M", "     - SLOT_CYCLES", "     - ROW_CYCLES", "     - clash below"]
        for m, (slot, row_cycles, reason) in sorted(found.items()):
            lines += [f"   * - {m}", f"     - {slot}", f"     - {row_cycles}",
                      f"     - {reason}"]
        lines.append("")
    lines += ["Reservation table", "-" * 17, ""]
    for tile in range(4):
        heading = f"Tile {tile} (rows {tile} and {7 - tile})"
        lines += [heading, "~" * len(heading), "",
                  ".. list-table::", "   :header-rows: 1", "   :widths: 20 80", "",
                  "   * - resource", "     - busy cycles"]
        for resource in RESOURCES:
            cycles = table[tile].get(resource)
            if cycles:
                lines += [f"   * - ``{resource}``", f"     - {format_spans(intervals(cycles))}"]
        lines.append("")
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - entry",
                  "     - first write to last read"]
        for rf_entry in sorted(entries[tile]):
            begin, end = entries[tile][rf_entry]
            lines += [f"   * - {rf_entry}", f"     - {begin}-{end}"]
        lines.append("")
    path.write_text("\n".join(lines))


def load_case(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read case {path}: {error}")


def main():
    parser = argparse.ArgumentParser(description="Schedule model of the Lehigh-PCE tile chain")
    parser.add_argument("--case", help="TOML file with any of the options below")
    parser.add_argument("--m", type=int)
    parser.add_argument("--slot-cycles", type=int)
    parser.add_argument("--row-cycles", type=int)
    parser.add_argument("--tones", type=int, default=40)
    parser.add_argument("--mode", choices=["linear", "modulo", "both"], default="both")
    parser.add_argument("--pivot-rule", choices=["oldest", "high"], default="high")
    parser.add_argument("--plant-clash", choices=["unit", "entry"])
    parser.add_argument("--search", action="store_true", help="find the smallest slot per M")
    parser.add_argument("--search-tones", type=int, default=10)
    parser.add_argument("--doc", help="write the reservation table to this file")
    args = parser.parse_args()

    try:
        package = read_package(PACKAGE)
        if args.case:
            for key, value in load_case(args.case).items():
                name = key.replace("-", "_")
                if not hasattr(args, name):
                    raise InputError(f"{args.case}: unknown setting {key}")
                setattr(args, name, value)
        args.m = args.m or package["M"]
        args.slot_cycles = args.slot_cycles or package["SLOT_CYCLES"]
        args.row_cycles = args.row_cycles or package["ROW_CYCLES"]
        if args.m not in (1, 2, 3, 4, 6, 12) or args.tones < 4:
            raise InputError(f"M = {args.m} or {args.tones} tones is not a valid setting")
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    found = {}
    if args.search:
        print(f"searching the smallest slot for M = 2, 3, 4 and 6 with {args.search_tones} tones")
        for m, (slot, row_cycles) in sorted(search(args.search_tones, args.pivot_rule,
                                                   range(16, 61), 4).items()):
            ok, _ = passes(m, slot, row_cycles, args.tones, args.pivot_rule)
            _, reason = passes(m, slot - 1, row_cycles, args.tones, args.pivot_rule)
            found[m] = (slot, row_cycles, reason if ok else f"fails with {args.tones} tones")
            print(f"  M = {m}: SLOT_CYCLES {slot} with ROW_CYCLES {row_cycles}"
                  f"{'' if ok else f', but fails with {args.tones} tones'}; one cycle less "
                  f"fails in {reason}")
        for m in (2, 3, 4, 6):
            if m not in found:
                print(f"  M = {m}: no slot up to {2 * TONE_LIMIT} cycles passes")

    failed = False
    modes = ["linear", "modulo"] if args.mode == "both" else [args.mode]
    doc_record = None
    print(f"M = {args.m}, SLOT_CYCLES = {args.slot_cycles}, ROW_CYCLES = {args.row_cycles}, "
          f"{args.tones} tones")
    for mode in modes:
        for gaps in (False, True):
            label = f"{mode} mode, {'with empty slots' if gaps else 'consecutive slots'}"
            print(f"simulating {label}")
            sim, record, errors, occupancy, live_peak, note = simulate(
                args.m, args.slot_cycles, args.row_cycles, mode, args.tones, gaps,
                args.pivot_rule, args.plant_clash)
            if note:
                print(f"  planted clash: {note}")
            if errors:
                failed = True
                for message in errors[:10]:
                    print(f"  CLASH {message}")
                if len(errors) > 10:
                    print(f"  ... {len(errors) - 10} more")
                continue
            figures = summary(sim, record, occupancy, live_peak, args.tones)
            print_summary(f"  {label} passes", figures)
            if not gaps and (doc_record is None or mode == args.mode):
                doc_record = (mode, record, figures)

    if args.doc:
        if doc_record is None:
            print("error: no passing run to tabulate", file=sys.stderr)
            return 1
        args.mode = doc_record[0]
        write_doc(pathlib.Path(args.doc), args, doc_record[2], doc_record[1], args.tones, found)
        print(f"wrote {args.doc}")

    if failed:
        print("SCHEDULE CHECK FAIL")
        return 1
    print("SCHEDULE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
