#!/usr/bin/env python3
# Register-file report

import os
import re
import shlex
import subprocess
import sys
import time

root = os.environ.get('PROJECT_ROOT') or os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
build = os.environ.get('BUILD_DIR') or os.path.join(root, 'build', 'flow')
results = os.path.join(build, 'pce_tile', 'results', 'ihp-sg13g2', 'pce_tile', 'base')
platform = os.environ.get('PLATFORM_DIR', '/opt/orfs/flow/platforms/ihp-sg13g2')
out_dir = os.environ.get('RF_REPORT_DIR') or os.path.join(root, 'build', 'rfreport', 'pce_tile')
pending_file = os.environ.get('PENDING_FILE') or os.path.join(root, 'signoff', 'pending')
instance = os.environ.get('RF_INSTANCE', '')

READ_PORTS = ['rot0_read', 'rot1_read', 'bnd_read', 'result_read']
WRITE_PORTS = ['rot0_write', 'rot1_write', 'bnd_write']
ADDRESS_BITS = 5
CORNERS = {
    'slow': 'sg13g2_stdcell_slow_1p08V_125C.lib',
    'fast': 'sg13g2_stdcell_fast_1p32V_m40C.lib',
}
AREA_GROUPS = [
    ('storage_flops', 'storage flops (u_rf.g_entry[*].value)'),
    ('clock_gates', 'entry clock gates (u_rf.g_entry[*].u_gate)'),
    ('tie_cells', 'reset tie cells (u_rf.g_entry[*].value*)'),
    ('other_by_path', 'other cells named under u_rf'),
    ('read_logic', 'read multiplexers and address decode'),
    ('write_logic', 'write decode and data select'),
    ('entry_clock_buffers', 'clock buffers below the entry gates'),
    ('scan_buffers', 'scan, scan enable and reset buffers'),
    ('read_shared', 'read path cells merged with control logic'),
    ('write_shared', 'write path cells merged with unit logic'),
]
SHARED = {'read_shared', 'write_shared'}

failures = []
notes = []


def fail(text):
    failures.append(text)
    notes.append(f'FAIL {text}')
    print(notes[-1])


# read the listed misses, one key a line
pending = set()
if os.path.exists(pending_file):
    for line in open(pending_file):
        line = line.split('#')[0].strip()
        if line:
            pending.add(line.split()[0])

# gather the inputs of a tile or a top run
env = dict(os.environ)
env.setdefault('ODB_FILE', os.path.join(results, '6_final.odb'))
env.setdefault('SPEF_FILE', os.path.join(results, '6_final.spef'))
env.setdefault('SDC_FILE', os.path.join(root, 'constraints', 'pce_tile.sdc'))
env.setdefault('EXTRA_SDC', '')
env['PLATFORM_DIR'] = platform
inputs = [env['SPEF_FILE'], env['SDC_FILE']] + env['EXTRA_SDC'].split()
if env.get('NETLISTS'):
    inputs += env['NETLISTS'].split() + env.get('LEFS', '').split() + [env.get('TILE_SPEF_FILE', '')]
    if not instance:
        fail('input: a top netlist needs RF_INSTANCE (u_tile0 to u_tile3)')
else:
    inputs.append(env['ODB_FILE'])
command = shlex.split(env.get('PNR_CMD', ''))
if not command:
    fail('input: PNR_CMD is not set')
for path in inputs:
    if not path or not os.path.exists(path):
        fail(f'input: missing {path or "a file name"}')
if failures:
    print(f'register_file: FAIL, {len(failures)} problems before timing')
    sys.exit(1)

# run one tool session a corner, so that clock latencies stay apart
os.makedirs(out_dir, exist_ok=True)
script = os.path.join(root, 'scripts', 'register_file.tcl')
runs = {}
started = time.time()
for corner, library in CORNERS.items():
    libraries = [os.path.join(platform, 'lib', library)] + env.get(f'{corner.upper()}_EXTRA_LIBS', '').split()
    sections = os.path.join(out_dir, f'{corner}.sections')
    log = os.path.join(out_dir, f'{corner}.log')
    if os.path.exists(sections):
        os.remove(sections)
    print(f'register_file: timing the {corner} corner, log {log}')
    begin = time.time()
    with open(log, 'w') as stream:
        status = subprocess.call(command + [script], stdout=stream, stderr=subprocess.STDOUT,
                                 env=dict(env, CORNER=corner, LIBERTY=' '.join(libraries), RF_SECTIONS=sections))
    runs[corner] = time.time() - begin
    if status:
        fail(f'{corner}: tool session exit {status} (see {log})')
