#!/usr/bin/env python3
# Flat timing across the hierarchy

import os
import re
import shlex
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
env = os.environ


def setting(name, default):
    return env.get(name) or default


# take inputs and settings
build = setting('BUILD_DIR', os.path.join(root, 'build', 'flow'))
platform = setting('PLATFORM_DIR', '/opt/orfs/flow/platforms/ihp-sg13g2')
tile_results = os.path.join(build, 'pce_tile', 'results', 'ihp-sg13g2', 'pce_tile', 'base')
top_results = setting('TOP_RESULTS', os.path.join(build, 'pce_top', 'results', 'ihp-sg13g2', 'pce_top', 'base'))
tile_netlist = setting('TILE_NETLIST', os.path.join(tile_results, '6_final.v'))
tile_spef = setting('TILE_SPEF', os.path.join(tile_results, '6_final.spef'))
top_netlist = setting('TOP_NETLIST', os.path.join(top_results, '6_final.v'))
top_spef = setting('TOP_SPEF', os.path.join(top_results, '6_final.spef'))
top_db = setting('TOP_DB', os.path.join(top_results, '5_route.odb'))
tile_views = setting('TILE_VIEWS', os.path.join(build, 'pce_tile', 'views'))
output = setting('FLAT_OUT', os.path.join(root, 'build', 'flat'))
pending_file = setting('PENDING', os.path.join(root, 'signoff', 'pending'))
extra_sdc = env.get('FLAT_EXTRA_SDC', '')
modes = setting('FLAT_MODES', 'func shift').split()
corners = setting('FLAT_CORNERS', 'slow fast').split()
instances = 'u_tile0 u_tile1 u_tile2 u_tile3'.split()
script = os.path.join(root, 'scripts', 'flat_timing.tcl')

failures = []


def fail(text):
    print(f'flat_timing: FAIL {text}', flush=True)
    failures.append(text)


if not env.get('PNR_CMD'):
    print('flat_timing: FAIL PNR_CMD is not set (run through make flat-timing)')
    sys.exit(1)
command = shlex.split(env['PNR_CMD']) + [script]
os.makedirs(output, exist_ok=True)


def run(name, settings):
    log = os.path.join(output, f'{name}.log')
    print(f'flat_timing: run {name}', flush=True)
    start = time.monotonic()
    with open(log, 'w') as stream:
        status = subprocess.run(command, env={**env, 'PLATFORM_DIR': platform, **settings},
                                stdout=stream, stderr=subprocess.STDOUT, cwd=output).returncode
    seconds = time.monotonic() - start
    text = open(log, errors='replace').read()
    if status != 0:
        fail(f'{name} exit {status}, see {log}')
    elif re.search(r'^(Error|\[ERROR)', text, re.M):
        fail(f'{name} reported an error, see {log}')
    return text, seconds


# Extract the top where it has no final parasitics yet. The netlist is
# written from the same database, so that both always match.
for path in (tile_netlist, tile_spef):
    if not os.path.exists(path):
        fail(f'missing input {path}')
if not os.path.exists(top_spef):
    if not os.path.exists(top_db):
        fail(f'missing input {top_spef}, and no {top_db} to extract it from')
    else:
        top_netlist = os.path.join(output, 'pce_top.v')
        top_spef = os.path.join(output, 'pce_top.spef')
        run('extract', {'FLAT_SESSION': 'extract', 'TOP_DB': top_db,
                        'TOP_NETLIST': top_netlist, 'TOP_SPEF': top_spef})
for corner in corners:
    view = os.path.join(tile_views, f'pce_tile_{corner}.lib')
    if not os.path.exists(view):
        fail(f'missing input {view}')
if failures:
    print(f'flat_timing: {len(failures)} failures')
    sys.exit(1)
print(f'flat_timing: tile {tile_netlist} {tile_spef}')
print(f'flat_timing: top {top_netlist} {top_spef}', flush=True)


