#!/usr/bin/env python3
# CI flow checks

import os
import re
import sys

reports, pending_file = sys.argv[1], sys.argv[2]
levels = sys.argv[3:]

# read the listed misses, one key a line
pending = set()
if os.path.exists(pending_file):
    for line in open(pending_file):
        line = line.split('#')[0].strip()
        if line:
            pending.add(line.split()[0])


def read(name):
    path = os.path.join(reports, name)
    return open(path, errors='replace').read() if os.path.exists(path) else None


failures = []


def fail(level, key, text):
    if f'{level}.{key}' in pending:
        print(f'PENDING {level} {key}: {text}')
    else:
        print(f'FAIL {level} {key}: {text}')
        failures.append(key)


for level in levels:
    print(f'check_flow: {level}')
    failed_stage = read(f'{level}_failed')
    last = (read(f'{level}_last') or '').strip()
    if failed_stage:
        fail(level, 'flow', f'stopped at {failed_stage.strip()} (last stage {last or "none"})')
    if last not in ('route', 'finish', 'eco'):
        fail(level, 'unrouted', f'not routed in detail (last stage {last or "none"})')

    # constraints: unmatched objects in every log, unconstrained endpoints in the report
    report = read(f'{level}_report.log')
    if report is None:
        fail(level, 'report', 'no stage report')
        continue
    logs = [report] + [read(name) or '' for name in sorted(os.listdir(reports)) if name.startswith(f'{level}_') and name.endswith('.log')]
    unmatched = set()
    for text in logs:
        unmatched.update(re.findall(r'^\[WARNING STA-\d+\].*(?:not found|matches nothing|no objects).*$', text, re.M))
    for line in sorted(unmatched):
        fail(level, 'sdc', line)
    count = re.search(r'There (?:is|are) (\d+) unconstrained endpoints?', report)
    if count and int(count.group(1)):
        fail(level, 'unconstrained', f'{count.group(1)} unconstrained endpoints')

    # layout checks
    if re.search(r'^\[ERROR DPL-\d+\]|placement violations? found', report, re.M | re.I):
        fail(level, 'placement', 'illegal placement')
    for supply in re.findall(r'^supply (\S+) unconnected', report, re.M):
        fail(level, 'supply', f'{supply} has unconnected shapes')
    wiring = re.search(r'^check wiring faults (\d+)', report, re.M)
    if wiring and int(wiring.group(1)):
        fail(level, 'unrouted', f'{wiring.group(1)} wiring faults')

    # router violations, from the last detailed routing pass (the post-route
    # repair's where it ran)
    route_log = read(f'{level}_eco.log') or read(f'{level}_route.log') or ''
    counts = re.findall(r'Number of violations = (\d+)', route_log)
    if counts and int(counts[-1]):
        fail(level, 'drc', f'{counts[-1]} router violations')

    # setup and hold at both corners
    for kind, pattern in (('setup', r'^worst slack max (\S+)'), ('hold', r'^worst slack min (\S+)')):
        found = re.search(pattern, report, re.M)
        if not found:
            fail(level, kind, 'no slack reported')
        elif float(found.group(1)) < 0:
            fail(level, kind, f'worst slack {found.group(1)} ns')
        else:
            print(f'PASS {level} {kind}: worst slack {found.group(1)} ns')

    # equivalence of the last netlist with the RTL
    status = (read(f'{level}_equivalence.status') or 'none').strip()
    if status != '0':
        fail(level, 'equivalence', f'equivalence check exit {status}')
    else:
        print(f'PASS {level} equivalence')

print(f'check_flow: {len(failures)} failures')
sys.exit(1 if failures else 0)