total_time = time.time() - started

# parse each corner's sections
line_patterns = {
    'corner': r'corner (\S+) mode (\S+) instance (\S+)',
    'area': r'area (\S+) (\d+) ([\d.]+) (\d+) (\S+)',
    'slack': r'slack (\S+) (setup|hold) (?:(none)|(-?[\d.]+) (\S+) (\S+))',
    'cycle': r'cycle (\S+) (setup|hold) (\S+) (\d+) (\d+) (\d+)',
    'stretched': r'stretched (\S+) (setup|hold) (\S+) (\S+) (\S+)',
    'stray': r'stray write (\S+)',
    'address': r'address (\S+) (\d+)',
    'exception': r'exception (\d+) (\S+) (\S+) (\S+)',
    'exceptions': r'exceptions (\d+)',
    'end': r'end',
}
parsed = {}
broken = set()
for corner in CORNERS:
    sections = os.path.join(out_dir, f'{corner}.sections')
    found = {kind: [] for kind in line_patterns}
    parsed[corner] = found
    if not os.path.exists(sections):
        fail(f'{corner}: no report sections written')
        broken.add(corner)
        continue
    for number, line in enumerate(open(sections), 1):
        line = line.rstrip('\n')
        for kind, pattern in line_patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[kind].append(match.groups())
                break
        else:
            fail(f'{corner}: unparsed line {number}: {line}')
    for kind in ('corner', 'exceptions', 'end'):
        if len(found[kind]) != 1:
            fail(f'{corner}: {len(found[kind])} "{kind}" sections, not one')
            broken.add(corner)

# check slack by port and corner against the open misses
rows = []
worst = {}
for port in READ_PORTS + WRITE_PORTS:
    for corner in CORNERS:
        slacks = {check: rest for name, check, *rest in parsed[corner]['slack'] if name == port}
        row = [port, corner]
        for check in ('setup', 'hold'):
            if corner in broken:
                row += ['missing', '-']
                continue
            if check not in slacks:
                fail(f'{port} {corner}: no {check} section')
                row += ['missing', '-']
                continue
            none, value, endpoint, startpoint = slacks[check]
            if none:
                fail(f'{port} {corner}: no constrained {check} path')
                row += ['none', '-']
                continue
            row += [value, endpoint]
            if check not in worst or float(value) < float(worst[check][0]):
                worst[check] = (value, port, corner)
            if float(value) < 0:
                key = f'register_file.{port}.{corner}'
                if key in pending:
                    notes.append(f'PENDING {key}: {check} slack {value} ns at {endpoint}')
                    print(notes[-1])
                else:
                    fail(f'{key}: {check} slack {value} ns at {endpoint} from {startpoint}')
        rows.append(row)

# check that every read takes one cycle and every entry is timed
for corner in CORNERS:
    if corner in broken:
        continue
    cycles = {(port, check, source): (int(expected), int(timed), int(single))
              for port, check, source, expected, timed, single in parsed[corner]['cycle']}
    wanted = [(port, check, source) for port in READ_PORTS for check in ('setup', 'hold')
              for source in ('entries', 'address')] + [('write', check, 'sinks') for check in ('setup', 'hold')]
    for key in wanted:
        if key not in cycles:
            fail(f'{corner}: no cycle section for {" ".join(key)}')
            continue
        expected, timed, single = cycles[key]
        if expected == 0:
            fail(f'{corner}: {" ".join(key)} has no endpoints in the netlist')
        if timed != expected:
            fail(f'{corner}: {" ".join(key)}: {expected - timed} of {expected} endpoints untimed (false path or no constraint)')
        if single != timed:
            fail(f'{corner}: {" ".join(key)}: {timed - single} of {timed} endpoints not timed in one cycle')
    addresses = dict(parsed[corner]['address'])
    for port in READ_PORTS:
        if addresses.get(port) != str(ADDRESS_BITS):
            fail(f'{corner}: {port} has {addresses.get(port, "no")} address registers, not {ADDRESS_BITS}')
    for port, check, endpoint, startpoint, reason in parsed[corner]['stretched'][:4]:
        notes.append(f'  {corner} {port} {check} {endpoint} from {startpoint}: {reason}')
        print(notes[-1])
    for (name,) in parsed[corner]['stray']:
        fail(f'{corner}: write path into the file from {name}, outside the write ports')

