#!/usr/bin/env python3
# Flow timing against sign-off's parasitics

import os
import re
import shlex
import statistics
import subprocess
import sys

env = os.environ
root = env.get('PROJECT_ROOT', os.getcwd())
level = sys.argv[1]
signoff_dir = sys.argv[2]
output = os.path.join(env.get('RESIDUAL_OUT', os.path.join(root, 'build', 'residual')), level)
build = env.get('BUILD_DIR', os.path.join(root, 'build', 'flow'))
platform = env['PLATFORM_DIR']
paths = env.get('RESIDUAL_PATHS', '100')
results = os.path.join(build, level, 'results', 'ihp-sg13g2', level, 'base')
if level == 'pce_top' and env.get('TOP_RESULTS'):
    results = env['TOP_RESULTS']
os.makedirs(output, exist_ok=True)

libs = {
    'slow': ['sg13g2_stdcell_slow_1p08V_125C.lib', 'RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib'],
    'fast': ['sg13g2_stdcell_fast_1p32V_m40C.lib', 'RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib'],
}
signoff_corner = {'slow': 'slow_1p08V_125C', 'fast': 'fast_1p32V_m40C'}


def fail(text):
    print(f'timing_residual: FAIL {text}', flush=True)
    sys.exit(1)


def run(corner, source, spef):
    out_file = os.path.join(output, f'{corner}_{source}.txt')
    corner_libs = [os.path.join(platform, 'lib', name) for name in libs[corner]]
    if level == 'pce_top':
        corner_libs.append(os.path.join(build, 'pce_tile', 'views', f'pce_tile_{corner}.lib'))
    settings = dict(env, CORNER=corner, LIBS=' '.join(corner_libs), ODB_FILE=os.path.join(results, '6_final.odb'),
                    SDC_FILE=os.path.join(root, 'constraints', f'{level}.sdc'), SPEF_FILE=spef,
                    SPEF_SCALE=source, OUT_DIR=output, OUT_FILE=out_file, PATHS=paths)
    log = os.path.join(output, f'{corner}_{source}.log')
    with open(log, 'w') as stream:
        status = subprocess.run(shlex.split(env['PNR_CMD']) + [os.path.join(root, 'scripts', 'timing_residual.tcl')],
                                env=settings, stdout=stream, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(out_file):
        fail(f'{corner} {source} session failed, see {log}')
    rows = {}
    for line in open(out_file):
        fields = line.split()
        if len(fields) != 2:
            fail(f'unparsed line in {out_file}: {line.strip()}')
        rows[fields[0]] = float(fields[1])
    return rows


def reported(corner):
    figure = 'setup' if corner == 'slow' else 'hold'
    report = os.path.join(signoff_dir, 'timing', 'func', signoff_corner[corner], f'{figure}.rpt')
    if not os.path.exists(report):
        fail(f'missing {report}')
    slacks = [float(value) for value in re.findall(r'^\s+(-?[\d.]+)\s+slack', open(report).read(), re.M)]
    if not slacks:
        fail(f'no slack in {report}')
    return min(slacks)


for path in (os.path.join(results, '6_final.odb'), os.path.join(results, '6_final.spef')):
    if not os.path.exists(path):
        fail(f'missing {path}')
print(f'timing_residual: {level} from {results}, worst {paths} endpoints a corner, func mode')
for corner in ('slow', 'fast'):
    spef = os.path.join(signoff_dir, 'parasitics', f'{signoff_corner[corner]}.spef')
    if not os.path.exists(spef):
        fail(f'missing {spef}')
    flow = run(corner, 'flow', os.path.join(results, '6_final.spef'))
    signed = run(corner, 'signoff', spef)
    common = [name for name in signed if name in flow]
    if len(common) < len(signed) * 0.9:
        fail(f'{corner}: only {len(common)} of {len(signed)} endpoints found in both')
    differences = [flow[name] - signed[name] for name in common]
    largest = max(common, key=lambda name: abs(flow[name] - signed[name]))
    check = 'setup' if corner == 'slow' else 'hold'
    print(f'timing_residual: {corner} {check}: {len(common)} endpoints, flow minus sign-off parasitics '
          f'mean {statistics.mean(differences):+.4f} ns, range {min(differences):+.4f} to {max(differences):+.4f} ns, '
          f'largest at {largest}')
    print(f'timing_residual: {corner} {check}: worst slack flow {min(flow.values()):+.4f}, '
          f'sign-off parasitics {min(signed.values()):+.4f}, sign-off report {reported(corner):+.4f} ns')
