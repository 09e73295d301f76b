#!/usr/bin/env python3
# Combined IR drop and grid EM check

import argparse
import bisect
import csv
import os
import re
import sys
import tomllib

RAILS = ('VDD', 'VSS')


# Turn a simulator dump of the workload run into one activity file a level:
# each net's transitions per ns and the share of time it is high, by the
# flat net names of the final netlists.
def activity(argv):
    import numpy

    parser = argparse.ArgumentParser(prog='ir_em.py activity')
    parser.add_argument('--vcd', required=True)
    parser.add_argument('--scope', required=True, help='dotted path of the design in the dump')
    parser.add_argument('--tile', required=True, help='tile instance whose bits the tile run takes')
    parser.add_argument('--period', type=float, required=True, help='core clock period in ns')
    parser.add_argument('--out', required=True)
    options = parser.parse_args(argv)

    # read the header: each code's width and the flat names of its bits
    scope = options.scope.split('.')
    path = []
    signals = {}
    timescale = []
    units = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}
    dump = open(options.vcd, 'rb')
    print(f'activity: reading {options.vcd}')
    for line in dump:
        words = line.decode(errors='replace').split()
        if not words:
            continue
        if words[0] == '$timescale' or (timescale and timescale[-1] != '$end'):
            timescale.extend(words)
        elif words[0] == '$scope':
            path.append(words[2].lstrip('\\'))
        elif words[0] == '$upscope':
            path.pop()
        elif words[0] == '$var' and path[:len(scope)] == scope:
            width, code, name = int(words[2]), words[3], words[4].lstrip('\\')
            if words[1] == 'parameter':
                continue
            prefix = '.'.join(path[len(scope):] + [name])
            found = re.match(r'\[(-?\d+):(-?\d+)\]$', words[5]) if len(words) > 6 else None
            if found:
                high, low = int(found.group(1)), int(found.group(2))
                step = -1 if high >= low else 1
                names = [f'{prefix}[{index}]' for index in range(high, low + step, step)]
            else:
                names = [prefix] if width == 1 else [f'{prefix}[{index}]' for index in range(width - 1, -1, -1)]
            if len(names) != width:
                sys.exit(f'ERROR {options.vcd}: {prefix} has {len(names)} names for {width} bits')
            entry = signals.setdefault(code, {'width': width, 'names': []})
            entry['names'].extend(names)
        elif words[0] == '$enddefinitions':
            break
    if not signals:
        sys.exit(f'ERROR {options.vcd}: nothing under {options.scope}')
    found = re.match(r'(\d+)\s*([munpf]?s)$', ' '.join(word for word in timescale if not word.startswith('$')))
    if not found:
        sys.exit(f'ERROR {options.vcd}: timescale not read: {" ".join(timescale)}')
    tick_ns = int(found.group(1)) * units[found.group(2)]

    # Count a one-bit code's transitions and time high as its changes come.
    # Wider codes keep their changes and fold them into bit counts in
    # blocks, so that memory stays bounded.
    scalars = {}
    for code, entry in signals.items():
        entry.update(times=[], values=[], toggles=numpy.zeros(entry['width']), high=numpy.zeros(entry['width']))
        if entry['width'] == 1:
            scalars[code.encode()] = [ord('x'), 0, 0, 0, entry]
    vectors = {code.encode(): entry for code, entry in signals.items() if entry['width'] > 1}

    def fold(entry, end=None):
        times, values = entry['times'], entry['values']
        if end is not None:
            times = times + [end]
            values = values + [values[-1]]
        if len(times) < 2:
            return
        width = entry['width']
        padded = [value.rjust(width, value[0] if value[0] in 'xz' else '0')[-width:] for value in values]
        bits = numpy.frombuffer(''.join(padded).encode(), dtype=numpy.uint8).reshape(len(padded), width) == ord('1')
        spans = numpy.diff(numpy.array(times, dtype=numpy.float64))
        entry['toggles'] += (bits[1:] != bits[:-1]).sum(axis=0)
        entry['high'] += (bits[:-1] * spans[:, None]).sum(axis=0)
        entry['times'], entry['values'] = entry['times'][-1:], entry['values'][-1:]

    one = ord('1')
    hash_sign = ord('#')
    scalar_heads = set(b'01xzXZ')
    vector_heads = set(b'bB')
    now = 0
    for line in dump:
        head = line[0] if line else 0
        if head in scalar_heads:
            state = scalars.get(line[1:].rstrip())
            if state is None:
                continue
            if state[0] == one:
                state[3] += now - state[1]
            if (head == one) != (state[0] == one):
                state[2] += 1
            state[0] = head
            state[1] = now
        elif head == hash_sign:
            now = int(line[1:])
        elif head in vector_heads:
            value, code = line[1:].split()
            entry = vectors.get(code)
            if entry is None:
                state = scalars.get(code)
                if state is not None:
                    if state[0] == one:
                        state[3] += now - state[1]
                    if (value[-1] == one) != (state[0] == one):
                        state[2] += 1
                    state[0] = value[-1]
                    state[1] = now
                continue
            entry['times'].append(now)
            entry['values'].append(value.decode().lower())
            if len(entry['times']) >= 4096:
                fold(entry)
    end = now
    if end <= 0:
        sys.exit(f'ERROR {options.vcd}: no time passed')
    for entry in vectors.values():
        if entry['times']:
            fold(entry, end)
    for value, since, toggles, high, entry in scalars.values():
        entry['toggles'][0] = toggles
        entry['high'][0] = high + (end - since if value == one else 0)

    # write one file a level
    span_ns = end * tick_ns
    cycles = span_ns / options.period
    os.makedirs(options.out, exist_ok=True)
    tile_prefix = options.tile + '.'
    outputs = {'pce_tile': [], 'pce_top': []}
    for entry in signals.values():
        for index, name in enumerate(entry['names']):
            bit = index % entry['width']
            row = (name, entry['toggles'][bit] / span_ns, entry['high'][bit] / end)
            if name.startswith(tile_prefix):
                outputs['pce_tile'].append((name[len(tile_prefix):],) + row[1:])
            elif not re.match(r'u_tile\d+\.', name):
                outputs['pce_top'].append(row)
    for level, rows in outputs.items():
        file_name = os.path.join(options.out, f'activity_{level}.csv')
        with open(file_name, 'w') as file:
            file.write('name,density,duty\n')
            for name, density, duty in sorted(rows):
                file.write(f'{name},{density:.6g},{duty:.4f}\n')
        # Leave out the nets that switch at clock rate from the mean.
        rates = [density * options.period for _, density, _ in rows]
        data = [rate for rate in rates if rate < 1.5]
        mean = sum(data) / len(data) if data else 0.0
        print(f'activity: {level} {len(rows)} bits over {cycles:.0f} cycles ({span_ns:.1f} ns), '
              f'{len(rates) - len(data)} at clock rate, the others at {mean:.4f} transitions a cycle on average')
    return 0