def sections(text):
    found = {}
    name = None
    for line in text.splitlines():
        marker = re.match(r'^flat_timing: section (.*?)\s*$', line)
        if marker:
            name = marker.group(1)
            found[name] = []
        elif name is not None:
            found[name].append(line)
    return found


def worst_path(lines):
    paths = []
    start = end = None
    starts = sum(line.startswith('Startpoint: ') for line in lines)
    for line in lines:
        if line.startswith('Startpoint: '):
            start = line.split()[1]
        elif line.startswith('Endpoint: '):
            end = line.split()[1]
        else:
            slack = re.match(r'^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)', line)
            if slack:
                if start is None or end is None:
                    return None
                paths.append((float(slack.group(1)), start, end))
                start = end = None
    return min(paths) if paths and len(paths) == starts else None


def unannotated(lines):
    counts = [int(n) for n in re.findall(r'^Found (\d+) (?:partially )?unannotated drivers', '\n'.join(lines), re.M)]
    if len(counts) != 2:
        return None
    pins = [line.strip() for line in lines if line.startswith(' ')]
    # Tie cells drive constant nets, which the extraction leaves out.
    return [pin for pin in pins if not re.search(r'/L_(LO|HI)$', pin)], counts[1]


def read_session(label, text, session):
    found = sections(text)
    wanted = ['annotation', 'unconstrained', 'worst', 'setup', 'hold', 'end']
    if session in ('flat', 'top'):
        wanted += ['ports setup', 'ports hold']
    copies = instances if session == 'flat' else ['']
    if session in ('flat', 'tile'):
        wanted += [f'inside {kind} {copy}'.strip() for copy in copies for kind in ('setup', 'hold')]
    result = {}
    for name in wanted:
        if name not in found:
            fail(f'{label}: section "{name}" missing')
            return None
        if name in ('annotation', 'unconstrained', 'worst', 'end'):
            continue
        path = worst_path(found[name])
        if path is None:
            fail(f'{label}: section "{name}" has no path that can be read')
            return None
        result[name] = path

    # check the worst slack against the worst path reported
    worst = '\n'.join(found['worst'])
    for kind, side in (('setup', 'max'), ('hold', 'min')):
        value = re.search(rf'^worst slack {side} (-?\d+\.\d+)', worst, re.M)
        if not value:
            fail(f'{label}: no worst {kind} slack')
            return None
        if abs(float(value.group(1)) - result[kind][0]) > 0.0015:
            fail(f'{label}: worst {kind} slack {value.group(1)} differs from its path {result[kind][0]:.3f}')

    # Every tile copy must be annotated, because a copy without parasitics
    # times optimistic without any error.
    annotation = unannotated(found['annotation'])
    if annotation is None:
        fail(f'{label}: annotation counts can not be read')
        return None
    pins, partial = annotation
    if session == 'flat':
        for copy in instances:
            missing = [pin for pin in pins if pin.startswith(copy + '/')]
            # u_tile0's return outputs end the chain and drive nothing.
            missing = [pin for pin in missing if not (copy == 'u_tile0' and '/ret_out_' in pin)]
            if missing:
                fail(f'{label}: {len(missing)} drivers in {copy} have no parasitics (first {missing[0]})')
        if partial:
            fail(f'{label}: {partial} drivers are only partly annotated')

    # keep the worst copy inside the tiles
    if session in ('flat', 'tile'):
        for kind in ('setup', 'hold'):
            copy, path = min(((copy, result[f'inside {kind} {copy}'.strip()]) for copy in copies), key=lambda item: item[1])
            result[f'inside {kind}'] = (path[0], path[1], path[2], copy)
    return result


# read the pending flat misses
pending = set()
if os.path.exists(pending_file):
    for line in open(pending_file):
        line = line.split('#')[0].strip()
        if line:
            pending.add(line.split()[0])

