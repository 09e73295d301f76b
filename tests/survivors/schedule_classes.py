#!/usr/bin/env python3
"""Survivor analysis: group every tone of the bench runs by its tile control
schedule (make survivors).

Reads the run logs that tests/run_bench.sh wrote with the probe of
tests/survivors/probe_tctl.sv bound into every pce_tctl. A tone starts at
tile 0's boundary choice for its low row's absorb (j = 0); every later
boundary choice, drain choice and rotation-unit issue that carries the
tone's tag belongs to it, with its cycle counted from that start. Two tones
share a schedule when these lists are equal. Tones cut by a core reset are
left out and counted.

For survivor 102 it also gives, for every drain of tile 1's low row, the
cycles since that row's final visit of the tone and whether another
boundary choice of the tile came between.

Fails when a log is missing, holds no probe line or a line that does not
parse, when a mode has no tone or more schedules than --max-classes, when
tile 1 has no low-row drain, or when a HOLD line says that survivor 95's
term changed a boundary choice.
"""

import argparse
import collections
import glob
import os
import re
import sys

SLOT = 389
WINDOW = 3000   # cycles after a tone's start in which a reset cuts it

SCHED = re.compile(r'^- SCHED (\d+) (\d) (R|B|D|I)(.*)$')
HOLD = re.compile(r'^- HOLD tile (\d): hold (\d+) cycles, with the boundary free (\d+); '
                  r'choice changed by survivor 95\'s term (\d+)$')


def read_log(path, errors):
    tones = []
    latest = {}
    resets = []
    holds = []
    lines = 0
    drains = tile1_drains(path)
    for number, line in enumerate(open(path, errors='replace'), 1):
        line = line.rstrip('\n')
        if line.startswith('- HOLD'):
            m = HOLD.match(line)
            if not m:
                errors.append('%s:%d: unparsed line: %s' % (path, number, line))
                continue
            holds.append(tuple(int(x) for x in m.groups()))
            continue
        if not line.startswith('- SCHED'):
            continue
        m = SCHED.match(line)
        if not m:
            errors.append('%s:%d: unparsed line: %s' % (path, number, line))
            continue
        lines += 1
        cycle, tile, kind, rest = int(m.group(1)), int(m.group(2)), m.group(3), m.group(4).split()
        try:
            if kind == 'R':
                if rest:
                    raise ValueError
                if not resets or resets[-1] != cycle:
                    resets.append(cycle)
                continue
            mode = int(rest[0])
            if kind == 'B':
                tag, j, high = (int(x) for x in rest[1:])
                event = ('B', tile, j, high)
            elif kind == 'D':
                tag, high = (int(x) for x in rest[1:])
                event = ('D', tile, high)
            else:
                unit, op, ctx = int(rest[1]), int(rest[2]), int(rest[3], 16)
                if len(rest) != 4:
                    raise ValueError
                tag = (ctx >> 6) & 31          # unit_ctx_t: tone in bits 10:6
                event = ('I', tile, unit, op, ctx & ~(31 << 6))
        except (ValueError, IndexError):
            errors.append('%s:%d: unparsed line: %s' % (path, number, line))
            continue
        if kind == 'B' and tile == 0 and j == 0 and high == 0:
            tones.append({'tag': tag, 'start': cycle, 'mode': mode, 'events': []})
            latest[tag] = len(tones) - 1
        if tag in latest:
            tone = tones[latest[tag]]
            tone['events'].append(event + (cycle - tone['start'],))
    if lines == 0:
        errors.append('%s: no probe line' % path)
    return tones, resets, holds, drains