if len(sys.argv) > 1 and sys.argv[1] == 'activity':
    sys.exit(activity(sys.argv[2:]))

parser = argparse.ArgumentParser()
parser.add_argument('--tile', required=True, help='output folder of the tile run')
parser.add_argument('--top', required=True, help='output folder of the top run')
parser.add_argument('--tech-lef', required=True)
parser.add_argument('--tile-limits', required=True)
parser.add_argument('--top-limits', required=True)
parser.add_argument('--pending', required=True)
parser.add_argument('--supply', type=float, default=1.2)
parser.add_argument('--total-pct', type=float, default=3.0)
args = parser.parse_args()

errors = {}
failures = []


def error(text, kind=None):
    errors[kind or text] = errors.get(kind or text, 0) + 1
    if errors[kind or text] <= 3:
        print(f'ERROR {text}')


# listed misses, one key a line
pending = set()
if not os.path.exists(args.pending):
    error(f'missing {args.pending}')
else:
    for line in open(args.pending):
        line = line.split('#')[0].strip()
        if line:
            pending.add(line.split()[0])


def judge(rail, item, ok, text):
    key = f'ir_em.{rail}.{item}'
    if ok:
        return 'pass'
    if key in pending:
        print(f'PENDING {key}: {text}')
        return 'pending'
    print(f'FAIL {key}: {text}')
    failures.append(key)
    return 'FAIL'


def read_csv(path, header):
    if not os.path.exists(path):
        error(f'missing {path}')
        return []
    with open(path, newline='') as file:
        rows = list(csv.reader(file))
    if not rows or rows[0] != header:
        error(f'{path}: header is not {",".join(header)}')
        return []
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(header):
            error(f'{path}:{number}: {len(row)} fields, {len(header)} expected')
            return []
    return rows[1:]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        error(f'{where}: not a number: {text!r}')
        return None