# run one corner a session
results = {}
times = {}
for mode in modes:
    for corner in corners:
        for session in ('flat', 'top', 'tile'):
            label = f'{mode}_{corner}_{session}'
            settings = {'FLAT_SESSION': session, 'CORNER': corner, 'SIGNOFF_MODE': mode,
                        'TILE_NETLIST': tile_netlist, 'TILE_SPEF': tile_spef,
                        'TOP_NETLIST': top_netlist, 'TOP_SPEF': top_spef, 'TILE_VIEWS': tile_views,
                        'TILE_INSTANCES': ' '.join(instances),
                        'TOP_SDC': os.path.join(root, 'constraints', 'pce_top.sdc'),
                        'TILE_SDC': os.path.join(root, 'constraints', 'pce_tile.sdc'),
                        'EXTRA_SDC': extra_sdc if session == 'flat' else ''}
            text, seconds = run(label, settings)
            times[label] = seconds
            result = read_session(label, text, session)
            if result:
                results[(mode, corner, session)] = result
                print(f'flat_timing: {label} setup {result["setup"][0]:.3f} hold {result["hold"][0]:.3f} ns'
                      f' in {seconds:.1f} s', flush=True)


def figure(key, name):
    found = results.get(key, {}).get(name)
    return f'{found[0]:7.3f}' if found else '      -'


# print flat against each level's own timing
lines = []
lines.append('Worst slack (ns): flat, top alone with the tile views, tile alone with its own constraints')
lines.append(f'{"mode":6} {"corner":6} {"check":6} {"flat":>7} {"top":>7} {"tile":>7}  {"state":8} flat worst path')
for mode in modes:
    for corner in corners:
        for kind in ('setup', 'hold'):
            key = f'flat_timing.{mode}.{corner}.{kind}'
            flat = results.get((mode, corner, 'flat'), {}).get(kind)
            if flat is None:
                state = 'missing'
            elif flat[0] >= 0:
                state = 'met'
            elif key in pending:
                state = 'pending'
            else:
                state = 'FAIL'
                fail(f'{key} {flat[0]:.3f} ns is negative and not pending')
            path = f'{flat[1]} -> {flat[2]}' if flat else ''
            lines.append(f'{mode:6} {corner:6} {kind:6} {figure((mode, corner, "flat"), kind)} '
                         f'{figure((mode, corner, "top"), kind)} {figure((mode, corner, "tile"), kind)}  {state:8} {path}')

lines.append('')
lines.append('Paths through the tile ports (flat, top alone) and inside each copy (flat worst copy, tile alone)')
lines.append(f'{"mode":6} {"corner":6} {"check":6} {"ports":>7} {"top":>7} {"inside":>7} {"tile":>7}  copy')
for mode in modes:
    for corner in corners:
        for kind in ('setup', 'hold'):
            inside = results.get((mode, corner, 'flat'), {}).get(f'inside {kind}')
            lines.append(f'{mode:6} {corner:6} {kind:6} {figure((mode, corner, "flat"), f"ports {kind}")} '
                         f'{figure((mode, corner, "top"), f"ports {kind}")} '
                         f'{figure((mode, corner, "flat"), f"inside {kind}")} '
                         f'{figure((mode, corner, "tile"), f"inside {kind}")}  {inside[3] if inside else ""}')

lines.append('')
lines.append('Worst paths')
for (mode, corner, session), result in sorted(results.items()):
    for name in ('setup', 'hold', 'ports setup', 'ports hold', 'inside setup', 'inside hold'):
        if name in result:
            slack, start, end = result[name][:3]
            lines.append(f'{mode:6} {corner:6} {session:5} {name:13} {slack:7.3f}  {start} -> {end}')

lines.append('')
lines.append('Session run time (s)')
for label, seconds in times.items():
    lines.append(f'{label:20} {seconds:6.1f}')

table = '\n'.join(lines)
print(table)
with open(os.path.join(output, 'flat_timing.txt'), 'w') as stream:
    stream.write(table + '\n')

print(f'flat_timing: {len(failures)} failures')
sys.exit(1 if failures else 0)
