#!/usr/bin/env python3
"""Lehigh-PCE tile schedule model"""

import argparse
import bisect
import multiprocessing
import pathlib
import re
import sys
import tomllib
from collections import defaultdict, deque

# limits of the requirements
RECURSION_LIMIT = 24
TONE_LIMIT = 400

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
GENERATE_COMMAND = "python3 model/schedule.py --tones 40 --mode both --scan --doc doc/schedule.rst"

# job states of the tile control
IDLE, VISIT, SCALE, BACK, RELEASE = range(5)


class InputError(Exception):
    pass


def read_number(path, pattern):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    found = re.search(pattern, text)
    if not found:
        raise InputError(f"{path.relative_to(ROOT)}: no match for {pattern}")
    return int(found.group(1))


def read_rtl():
    """Sizes and latencies as the RTL sets them."""
    package = RTL / "pce_pkg.sv"
    values = {name: read_number(package, rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;")
              for name in ("M", "SLOT_CYCLES", "ROW_CYCLES")}
    for name in ("PIVOT_DEPTH", "ROW_DEPTH", "VECTOR_DEPTH"):
        values[name] = read_number(RTL / "pce_lbuf.sv", rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;")
    values["COEF_DEPTH"] = read_number(RTL / "pce_tctl.sv",
                                       r"localparam\s+int\s+COEF_DEPTH\s*=\s*(\d+)\s*;")
    values["BND_LATENCY"] = read_number(RTL / "pce_bnd.sv",
                                        r"localparam\s+int\s+BND_LATENCY\s*=\s*(\d+)\s*;")
    values["UNIT_STAGES"] = read_number(RTL / "pce_tile.sv",
                                        r"localparam\s+int\s+ROT_LATENCY\s*=\s*PAIR_CYCLES\s*\+\s*(\d+)\s*;")
    return values


class Rules:
    """Latencies and sizes of the built tile for one M."""

    def __init__(self, rtl, m, row_queue=None, vector_queue=None):
        self.m = m
        self.cycles = {"rot": 12 // m, "abs": -(-4 // m), "usc": -(-2 // m), "mac": -(-4 // m)}
        # unit latency from in_valid to out_valid
        self.latency = {op: n + rtl["UNIT_STAGES"] for op, n in self.cycles.items()}
        self.bnd_latency = rtl["BND_LATENCY"]
        self.depth = {"pivot": rtl["PIVOT_DEPTH"], "row": row_queue or rtl["ROW_DEPTH"],
                      "vector": vector_queue or rtl["VECTOR_DEPTH"]}
        self.coef_depth = rtl["COEF_DEPTH"]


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


def row_lbuf(high):
    return "ret" if high else "fwd"


def vector_lbuf(high):
    return "fwd" if high else "ret"


def row_output(high):
    return "ret_out" if high else "fwd_out"


def vector_output(high):
    return "fwd_out" if high else "ret_out"


class Element:
    __slots__ = ("tone", "kind", "index", "col")

    def __init__(self, tone, kind, index, col):
        self.tone = tone
        self.kind = kind
        self.index = index
        self.col = col

    def key(self):
        return (self.tone, self.index, self.col)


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
    """Cycle model of one tile's control, link buffers and unit timing."""

    def __init__(self, index, sim):
        self.index = index
        self.sim = sim
        self.rules = sim.rules
        self.record = sim.record
        self.low = index
        self.high = 7 - index
        self.shared_q = index in (1, 2)

        # link input flops and buffers
        self.link = {"fwd": None, "ret": None}
        self.queues = {(lbuf, kind): deque() for lbuf in ("fwd", "ret")
                       for kind in ("pivot", "row", "vector")}

        # boundary unit and coefficient queue
        self.bnd_issue = None
        self.bnd_last = None
        self.bnd_done = {}
        self.high_final_owed = False
        self.coef = deque()
        self.coef_credit = self.rules.coef_depth

        # job
        self.state = IDLE
        self.job = None
        self.element = 0
        self.rot_issue = None
        self.unit_free = [0, 0]
        self.mask = set()
        self.events = defaultdict(list)

        # back-substitution and results
        self.back_pending = [False, False]
        self.back_tone = [0, 0]
        self.back_next = [0, 0]
        self.back_hold = [0, 0]
        self.vector_hold = [0, 0]
        self.drain_pending = [False, False]
        self.drain_tone = [0, 0]
        self.drain_issue = None
        self.flags_issue = None
        self.result_count = [0, 0]
        self.result_tone = [0, 0]

        # output flops
        self.out = {"fwd_out": None, "ret_out": None}

    def error(self, message):
        self.record.errors.append(f"tile {self.index}: {message}")

    def row_of(self, high):
        return self.high if high else self.low

    def side(self, high):
        return "H" if high else "L"

    def pushing(self, lbuf, kind):
        element = self.link[lbuf]
        return element is not None and element.kind == kind

    def available(self, lbuf, kind, pops):
        count = len(self.queues[(lbuf, kind)])
        return count + self.pushing(lbuf, kind) - ((lbuf, kind) in pops)

    # one clock cycle: decide from the registers, then update them
    def step(self, t):
        rules = self.rules
        record = self.record
        mode_linear = self.sim.mode == "linear"
        pops = set()
        outputs = defaultdict(list)

        # registered pops of the cycle
        if self.bnd_issue is not None:
            pops.add((row_lbuf(self.bnd_issue["high"]), "pivot"))
        if self.rot_issue is not None and self.rot_issue["source"] is not None:
            pops.add(self.rot_issue["source"])

        # choose the next boundary visit, row H first
        def pivot_head(lbuf):
            queue = self.queues[(lbuf, "pivot")]
            if queue:
                return queue[0][0]
            return self.link[lbuf] if self.pushing(lbuf, "pivot") else None

        high_head = pivot_head("ret")
        low_head = pivot_head("fwd")
        low_absorb = low_head is not None and low_head.index == self.low
        low_ready = low_head is not None and not (self.shared_q and low_absorb
                                                  and self.high_final_owed)
        bnd_busy = self.bnd_last is not None and self.bnd_last < t < self.bnd_last + rules.bnd_latency
        choose = None
        if not bnd_busy and self.bnd_issue is None and self.coef_credit > 0:
            if high_head is not None:
                choose = {"high": True, "pivot": high_head}
            elif low_ready:
                choose = {"high": False, "pivot": low_head}

        # decide the next rotation unit operation
        issue = self.decide(t, pops)
        back_ready = [mode_linear and self.back_pending[r] and not self.drain_pending[r]
                      and self.back_hold[r] == 0
                      and self.available(vector_lbuf(bool(r)), "vector", pops) > 0
                      for r in (0, 1)]

        # choose a diagonal or the flags word for the result port
        slot_taken = t + 1 in self.mask
        allowed = [False, False]
        for r in (0, 1):
            sends_vector = mode_linear and (r == 1 or self.low != 0)
            allowed[r] = self.drain_pending[r] and (
                not sends_vector or ((not self.back_pending[r]
                                      or self.back_tone[r] == self.drain_tone[r])
                                     and self.vector_hold[r] == 0))
        drain_choose = None
        if not slot_taken and (allowed[0] or allowed[1]):
            drain_choose = 1 if allowed[1] else 0
        flags_choose = None
        if not slot_taken and drain_choose is None and 25 in self.result_count:
            flags_choose = 1 if self.result_count[1] == 25 else 0

        # pop the pivot of the visit issued last cycle and start the boundary unit
        if self.bnd_issue is not None:
            visit = self.bnd_issue
            high = visit["high"]
            i = self.row_of(high)
            queue = self.queues[(row_lbuf(high), "pivot")]
            if not queue:
                self.error(f"pivot queue read while empty at cycle {t}")
                raise StopIteration
            pivot, enter = queue.popleft()
            record.queues.append((self.index, f"{row_lbuf(high)}_pivot", enter, t, pivot.tone))
            tone, j = pivot.tone, pivot.index
            name = f"visit ({i},{j})"
            record.bnd_starts[(tone, i)].append(t)
            for cycle in range(t, t + rules.bnd_latency + 1):
                record.reserve(self.index, "boundary", cycle, tone, name)
            diag = entry(self.index, self.side(high), "R", i, tone % 2)
            if j > i:
                record.reserve(self.index, "rf_read_bnd", t, tone, name)
                record.reads.append((self.index, diag, t, (tone, "D", i, j - 1), name))
            self.bnd_done[t + rules.bnd_latency] = (high, tone, j, diag, name)
            self.bnd_last = t

        # pop the incoming element of the operation issued last cycle
        if self.rot_issue is not None:
            self.start_operation(t, self.rot_issue)

        # unit outputs of this cycle
        for event in self.events.pop(t, []):
            self.output(t, event, outputs)

        # a diagonal through the result read port
        if self.drain_issue is not None:
            high, tone = self.drain_issue
            i = self.row_of(high)
            diag = entry(self.index, self.side(high), "R", i, tone % 2)
            name = f"diagonal {i}"
            record.reserve(self.index, "rf_read_res", t, tone, name)
            record.reads.append((self.index, diag, t, (tone, "D", i, 7), name))
            outputs["res_port"].append((tone, False, name))
            if mode_linear and (high or self.low != 0):
                outputs[vector_output(high)].append((Element(tone, "vector", i, i), name))

        # the flags word
        if self.flags_issue is not None:
            outputs["res_port"].append((self.flags_issue, True, "flags"))

        # boundary result: diagonal write, coefficient set, final diagonal
        done = self.bnd_done.pop(t, None)
        if done is not None:
            high, tone, j, diag, name = done
            record.reserve(self.index, "rf_write_bnd", t, tone, name)
            record.writes.append((self.index, diag, t, (tone, "D", self.row_of(high), j), name))
            self.coef.append({"high": high, "tone": tone, "j": j, "enter": t})
            if j == 7 and self.drain_pending[int(high)]:
                self.error(f"final diagonal of row {self.row_of(high)} tone {tone} at cycle {t} "
                           f"before the last was drained")

        # merge the outputs into the output flops and the result port
        next_out = {"fwd_out": None, "ret_out": None}
        for port in ("fwd_out", "ret_out"):
            for element, name in outputs[port]:
                record.reserve(self.index, port, t + 1, element.tone, name)
                next_out[port] = element
                if link_target(self.index, port) is None:
                    self.error(f"sends on {port}, which is open, at cycle {t}")
        for tone, flags, name in outputs["res_port"]:
            record.reserve(self.index, "res_port", t + 1, tone, name)
            parity = tone % 2
            if flags:
                record.tone_end[tone] = max(record.tone_end[tone], t + 1)
                self.sim.flags_done += 1
            elif self.result_count[parity] and self.result_tone[parity] != tone:
                self.error(f"results of tones {self.result_tone[parity]} and {tone} in the tile "
                           f"at cycle {t}")

        # register updates
        self.update(t, choose, issue, back_ready, drain_choose, flags_choose, outputs, done)
        return next_out

    def decide(self, t, pops):
        rules = self.rules
        job = self.job
        if self.state == VISIT:
            unit = self.element & 1
            op = "abs" if job["absorb"] else "rot"
            latency = 1 + rules.latency[op]
            ready = self.available(row_lbuf(job["high"]), "row", pops) > 0
            if self.unit_free[unit] <= t and ready and t + latency not in self.mask:
                return {"unit": unit, "op": op, "latency": latency, "output": True,
                        "pass": False}
        elif self.state == SCALE:
            unit = self.element & 1
            latency = 1 + rules.latency["usc"]
            if self.unit_free[unit] <= t and t + latency not in self.mask:
                return {"unit": unit, "op": "usc", "latency": latency, "output": True,
                        "pass": False}
        elif self.state == BACK:
            latency = 1 + rules.latency["mac"]
            last = self.element == job["count"] - 1
            passing = job["index"] != 0
            ready = self.available(vector_lbuf(job["high"]), "vector", pops) > 0
            slot_free = (not last or t + latency not in self.mask) and \
                (not passing or t + rules.latency["mac"] not in self.mask)
            if self.unit_free[0] <= t and ready and slot_free:
                return {"unit": 0, "op": "mac", "latency": latency, "output": last,
                        "pass": passing}
        return None

    def describe(self, issue, t):
        """Operands, destination and output of one issued operation."""
        job = self.job
        high = job["high"]
        side = self.side(high)
        i, tone, e = job["index"], job["tone"], self.element
        parity = tone % 2
        op = dict(issue, tone=tone, high=high, decided=t, source=None, expect=None, read=None,
                  write=None, result=False, send=None, name=job["name"])
        if issue["op"] in ("rot", "abs"):
            j = job["j"]
            r_columns = 7 - i
            if e < r_columns:
                part, column, col = "R", i + 1 + e, i + 1 + e
            else:
                part, column, col = "Q", e - r_columns, 8 + e - r_columns
            op["source"] = (row_lbuf(high), "row")
            op["expect"] = (tone, j, col)
            rf = entry(self.index, side, part, column, parity)
            if job["final"] and part == "Q":
                op["result"] = True
            else:
                op["write"] = (rf, (tone, part, i, column, j))
            if issue["op"] == "rot":
                if not (part == "Q" and column == j):
                    op["read"] = (rf, (tone, part, i, column, j - 1))
                op["send"] = (row_output(high), Element(tone, "pivot" if e == 0 else "row", j, col))
        elif issue["op"] == "usc":
            column = i + 1 + e
            rf = entry(self.index, side, "R", column, parity)
            op["read"] = (rf, (tone, "R", i, column, 7))
            if self.sim.mode == "linear":
                op["write"] = (rf, (tone, "U", i, column))
            else:
                op["result"] = True
        else:
            column = job["column"]
            row = column - e
            op["source"] = (vector_lbuf(high), "vector")
            op["expect"] = (tone, column, row)
            op["read"] = (entry(self.index, side, "R", row, parity), (tone, "U", i, row))
            if issue["output"]:
                op["result"] = True
                if i != 0:
                    op["send"] = (vector_output(high), Element(tone, "vector", column, i))
        return op

    def start_operation(self, t, op):
        rules = self.rules
        record = self.record
        unit = op["unit"]
        for cycle in range(t, t + rules.cycles[op["op"]]):
            record.reserve(self.index, f"rot{unit}", cycle, op["tone"], op["name"])
        if op["read"] is not None:
            rf, label = op["read"]
            record.reserve(self.index, f"rf_read_rot{unit}", t, op["tone"], op["name"])
            record.reads.append((self.index, rf, t, label, op["name"]))
        if op["source"] is not None:
            queue = self.queues[op["source"]]
            if not queue:
                self.error(f"{op['source'][0]} {op['source'][1]} queue read while empty at "
                           f"cycle {t}")
                raise StopIteration
            element, enter = queue.popleft()
            record.queues.append((self.index, f"{op['source'][0]}_{op['source'][1]}", enter, t,
                                  element.tone))
            if element.key() != op["expect"]:
                self.error(f"{op['source'][0]} {op['source'][1]} queue holds tone {element.tone} "
                           f"element {element.index}/{element.col} at cycle {t}, "
                           f"{op['name']} expects {op['expect']}")
                raise StopIteration
            if op["pass"]:
                self.events[op["decided"] + rules.latency["mac"]].append(
                    {"passed": element, "high": op["high"], "name": op["name"]})

    def output(self, t, event, outputs):
        record = self.record
        if "passed" in event:
            outputs[vector_output(event["high"])].append((event["passed"], event["name"]))
            return
        if event["write"] is not None:
            rf, label = event["write"]
            record.reserve(self.index, f"rf_write_rot{event['unit']}", t, event["tone"],
                           event["name"])
            record.writes.append((self.index, rf, t, label, event["name"]))
        if event["result"]:
            outputs["res_port"].append((event["tone"], False, event["name"]))
        if event["send"] is not None:
            port, element = event["send"]
            outputs[port].append((element, event["name"]))

    def update(self, t, choose, issue, back_ready, drain_choose, flags_choose, outputs, done):
        rules = self.rules
        mode_linear = self.sim.mode == "linear"

        # link buffers
        for lbuf in ("fwd", "ret"):
            element = self.link[lbuf]
            if element is not None:
                self.queues[(lbuf, element.kind)].append((element, t))

        # boundary issue and the shared-Q hold
        self.bnd_issue = None
        if choose is not None:
            pivot = choose["pivot"]
            self.bnd_issue = {"high": choose["high"]}
            if choose["high"] and pivot.index == 7:
                self.high_final_owed = False
            elif not choose["high"] and pivot.index == self.low:
                self.high_final_owed = True
        coef_pop = self.state == RELEASE and not self.job["back"]
        self.coef_credit += coef_pop - (choose is not None)

        # result counts and flags
        for tone, flags, _ in outputs["res_port"]:
            if not flags:
                parity = tone % 2
                if flags_choose != parity:
                    self.result_count[parity] += 1
                    self.result_tone[parity] = tone
        if flags_choose is not None:
            self.result_count[flags_choose] = 0
            self.flags_issue = self.result_tone[flags_choose]
        else:
            self.flags_issue = None

        # diagonal drain
        self.drain_issue = None
        if drain_choose is not None:
            self.drain_issue = (bool(drain_choose), self.drain_tone[drain_choose])
            self.drain_pending[drain_choose] = False
        if done is not None and done[2] == 7:
            self.drain_pending[int(done[0])] = True
            self.drain_tone[int(done[0])] = done[1]

        # holds count down
        for r in (0, 1):
            self.back_hold[r] = max(0, self.back_hold[r] - 1)
            self.vector_hold[r] = max(0, self.vector_hold[r] - 1)

        # issue register, unit occupancy and output slots
        self.rot_issue = None
        if issue is not None:
            op = self.describe(issue, t)
            self.rot_issue = op
            self.unit_free[issue["unit"]] = t + rules.cycles[issue["op"]]
            if issue["output"]:
                self.mask.add(t + issue["latency"])
                self.events[t + issue["latency"]].append(op)
            if issue["pass"]:
                self.mask.add(t + rules.latency["mac"])
        self.mask.discard(t)

        # step the job
        job = self.job
        state = self.state
        if state == IDLE:
            self.element = 0
            if self.coef and self.coef[0]["enter"] < t:
                head = self.coef[0]
                high = head["high"]
                i = self.row_of(high)
                self.job = {"back": False, "high": high, "index": i, "j": head["j"],
                            "tone": head["tone"], "absorb": head["j"] == i,
                            "final": head["j"] == 7, "count": 8 - i + head["j"],
                            "name": f"visit ({i},{head['j']})"}
                self.state = VISIT
            elif back_ready[0] or back_ready[1]:
                high = back_ready[1]
                r = int(high)
                i = self.row_of(high)
                self.job = {"back": True, "high": high, "index": i,
                            "tone": self.back_tone[r], "column": self.back_next[r],
                            "count": self.back_next[r] - i, "final": False,
                            "name": f"column ({i},{self.back_next[r]})"}
                self.state = BACK
        elif state == VISIT:
            if issue is not None:
                self.element += 1
                if self.element == job["count"]:
                    self.element = 0
                    self.state = SCALE if job["final"] and job["index"] != 7 else RELEASE
        elif state == SCALE:
            if issue is not None:
                self.element += 1
                if job["index"] + self.element == 7:
                    self.element = 0
                    self.state = RELEASE
        elif state == BACK:
            if issue is not None:
                self.element += 1
                if self.element == job["count"]:
                    self.element = 0
                    self.state = RELEASE
        else:
            self.state = IDLE
            r = int(job["high"])
            if job["back"]:
                self.back_next[r] = job["column"] + 1
                if job["column"] == 7:
                    self.back_pending[r] = False
                self.vector_hold[r] = rules.latency["mac"] + 1
            else:
                head = self.coef.popleft()
                self.record.queues.append((self.index, "coef", head["enter"], t, head["tone"]))
                if job["final"]:
                    self.back_hold[r] = rules.latency["usc"] + 1
                if job["final"] and mode_linear and job["index"] != 7:
                    if self.back_pending[r]:
                        self.error(f"back-substitution of row {job['index']} still running at "
                                   f"tone {job['tone']}'s final visit, cycle {t}")
                    self.back_pending[r] = True
                    self.back_tone[r] = job["tone"]
                    self.back_next[r] = job["index"] + 1


class Simulation:
    def __init__(self, rules, slot_cycles, row_cycles, mode, slots):
        self.rules = rules
        self.slot_cycles = slot_cycles
        self.row_cycles = row_cycles
        self.mode = mode
        self.slots = slots
        self.record = Record()
        self.tiles = [Tile(k, self) for k in range(4)]
        self.feed = {}
        self.flags_done = 0

    # Plan the pivots first and let a row element slip to the next free cycle, as the feeder does.
    def plan_tone(self, tone, start):
        for j in range(8):
            cycle = start + self.row_cycles * j
            if cycle in self.feed:
                self.record.errors.append(f"feeder: two pivots at cycle {cycle}")
            self.feed[cycle] = Element(tone, "pivot", j, 0)
        for j in range(8):
            first = start + self.row_cycles * j
            for offset, col in enumerate(list(range(1, 8)) + [8 + c for c in range(j + 1)], 1):
                cycle = first + offset
                while cycle in self.feed:
                    cycle += 1
                self.feed[cycle] = Element(tone, "row", j, col)

    def run(self):
        tones = len(self.slots)
        for tone, slot in enumerate(self.slots):
            start = slot * self.slot_cycles
            self.record.tone_start[tone] = start
            self.plan_tone(tone, start)
        for cycle, element in self.feed.items():
            self.record.reserve(-1, "feeder_out", cycle, element.tone, f"feed row {element.index}")
        horizon = self.slots[-1] * self.slot_cycles + 20 * TONE_LIMIT
        tiles = self.tiles
        try:
            for t in range(horizon):
                outputs = [tile.step(t) for tile in tiles]

                # move the link flops, then the output flops
                for k, tile in enumerate(tiles):
                    tile.link["fwd"] = self.feed.pop(t, None) if k == 0 else tiles[k - 1].out["fwd_out"]
                    tile.link["ret"] = tiles[k + 1].out["ret_out"] if k < 3 else tiles[3].out["fwd_out"]
                for tile, out in zip(tiles, outputs):
                    tile.out = out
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


def check(record, rules):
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

    # Count a queue entry from the cycle after its push to its pop, as the buffer's count does.
    occupancy = {}
    events = defaultdict(list)
    for tile, queue, enter, leave, tone in record.queues:
        if leave <= enter:
            errors.append(f"queue: tile {tile} {queue} entry of tone {tone} leaves at {leave}, "
                          f"not after it enters at {enter}")
        events[(tile, queue)].append((enter + 1, 1))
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
        size = rules.coef_depth if queue == "coef" else rules.depth[queue.split("_")[-1]]
        if peak > size:
            errors.append(f"queue: tile {tile} {queue} holds {peak} entries at cycle "
                          f"{peak_cycle}, size {size}")

    # register-file entries
    writes = defaultdict(list)
    for tile, rf_entry, cycle, label, job in record.writes:
        if not 0 <= rf_entry < 25:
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
        if peak > 25:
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


def simulate(rules, slot_cycles, row_cycles, mode, tones, gaps, planted=None):
    sim = Simulation(rules, slot_cycles, row_cycles, mode, slot_pattern(tones, gaps))
    record = sim.run()
    note = None
    if planted:
        note = plant(record, planted, tones // 2)
    errors, occupancy, live_peak = check(record, rules)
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
    ends = [record.tone_end[t] - record.tone_start[t] for t in range(tones)]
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
        "latency_min": min(ends),
        "latency_middle": ends[middle],
        "interval": intervals_seen,
        "busiest": busiest,
        "queue_peak": dict(queue_peak),
        "occupancy": occupancy,
        "live_peak": live_peak,
        "recursion": sim.rules.bnd_latency + 1,
        "recursion_gap": min(gaps) if gaps else None,
    }


def print_summary(label, figures):
    print(f"{label}:")
    interval = figures["interval"]
    print(f"  steady-state tone interval P: {', '.join(str(i) for i in interval)} cycles")
    print(f"  tone latency, slot start to the last flags word: {figures['latency_min']} to "
          f"{figures['latency']} cycles, {figures['latency_middle']} for the middle tone")
    print(f"  boundary recursion: {figures['recursion']} cycles from diagonal read to the next "
          f"read (limit {RECURSION_LIMIT}), visits of one row at least "
          f"{figures['recursion_gap']} cycles apart")
    for tile in range(4):
        peaks = {q: p for (t, q), p in figures["occupancy"].items() if t == tile}
        print(f"  tile {tile} queue peaks: " + ", ".join(f"{q} {peaks[q]}" for q in sorted(peaks)))
    print("  live entries: " + ", ".join(f"tile {t} {figures['live_peak'].get(t, 0)}"
                                         for t in range(4)))


def scenarios():
    for mode in ("linear", "modulo"):
        for gaps in (False, True):
            yield mode, gaps


def run_scenario(task):
    rules, slot_cycles, row_cycles, tones, mode, gaps = task
    errors = simulate(rules, slot_cycles, row_cycles, mode, tones, gaps)[2]
    label = f"{mode}{' with empty slots' if gaps else ''}"
    return f"{label}: {errors[0]}" if errors else None


def verdict(pool, rules, slot_cycles, row_cycles, tones):
    """First clash over both modes, on consecutive slots and with empty slots."""
    tasks = [(rules, slot_cycles, row_cycles, tones, mode, gaps) for mode, gaps in scenarios()]
    for reason in pool.map(run_scenario, tasks):
        if reason:
            return reason
    return None


def scan(pool, rules, slot_cycles, row_cycles, tones):
    """Step the slot down from the setting to the first slot that fails."""
    slot = slot_cycles
    while slot > 7 * row_cycles + 16:
        reason = verdict(pool, rules, slot, row_cycles, tones)
        print(f"  SLOT_CYCLES {slot}: {'fails, ' + reason if reason else 'passes'}")
        if reason:
            return slot, reason
        slot -= 1
    return None, None


CHAIN_HEADER = re.compile(r"^chain: M (\d+), SLOT_CYCLES (\d+), ROW_CYCLES (\d+)")
CHAIN_QUEUE = re.compile(r"g_tile\[(\d)\]\.u_tile\.u_lbuf_(fwd|ret): pce_lbuf: (\w+) queue overflow")


def read_chain_log(path):
    """Settings, verdict and first error of one chain test log."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read chain log {path}: {error}")
    settings = None
    first_error = None
    passed = None
    for line in lines:
        found = CHAIN_HEADER.match(line)
        if found:
            settings = tuple(int(value) for value in found.groups())
        if first_error is None and ("%Error" in line or "Assertion failed" in line):
            first_error = line.strip()
        if line.startswith("BENCH PASS"):
            passed = True
        elif line.startswith("BENCH FAIL") or line.startswith("Aborting"):
            passed = False
    if settings is None:
        raise InputError(f"{path}: no chain settings line")
    if passed is None:
        raise InputError(f"{path}: no verdict, the run did not finish")
    if passed and first_error:
        raise InputError(f"{path}: BENCH PASS after an error: {first_error}")
    return settings, passed, first_error


def compare_chain(pool, rules, path, tones):
    (m, slot_cycles, row_cycles), passed, first_error = read_chain_log(path)
    if m != rules.m:
        raise InputError(f"{path}: chain test ran at M = {m}, the model at M = {rules.m}")
    print(f"chain test at SLOT_CYCLES {slot_cycles}, ROW_CYCLES {row_cycles}: "
          f"{'passes' if passed else 'fails, ' + (first_error or 'BENCH FAIL')}")
    reason = verdict(pool, rules, slot_cycles, row_cycles, tones)
    print(f"model at SLOT_CYCLES {slot_cycles}: {'fails, ' + reason if reason else 'passes'}")
    if passed != (reason is None):
        print(f"SCHEDULE CHAIN MISMATCH at SLOT_CYCLES {slot_cycles}")
        return False
    found = CHAIN_QUEUE.search(first_error or "")
    if found:
        tile, lbuf, kind = found.groups()
        if f"queue: tile {tile} {lbuf}_{kind} " not in reason:
            print(f"SCHEDULE CHAIN MISMATCH at SLOT_CYCLES {slot_cycles}: the chain test overflows "
                  f"tile {tile} {lbuf}_{kind}, the model fails elsewhere")
            return False
    print(f"SCHEDULE CHAIN MATCH at SLOT_CYCLES {slot_cycles}: both {'pass' if passed else 'fail'}")
    return True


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
    parser.add_argument("--row-queue", type=int, help="row queue depth instead of the RTL's")
    parser.add_argument("--vector-queue", type=int, help="vector queue depth instead of the RTL's")
    parser.add_argument("--tones", type=int, default=40)
    parser.add_argument("--mode", choices=["linear", "modulo", "both"], default="both")
    parser.add_argument("--plant-clash", choices=["unit", "entry"])
    parser.add_argument("--scan", action="store_true", help="step the slot down to the first failure")
    parser.add_argument("--chain-log", action="append", default=[],
                        help="compare with a chain test log at its own slot")
    parser.add_argument("--doc", help="write the reservation table to this file")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    try:
        rtl = read_rtl()
        if args.case:
            for key, value in load_case(args.case).items():
                name = key.replace("-", "_")
                if not hasattr(args, name):
                    raise InputError(f"{args.case}: unknown setting {key}")
                setattr(args, name, value)
        args.m = args.m or rtl["M"]
        args.slot_cycles = args.slot_cycles or rtl["SLOT_CYCLES"]
        args.row_cycles = args.row_cycles or rtl["ROW_CYCLES"]
        if args.m not in (1, 2, 3, 4, 6, 12) or args.tones < 4:
            raise InputError(f"M = {args.m} or {args.tones} tones is not a valid setting")
        rules = Rules(rtl, args.m, args.row_queue, args.vector_queue)
    except InputError as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    failed = False
    modes = ["linear", "modulo"] if args.mode == "both" else [args.mode]
    doc_record = None
    print(f"M = {args.m}, SLOT_CYCLES = {args.slot_cycles}, ROW_CYCLES = {args.row_cycles}, "
          f"{args.tones} tones, queues {rules.depth}")
    for mode in modes:
        for gaps in (False, True):
            label = f"{mode} mode, {'with empty slots' if gaps else 'consecutive slots'}"
            print(f"simulating {label}")
            sim, record, errors, occupancy, live_peak, note = simulate(
                rules, args.slot_cycles, args.row_cycles, mode, args.tones, gaps, args.plant_clash)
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
            if not gaps and (doc_record is None or mode == "linear"):
                doc_record = (mode, record, figures)

    with multiprocessing.Pool(args.workers) as pool:
        first_fail = None
        if args.scan or args.doc:
            print(f"stepping SLOT_CYCLES down from {args.slot_cycles}")
            first_fail = scan(pool, rules, args.slot_cycles, args.row_cycles, args.tones)
            if first_fail[0] is None:
                print("  no slot down to the row spacing fails")
            else:
                print(f"  first failure at {first_fail[0]}, {args.slot_cycles - first_fail[0]} "
                      f"cycles below SLOT_CYCLES")
        try:
            for path in args.chain_log:
                if not compare_chain(pool, rules, path, args.tones):
                    failed = True
        except InputError as error:
            print(f"error: {error}", file=sys.stderr)
            return 2

    if args.doc:
        if doc_record is None or failed:
            print("error: no passing run to tabulate", file=sys.stderr)
            return 1
        write_doc(pathlib.Path(args.doc), args, rules, doc_record, first_fail)
        print(f"wrote {args.doc}")

    if failed:
        print("SCHEDULE CHECK FAIL")
        return 1
    print("SCHEDULE CHECK PASS")
    return 0


def write_doc(path, args, rules, doc_record, first_fail):
    mode, record, figures = doc_record
    tones = args.tones
    middle = tones // 2
    table = tone_table(record, middle)
    entries = entry_table(record, middle)
    latency = rules.latency
    cycles = rules.cycles
    title = "Lehigh-PCE tile schedule"
    lines = [".. Generated by model/schedule.py. Do not edit: run the command below again.", "",
             title, "=" * len(title), ""]
    lines += [
        f"This is the reservation table of the built tile (``pce_tile``) for M = {args.m}, "
        f"SLOT_CYCLES = {args.slot_cycles} and ROW_CYCLES = {args.row_cycles} in {mode} mode. "
        f"It shows tone {middle} of {tones} tones on consecutive slots, and every cycle is an "
        "offset from the start of the tone's slot.",
        "",
        "The table is generated by the schedule model, a cycle model of the tile control "
        "(``pce_tctl``), the link input buffers and the unit latencies. The model reads M, "
        "SLOT_CYCLES and ROW_CYCLES from ``pce_pkg``, the queue depths from ``pce_lbuf`` and "
        "``pce_tctl`` and the boundary latency from ``pce_bnd``. You regenerate this page "
        "after any change to the tile's RTL with:",
        "",
        "::",
        "",
        f"   {GENERATE_COMMAND}",
        "",
        "Latencies and sizes",
        "-" * 19,
        "",
        ".. list-table::", "   :header-rows: 1", "",
        "   * - item", "     - cycles or entries",
        "   * - boundary unit, issue (diagonal read) to diagonal write and coefficient set",
        f"     - {rules.bnd_latency}",
        "   * - boundary unit, pivot taken to the next pivot taken",
        f"     - {rules.bnd_latency + 1}",
        "   * - issue cycles of an element pair, absorb element, scaling and product",
        f"     - {cycles['rot']}, {cycles['abs']}, {cycles['usc']}, {cycles['mac']}",
        "   * - issue decision to unit output, same four operations",
        f"     - {latency['rot'] + 1}, {latency['abs'] + 1}, {latency['usc'] + 1}, "
        f"{latency['mac'] + 1}",
        "   * - issue decision to a passed vector element's output",
        f"     - {latency['mac']}",
        "   * - unit output to the receiver's input flop",
        "     - 2",
        "   * - dead cycles between two jobs",
        "     - 2",
        "   * - link queues (pivot, row, vector), each link input",
        f"     - {rules.depth['pivot']}, {rules.depth['row']}, {rules.depth['vector']}",
        "   * - coefficient queue",
        f"     - {rules.coef_depth}",
        "",
        "Timing conventions",
        "-" * 18,
        "",
        "A unit output at cycle ``t`` is written to the register file at the end of ``t``, "
        "leaves in the link output flop or on the result port at ``t + 1``, and is in the "
        "receiver's input flop at ``t + 2``. The receiver can issue on an element from the "
        "cycle it sits in the input flop and pops it one cycle after the issue, when the "
        "register-file read of the same operation takes place. The boundary unit reads the "
        "diagonal in its issue cycle and writes it back "
        f"{rules.bnd_latency} cycles later. An idle job sees the coefficient set from the next "
        "cycle and can issue its first element one cycle after that. A coefficient set leaves "
        "its queue in the release cycle after the job's last issue, which is the first of the "
        "two dead cycles.",
        "",
        "The tile follows these rules of the tile control:",
        "",
        "* The boundary unit takes row H's pivot first and row L's otherwise, only while the "
        "coefficient queue has room. In tiles 1 and 2, row L's absorb of a tone waits until "
        "row H's final visit of the tone before has started.",
        "* A job starts only when the previous one has been released. Visit jobs go before "
        "back-substitution jobs, and a visit job alternates its elements between the two "
        "rotation units, one issue a cycle.",
        "* Every issue reserves its output cycle, and the diagonal drain and the flags word "
        "take a cycle that no unit has reserved.",
        "* A back-substitution column runs on rotation unit 0 once the row's diagonal has "
        "been drained and the scaling has been written, and a diagonal waits for the row's "
        "back-substitution of the tone before.",
        "",
    ]
    lines += ["Summary", "-" * 7, "",
              ".. list-table::", "   :header-rows: 1", "",
              "   * - figure", "     - value",
              "   * - steady-state tone interval P",
              f"     - {', '.join(str(i) for i in figures['interval'])} cycles",
              "   * - tone latency, slot start to the last flags word",
              f"     - {figures['latency_middle']} cycles",
              "   * - boundary recursion, diagonal read to the next read of the row",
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
    lines += ["Slot margin", "-" * 11, ""]
    if first_fail and first_fail[0] is not None:
        slot, reason = first_fail
        lines += [
            f"The model steps SLOT_CYCLES down from {args.slot_cycles} with the same {tones} tones "
            f"in both modes, on consecutive slots and with empty slots. Every slot down to "
            f"{slot + 1} passes, and {slot} is the first that fails:",
            "",
            "::",
            "",
            f"   {reason}",
            "",
            f"The built slot of {args.slot_cycles} cycles therefore clears the first failing slot "
            f"by {args.slot_cycles - slot} cycles. The option ``--chain-log`` compares the model's "
            "verdict with a log of the four-tile chain test at the slot that the log reports, "
            "and fails when the two disagree.",
            ""]
    else:
        lines += ["No slot down to the row spacing fails in the model.", ""]
    lines += ["Reservation table", "-" * 17, ""]
    for tile in range(4):
        heading = f"Tile {tile} (rows {tile} and {7 - tile})"
        lines += [heading, "~" * len(heading), "",
                  ".. list-table::", "   :header-rows: 1", "   :widths: 20 80", "",
                  "   * - resource", "     - busy cycles"]
        for resource in RESOURCES:
            busy = table[tile].get(resource)
            if busy:
                lines += [f"   * - ``{resource}``", f"     - {format_spans(intervals(busy))}"]
        lines.append("")
        lines += [".. list-table::", "   :header-rows: 1", "", "   * - entry",
                  "     - first write to last read"]
        for rf_entry in sorted(entries[tile]):
            begin, end = entries[tile][rf_entry]
            lines += [f"   * - {rf_entry}", f"     - {begin}-{end}"]
        lines.append("")
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