# layer order and DC current limits of the technology LEF
layers = []
limits = {}
if not os.path.exists(args.tech_lef):
    error(f'missing {args.tech_lef}')
else:
    current = None
    for line in open(args.tech_lef, errors='replace'):
        opening = re.match(r'LAYER\s+(\S+)\s*(#.*)?$', line)
        words = line.split('#')[0].replace(';', ' ').split()
        if opening and current is None:
            current = {'name': opening.group(1), 'type': None}
        elif current and len(words) == 2 and words[0] == 'END' and words[1] == current['name']:
            if current['type'] in ('ROUTING', 'CUT'):
                layers.append(current)
            current = None
        elif current and len(words) >= 2 and words[0] == 'TYPE':
            current['type'] = words[1]
        elif current and words[:1] == ['DCCURRENTDENSITY']:
            if words[1:2] != ['AVERAGE'] or len(words) != 3:
                error(f'{args.tech_lef}: DCCURRENTDENSITY of {current["name"]} not read: {line.strip()}')
            else:
                limits[current['name']] = float(words[2])
layer_index = {layer['name']: index for index, layer in enumerate(layers)}
layer_type = {layer['name']: layer['type'] for layer in layers}


def cut_between(lower, upper):
    first, second = sorted((layer_index.get(lower, -9), layer_index.get(upper, -9)))
    if first < 0 or second - first != 2 or layer_type[layers[first + 1]['name']] != 'CUT':
        return None
    return layers[first + 1]['name']


# each level's share of the supply
def share(path):
    if not os.path.exists(path):
        error(f'missing {path}')
        return None
    with open(path, 'rb') as file:
        value = tomllib.load(file).get('limits', {}).get('ir_drop_pct')
    if value is None:
        error(f'{path}: no limits.ir_drop_pct')
    return value


tile_share = share(args.tile_limits)
top_share = share(args.top_limits)


def log_drops(folder):
    path = os.path.join(folder, 'ir_em.log')
    if not os.path.exists(path):
        error(f'missing {path}')
        return {}
    text = open(path, errors='replace').read()
    if 'ir_em: done' not in text:
        error(f'{path}: the run did not finish')
    drops = {}
    for report in text.split('########## IR report')[1:]:
        found = re.search(r'^Net\s*:\s*(\S+)$(?:.*\n)*?^Worstcase IR drop:\s*(\S+) V', report, re.M)
        if found:
            drops[found.group(1)] = float(found.group(2))
        else:
            error(f'{path}: IR report not read')
    return drops


def drops_of(folder, rail):
    header = ['Instance', 'Terminal', 'Layer', 'X location', 'Y location', 'Voltage']
    path = os.path.join(folder, f'voltage_{rail}.csv')
    worst = {}
    for row in read_csv(path, header):
        volts = number(row[5], path)
        if volts is None:
            return {}
        drop = args.supply - volts if rail == 'VDD' else volts
        worst[row[0]] = max(drop, worst.get(row[0], drop))
    if not worst:
        error(f'{path}: no instance voltages')
    return worst


# Read each net's straps, pins and vias. A wire piece takes the width of
# the narrowest shape along it under its middle, a via piece the cuts of the
# via under one of its ends.
class Grid:
    def __init__(self, path):
        header = ['kind', 'layer', 'xmin', 'ymin', 'xmax', 'ymax', 'cuts']
        self.shapes = {}
        self.vias = {}
        for row in read_csv(path, header):
            box = [number(value, path) for value in row[2:6]]
            if None in box:
                return
            if row[0] in ('wire', 'pin'):
                self.shapes.setdefault(row[1], []).append(box)
            elif row[0] == 'via':
                self.vias.setdefault(row[1], []).append(box + [int(row[6])])
            else:
                error(f'{path}: unknown shape kind {row[0]}')
        for table in (self.shapes, self.vias):
            for name in table:
                table[name].sort()
        self.starts = {name: [box[0] for box in boxes] for name, boxes in self.shapes.items()}
        self.via_starts = {name: [box[0] for box in boxes] for name, boxes in self.vias.items()}
        self.reach = {name: max(box[2] - box[0] for box in boxes) for name, boxes in self.shapes.items()}
        self.via_reach = {name: max(box[2] - box[0] for box in boxes) for name, boxes in self.vias.items()}

    def width(self, layer, x0, y0, x1, y1):
        boxes = self.shapes.get(layer, [])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        low = bisect.bisect_left(self.starts.get(layer, []), x - self.reach.get(layer, 0) - 0.001)
        high = bisect.bisect_right(self.starts.get(layer, []), x + 0.001)
        widths = []
        for box in boxes[low:high]:
            if box[0] - 0.001 <= x <= box[2] + 0.001 and box[1] - 0.001 <= y <= box[3] + 0.001:
                along_x = box[2] - box[0] >= box[3] - box[1]
                if (y0 == y1) == along_x:
                    widths.append(box[3] - box[1] if along_x else box[2] - box[0])
        return min(widths) if widths else None

    def cuts(self, layer, ends):
        boxes = self.vias.get(layer, [])
        found = []
        for x, y in ends:
            low = bisect.bisect_left(self.via_starts.get(layer, []), x - self.via_reach.get(layer, 0) - 0.001)
            high = bisect.bisect_right(self.via_starts.get(layer, []), x + 0.001)
            for box in boxes[low:high]:
                if box[0] - 0.001 <= x <= box[2] + 0.001 and box[1] - 0.001 <= y <= box[3] + 0.001:
                    distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
                    found.append((distance, box[4]))
        return min(found)[1] if found else None