# fail on any exception that touches the file
for corner in CORNERS:
    for index, command_name, touched, source in parsed[corner]['exception']:
        if touched != 'none':
            fail(f'{corner}: {command_name} number {index} in {source} touches {touched.replace(",", " and ")} paths')

# take the area from the slow session, on the same netlist as the fast one
area = {group: (int(cells), float(value), int(buffers), types)
        for group, cells, value, buffers, types in parsed['slow']['area']}
for group, _ in AREA_GROUPS:
    if group not in area and 'slow' not in broken:
        fail(f'slow: no area section for {group}')

# write the report
tile = instance or 'pce_tile'
lines = []
lines.append(f'Register file of {tile}, func mode')
if instance:
    lines.append(f'Flat top run, instance {instance}.')
else:
    lines.append('The four tiles u_tile0 to u_tile3 are copies of this one hardened pce_tile, so each row holds for every tile.')
lines.append(f'Database {env["NETLISTS"] if env.get("NETLISTS") else env["ODB_FILE"]}')
lines.append(f'Parasitics {env["SPEF_FILE"]}')
lines.append(f'Constraints {" ".join([env["SDC_FILE"]] + env["EXTRA_SDC"].split())}')
lines.append('')
header = ['port', 'corner', 'setup (ns)', 'hold (ns)', 'setup endpoint', 'hold endpoint']
table = [header] + [[row[0], row[1], row[2], row[4], row[3], row[5]] for row in rows]
widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
for row in table:
    lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
lines.append('')
area_table = [['cells', 'count', 'area (um2)', 'buffers']]
own_total = 0.0
shared_total = 0.0
for group, label in AREA_GROUPS:
    if group not in area:
        continue
    cells, value, buffers, types = area[group]
    area_table.append([label, str(cells), f'{value:.2f}', str(buffers)])
    if group in SHARED:
        shared_total += value
    else:
        own_total += value
area_table.append(['register file', '', f'{own_total:.2f}', ''])
area_table.append(['with the shared cells', '', f'{own_total + shared_total:.2f}', ''])
widths = [max(len(row[column]) for row in area_table) for column in range(4)]
for row in area_table:
    lines.append('  '.join([row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]).rstrip())
lines.append('')
lines.append('The first four groups are named under u_rf. Synthesis left the other logic of the file unnamed, so')
lines.append('those groups are traced from the entries, the read addresses and the entry inputs through the netlist.')
lines.append('')
for group, _ in AREA_GROUPS:
    if group in area and area[group][3] != '-':
        lines.append(f'{group}: {area[group][3].replace(",", " ")}')
lines.append('')
exceptions = parsed['slow']['exceptions'][0][0] if parsed['slow']['exceptions'] else '?'
lines += notes
lines.append(f'{exceptions} timing exceptions read, run time {runs.get("slow", 0):.0f} s slow, {runs.get("fast", 0):.0f} s fast, {total_time:.0f} s in all')
if failures:
    count = f'{len(failures)} problem' + ('s' if len(failures) > 1 else '')
    verdict = f'register_file: FAIL, {count}, first {failures[0]}'
else:
    setup, hold = worst['setup'], worst['hold']
    verdict = (f'register_file: PASS, worst setup {setup[0]} ns ({setup[1]} {setup[2]}), worst hold {hold[0]} ns '
               f'({hold[1]} {hold[2]}), every read in one cycle, no exception on the file')
lines.append(verdict)
report = '\n'.join(lines) + '\n'
with open(os.path.join(out_dir, 'report.txt'), 'w') as stream:
    stream.write(report)
print()
print(report, end='')
sys.exit(1 if failures else 0)