def tile1_drains(path):
    """For survivor 102: each low-row drain of tile 1, with the cycles since
    the row's final visit of its tone and whether another boundary choice
    of the tile came between."""
    choices = []
    drains = []
    for line in open(path, errors='replace'):
        m = SCHED.match(line.rstrip('\n'))
        if not m or m.group(2) != '1' or m.group(3) not in 'BD':
            continue
        cycle, rest = int(m.group(1)), m.group(4).split()
        if m.group(3) == 'B':
            choices.append((cycle, int(rest[1]), int(rest[2]), int(rest[3])))
        elif rest[2] == '0':
            tone = int(rest[1])
            finals = [c for c, t, j, high in choices if t == tone and j == 7 and high == 0]
            if not finals:
                drains.append(None)
                continue
            final = finals[-1]
            between = any(final < c < cycle for c, _, _, _ in choices)
            drains.append((cycle - final, between))
    return drains


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('logs', nargs='+', help='run logs of tests/run_bench.sh')
    parser.add_argument('--max-classes', type=int, required=True,
                        help='most schedules a mode may have')
    args = parser.parse_args()

    errors = []
    classes = collections.defaultdict(dict)
    cut = 0
    hold_sum = collections.defaultdict(lambda: [0, 0, 0])
    drain_sum = collections.Counter()
    for path in args.logs:
        if not os.path.isfile(path):
            errors.append('%s: no such log' % path)
            continue
        run = os.path.basename(path).split('test=')[-1].split(',verilator')[0].replace('.log', '')
        tones, resets, holds, drains = read_log(path, errors)
        for drain in drains:
            drain_sum[drain] += 1
        if not holds:
            errors.append('%s: no HOLD line' % path)
        for tile, hold, free, changed in holds:
            s = hold_sum[tile]
            s[0] += hold
            s[1] += free
            s[2] += changed
            if changed:
                errors.append('%s: survivor 95\'s term changed a boundary choice in tile %d (%d cycles)'
                              % (path, tile, changed))
        previous = None
        for tone in tones:
            gap = None if previous is None else tone['start'] - previous
            previous = tone['start']
            if any(tone['start'] <= r <= tone['start'] + WINDOW for r in resets):
                cut += 1
                continue
            if gap is None or any(previous - gap < r < previous for r in resets):
                after = 'first'
            elif gap >= 2 * SLOT:
                after = 'gap'
            else:
                after = str(gap)
            key = tuple(sorted(tone['events']))
            entry = classes[tone['mode']].setdefault(key, {'tones': 0, 'after': collections.Counter(),
                                                          'runs': collections.Counter()})
            entry['tones'] += 1
            entry['after'][after] += 1
            entry['runs'][run] += 1

    for mode in (0, 1):
        name = 'linear' if mode == 0 else 'modulo'
        found = classes.get(mode, {})
        if not found:
            errors.append('mode %s: no tone' % name)
            continue
        print('%s mode: %d schedules over %d tones' % (name, len(found), sum(e['tones'] for e in found.values())))
        for number, (key, entry) in enumerate(sorted(found.items(), key=lambda x: -x[1]['tones'])):
            print('  schedule %d: %d events, last at +%d cycles, %d tones; after %s; in %d runs'
                  % (number, len(key), max(e[-1] for e in key), entry['tones'],
                     ', '.join('%s %d' % kv for kv in sorted(entry['after'].items())), len(entry['runs'])))
        if len(found) > args.max_classes:
            errors.append('mode %s: %d schedules, more than %d' % (name, len(found), args.max_classes))
    print('tones cut by a core reset and left out: %d' % cut)
    for tile in sorted(hold_sum):
        hold, free, changed = hold_sum[tile]
        print('tile %d: absorb hold on %d cycles, %d of them with the boundary free; '
              'survivor 95\'s term changed %d choices' % (tile, hold, free, changed))
    if not drain_sum:
        errors.append('tile 1: no low-row drain')
    for drain, count in sorted(drain_sum.items(), key=lambda x: str(x[0])):
        if drain is None:
            print('tile 1: %d low-row drains with no final visit of their tone before them' % count)
        else:
            print('tile 1: %d low-row drains chosen %d cycles after the row\'s final visit, %s'
                  % (count, drain[0], 'with another boundary choice between' if drain[1] else 'with no boundary choice between'))
    for error in errors:
        print('ERROR ' + error)
    print('SCHEDULE CLASSES ' + ('FAIL' if errors else 'PASS'))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