# worst current density of each layer, in mA per um of width or per cut
def densities(folder, rail):
    grid = Grid(os.path.join(folder, f'grid_{rail}.csv'))
    header = ['Node0 Layer', 'Node0 X location', 'Node0 Y location',
              'Node1 Layer', 'Node1 X location', 'Node1 Y location', 'Current']
    path = os.path.join(folder, f'em_{rail}.csv')
    worst = {}
    unmatched = 0
    rows = read_csv(path, header)

    # Give a wire piece at least the via current at either of its ends. The
    # solver merges a rail between two via stacks into one piece and reports
    # its net current, which is near zero where cells draw from both ends.
    feed = {}
    for row in rows:
        if row[0] != row[3]:
            for end in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                feed[end] = feed.get(end, 0.0) + abs(number(row[6], path) or 0.0)

    for row in rows:
        values = [number(row[index], path) for index in (1, 2, 4, 5, 6)]
        if None in values:
            return {}
        x0, y0, x1, y1, amps = values
        milliamps = abs(amps) * 1000
        if row[0] == row[3]:
            layer = row[0]
            if x0 != x1 and y0 != y1:
                error(f'{path}: slanted piece on {layer} at {x0} {y0}', f'{path} slanted')
                continue
            size = grid.width(layer, x0, y0, x1, y1)
            unit = 'mA/um'
            ends = feed.get((row[0], row[1], row[2]), 0.0), feed.get((row[3], row[4], row[5]), 0.0)
            milliamps = max(milliamps, max(ends) * 1000)
        else:
            layer = cut_between(row[0], row[3])
            if layer is None:
                error(f'{path}: no cut layer between {row[0]} and {row[3]}', f'{path} cut')
                continue
            size = grid.cuts(layer, ((x0, y0), (x1, y1)))
            unit = 'mA/cut'
        if not size:
            unmatched += 1
            error(f'{path}: no {layer} shape under the piece at {x0:.3f} {y0:.3f}', f'{path} unmatched')
            continue
        density = milliamps / size
        if layer not in worst or density > worst[layer][0]:
            worst[layer] = (density, unit, size, milliamps, x0, y0)
    if unmatched:
        print(f'ERROR {path}: {unmatched} pieces with no shape under them')
    if rows and not worst:
        error(f'{path}: no grid pieces')
    return worst


tile_log = log_drops(args.tile)
top_log = log_drops(args.top)
block_rows = read_csv(os.path.join(args.top, 'blocks.csv'), ['instance', 'master', 'power_w'])
blocks = [row[0] for row in block_rows]
if not blocks:
    error('the top names no tile instances (blocks.csv)')


# power of each level
def total_power(folder):
    path = os.path.join(folder, 'power.json')
    if not os.path.exists(path):
        error(f'missing {path}')
        return None
    found = re.search(r'"Total":\s*\{[^}]*"total":\s*([-0-9.eE+]+)', open(path).read())
    if not found:
        error(f'{path}: no total power')
        return None
    return float(found.group(1))


tile_power = total_power(args.tile)
top_power = total_power(args.top)
if tile_power is not None and top_power is not None and block_rows:
    charged = [float(row[2]) for row in block_rows]
    print(f'power: tile run {tile_power * 1000:.1f} mW, top cells and SRAMs {top_power * 1000:.1f} mW, '
          f'tiles charged at the top {" ".join(f"{value * 1000:.1f}" for value in charged)} mW, '
          f'{(top_power + sum(charged)) * 1000:.1f} mW in all')

# drops of each rail, the top's at the tile pins added to the tile's own
limit_mv = {
    'tile': tile_share * args.supply * 10 if tile_share else None,
    'top': top_share * args.supply * 10 if top_share else None,
    'total': args.total_pct * args.supply * 10,
}
drop_rows = []
for rail in RAILS:
    tile = drops_of(args.tile, rail)
    top = drops_of(args.top, rail)
    if not tile or not top or None in limit_mv.values():
        continue
    tile_worst = max(tile.values())
    top_worst = max(top.values())
    for level, worst, logged in (('tile', tile_worst, tile_log), ('top', top_worst, top_log)):
        if rail not in logged:
            error(f'{level} log has no drop for {rail}')
        elif abs(logged[rail] - worst) > max(0.02 * worst, 2e-5):
            error(f'{level} {rail}: log drop {logged[rail]} V against {worst} V in the voltage file')
    missing = [name for name in blocks if name not in top]
    if missing:
        error(f'top {rail}: no voltage at {", ".join(missing)}')
        continue
    at_pins = max(top[name] for name in blocks)
    pin_block = max(blocks, key=lambda name: top[name])
    total = at_pins + tile_worst
    drop_rows.append((rail, 'tile', f'{tile_worst * 1000:.2f}', limit_mv['tile'],
                      judge(rail, 'tile', tile_worst * 1000 <= limit_mv['tile'], f'{tile_worst * 1000:.2f} mV')))
    drop_rows.append((rail, f'top at tile pins ({pin_block})', f'{at_pins * 1000:.2f}', limit_mv['top'], '-'))
    drop_rows.append((rail, 'top anywhere', f'{top_worst * 1000:.2f}', limit_mv['top'],
                      judge(rail, 'top', top_worst * 1000 <= limit_mv['top'], f'{top_worst * 1000:.2f} mV')))
    drop_rows.append((rail, 'sum at a tile cell', f'{total * 1000:.2f}', limit_mv['total'],
                      judge(rail, 'total', total * 1000 <= limit_mv['total'], f'{total * 1000:.2f} mV')))
    drop_rows.append((rail, 'sum, top anywhere + tile', f'{(top_worst + tile_worst) * 1000:.2f}', limit_mv['total'], '-'))

print()
print(f'{"rail":5} {"drop":32} {"mV":>8} {"limit mV":>9} {"% of supply":>12}  verdict')
for rail, item, millivolts, limit, verdict in drop_rows:
    percent = float(millivolts) / (args.supply * 10)
    print(f'{rail:5} {item:32} {millivolts:>8} {limit:9.2f} {percent:12.3f}  {verdict}')

# EM of every grid layer at both levels
em_rows = []
for rail in RAILS:
    for level, folder in (('tile', args.tile), ('top', args.top)):
        worst = densities(folder, rail)
        for layer in sorted(worst, key=lambda name: layer_index.get(name, 99)):
            density, unit, size, milliamps, x, y = worst[layer]
            if layer not in limits:
                error(f'{args.tech_lef}: no DCCURRENTDENSITY for {layer}')
                continue
            ratio = density / limits[layer]
            verdict = judge(rail, f'em_{level}_{layer}', ratio <= 1.0,
                            f'{density:.3f} {unit} at ({x:.2f}, {y:.2f}) against {limits[layer]}')
            em_rows.append((rail, level, layer, f'{milliamps:.4f}', f'{size:g}', f'{density:.4f}', unit,
                            limits[layer], ratio, verdict))

print()
print(f'{"rail":5} {"level":5} {"layer":10} {"mA":>8} {"width/cuts":>10} {"density":>9} {"unit":7} {"limit":>6} {"ratio":>6}  verdict')
for rail, level, layer, milliamps, size, density, unit, limit, ratio, verdict in em_rows:
    print(f'{rail:5} {level:5} {layer:10} {milliamps:>8} {size:>10} {density:>9} {unit:7} {limit:6g} {ratio:6.3f}  {verdict}')

print()
print(f'ir_em: {len(failures)} failures, {sum(errors.values())} errors')
sys.exit(1 if failures or errors else 0)
