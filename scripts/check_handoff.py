#!/usr/bin/env python3
# Hand-off view check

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


handoff = setting('HANDOFF_DIR', os.path.join(root, 'build', 'handoff'))
views_work = setting('HANDOFF_WORK', os.path.join(root, 'build', 'handoff_work'))
output = setting('CHECK_OUT', os.path.join(views_work, 'check'))
platform = setting('PLATFORM_DIR', '/opt/orfs/flow/platforms/ihp-sg13g2')
levels = setting('HANDOFF_LEVELS', 'pce_tile pce_top').split()
corners = setting('HANDOFF_CORNERS', 'slow typ fast').split()
tolerance = float(setting('HANDOFF_TOLERANCE', '0.025'))
plain_ports = env.get('HANDOFF_PLAIN_PORTS', '').split()
instances = 'u_tile0 u_tile1 u_tile2 u_tile3'.split()
sram = 'RM_IHPSG13_1P_256x64_c2_bm_bist'
stdcell_libs = {'slow': 'sg13g2_stdcell_slow_1p08V_125C.lib', 'typ': 'sg13g2_stdcell_typ_1p20V_25C.lib',
                'fast': 'sg13g2_stdcell_fast_1p32V_m40C.lib'}
sram_libs = {'slow': 'slow_1p08V_125C', 'typ': 'typ_1p20V_25C', 'fast': 'fast_1p32V_m55C'}
conditions = {'slow': (1.08, 125.0), 'typ': (1.20, 25.0), 'fast': (1.32, -40.0)}

failures = []
notes = []


def fail(text):
    print(f'check_handoff: FAIL {text}', flush=True)
    failures.append(text)


def note(text):
    print(f'check_handoff: {text}', flush=True)
    notes.append(text)


if not env.get('PNR_CMD'):
    print('check_handoff: FAIL PNR_CMD is not set (run through make handoff-check)')
    sys.exit(1)
command = shlex.split(env['PNR_CMD'])
os.makedirs(output, exist_ok=True)


def view(level, name):
    return os.path.join(handoff, level, name)


def run(name, script, settings):
    log = os.path.join(output, f'{name}.log')
    start = time.monotonic()
    with open(log, 'w') as stream:
        status = subprocess.run(command + [os.path.join(root, 'scripts', script)], env={**env, **settings},
                                stdout=stream, stderr=subprocess.STDOUT, cwd=output).returncode
    text = open(log, errors='replace').read()
    if status != 0:
        fail(f'{name}: exit {status}, see {log}')
        return False
    if re.search(r'^(Error|\[ERROR)', text, re.M):
        fail(f'{name}: the session reported an error, see {log}')
        return False
    print(f'check_handoff: {name} in {time.monotonic() - start:.1f} s', flush=True)
    return True


def read_lines(path, kinds):
    if not os.path.exists(path):
        fail(f'{path} was not written')
        return None
    lines = [line.split() for line in open(path) if line.strip()]
    if not lines or lines[-1] != ['end']:
        fail(f'{path} has no end line')
        return None
    for fields in lines[:-1]:
        if fields[0] not in kinds:
            fail(f'{path}: unparsed line {" ".join(fields)}')
            return None
    return lines[:-1]


# Ports of a level, bit by bit, from its final netlist
def netlist_ports(path, level):
    text = open(path, errors='replace').read()
    module = re.search(rf'^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M)
    if not module:
        return None
    ports = {}
    for direction, width, names in re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', module.group(2), re.M):
        for name in (name.strip() for name in names.split(',')):
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = direction
            else:
                ports[name] = direction
    return ports


def macro_counts(path):
    counts = {}
    for master in re.findall(r'^\s*(\w+)\s+\S+\s*\(', open(path, errors='replace').read(), re.M):
        if master != 'module' and not master.startswith('sg13g2_'):
            counts[master] = counts.get(master, 0) + 1
    return counts


# check that every view was written
expected = {}
for level in levels:
    names = [f'{level}.gds', f'{level}.lef', f'{level}_synth.v', f'{level}_final.v', f'{level}_final_physical.v',
             f'{level}_func.sdc', f'{level}_shift.sdc']
    names += [f'{level}_{corner}.{kind}' for corner in ('slow', 'typ', 'fast') for kind in ('lib', 'spef')]
    if level == 'pce_tile':
        names.append('pce_tile_register_file.txt')
    else:
        names += [f'pce_top_register_file_{instance}.txt' for instance in instances]
    expected[level] = names
    for name in names:
        path = view(level, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            fail(f'{level}: {name} is missing or empty')
if failures:
    print(f'check_handoff: {len(failures)} failures before reading the views')
    sys.exit(1)
for level in levels:
    for name in expected[level]:
        if '_register_file' in name:
            verdict = [line.strip() for line in open(view(level, name)) if line.startswith('register_file: ')]
            note(f'{name}: {verdict[-1] if verdict else "no verdict line"}')

ports = {}
for level in levels:
    ports[level] = netlist_ports(view(level, f'{level}_final.v'), level)
    if not ports[level]:
        fail(f'{level}: no module {level} in {level}_final.v')
if failures:
    sys.exit(1)

# read the LEF and each corner's Liberty back
lef_size = {}
for level in levels:
    for corner in corners:
        name = f'read_{level}_{corner}'
        read_out = os.path.join(output, f'{name}.txt')
        settings = {'LEVEL': level, 'READ_OUT': read_out, 'TECH_LEF': os.path.join(platform, 'lef', 'sg13g2_tech.lef'),
                    'LEVEL_LEF': view(level, f'{level}.lef'), 'CORNERS': corner,
                    f'LEVEL_LIB_{corner}': view(level, f'{level}_{corner}.lib')}
        if not run(name, 'handoff_read.tcl', settings):
            continue
        lines = read_lines(read_out, {'lef', 'lib'})
        if lines is None:
            continue
        lef_pins = {}
        lib_pins = {}
        obstructions = 0
        for fields in lines:
            if fields[:2] == ['lef', 'size']:
                lef_size[level] = (float(fields[2]), float(fields[3]))
            elif fields[:2] == ['lef', 'pin']:
                lef_pins[fields[2]] = (fields[3], fields[4], int(fields[5]))
            elif fields[:2] == ['lef', 'obstructions']:
                obstructions = int(fields[2])
            elif fields[0] == 'lib' and fields[2] == 'pin':
                lib_pins[fields[3]] = (fields[4], int(fields[5]))
            elif fields[:2] == ['lef', 'missing'] or fields[2] == 'missing':
                fail(f'{name}: no cell {level} in the view')

        # LEF pins and obstructions
        for port, direction in ports[level].items():
            if port not in lef_pins:
                fail(f'{level}.lef: port {port} missing')
            elif lef_pins[port][0] != direction:
                fail(f'{level}.lef: port {port} is {lef_pins[port][0]}, the netlist has {direction}')
            elif lef_pins[port][2] == 0:
                fail(f'{level}.lef: port {port} has no shape')
        for pin, (direction, use, shapes) in lef_pins.items():
            if use in ('power', 'ground'):
                if shapes == 0:
                    fail(f'{level}.lef: supply pin {pin} has no shape')
            elif pin not in ports[level]:
                fail(f'{level}.lef: pin {pin} is not a port of the netlist')
        if not any(use == 'power' for _, use, _ in lef_pins.values()) or not any(use == 'ground' for _, use, _ in lef_pins.values()):
            fail(f'{level}.lef: no power or no ground pin')
        if obstructions == 0:
            fail(f'{level}.lef: no obstructions')

        # Liberty conditions, pins and arcs
        header = open(view(level, f'{level}_{corner}.lib'), errors='replace').read(4000)
        found = [re.search(rf'^\s*{key}\s*:\s*(-?[\d.]+)', header, re.M) for key in ('nom_voltage', 'nom_temperature')]
        if None in found:
            fail(f'{level}_{corner}.lib: no nominal voltage or temperature')
        elif (float(found[0].group(1)), float(found[1].group(1))) != conditions[corner]:
            fail(f'{level}_{corner}.lib: made at {found[0].group(1)} V and {found[1].group(1)} C, not the {corner} corner')
        for port, direction in ports[level].items():
            if port not in lib_pins:
                fail(f'{level}_{corner}.lib: port {port} missing')
            elif lib_pins[port][0] != direction:
                fail(f'{level}_{corner}.lib: port {port} is {lib_pins[port][0]}, the netlist has {direction}')
        extra = [pin for pin, (direction, _) in lib_pins.items() if pin not in ports[level] and direction not in ('power', 'ground')]
        if extra:
            fail(f'{level}_{corner}.lib: {len(extra)} pins that the netlist lacks, first {extra[0]}')
        no_arc = sorted(pin for pin, (direction, arcs) in lib_pins.items() if direction in ('input', 'output') and arcs == 0)
        if corner == corners[0]:
            note(f'{level}: {len(lef_pins)} LEF pins, {obstructions} obstruction shapes, {len(ports[level])} ports;'
                 f' {len(no_arc)} Liberty pins without a timing arc: {" ".join(no_arc) or "none"}')

# Read each mode's constraints back on the final netlists. An object that
# is not found drops its constraint with a warning only.
for level in levels:
    netlists = [view(level, f'{level}_final.v')]
    libraries = [os.path.join(platform, 'lib', stdcell_libs['slow'])]
    if level == 'pce_top':
        netlists.insert(0, view('pce_tile', 'pce_tile_final.v'))
        libraries.append(os.path.join(platform, 'lib', f'{sram}_{sram_libs["slow"]}.lib'))
    for mode in ('func', 'shift'):
        name = f'sdc_{level}_{mode}'
        if not run(name, 'handoff_sdc.tcl', {'LEVEL': level, 'NETLISTS': ' '.join(netlists), 'LIBS': ' '.join(libraries),
                                             'MODE_SDC': view(level, f'{level}_{mode}.sdc')}):
            continue
        text = open(os.path.join(output, f'{name}.log'), errors='replace').read()
        if 'handoff_sdc: end' not in text:
            fail(f'{name}: the session ended early')
            continue
        dropped = re.findall(r'^\[WARNING [A-Z]+-\d+\] (.*(?:not found|does nothing).*)$', text, re.M)
        if dropped:
            fail(f'{level}_{mode}.sdc: {len(dropped)} warnings of objects not found or constraints dropped, first: {dropped[0]}')
        else:
            note(f'{level}_{mode}.sdc: read back on the final netlist, {re.search(r"handoff_sdc: (.*clocks.*)", text).group(1)}')

# Check the GDS hierarchy against the netlist and the LEF outline
try:
    import klayout.db as kdb
except ImportError:
    kdb = None
    fail('the klayout Python module can not be imported, so the GDS is unchecked')
for level in levels if kdb else []:
    layout = kdb.Layout()
    try:
        layout.read(view(level, f'{level}.gds'))
    except RuntimeError as error:
        fail(f'{level}.gds can not be read: {error}')
        continue
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        fail(f'{level}.gds: top cells {" ".join(tops[:4])}{" and more" if len(tops) > 4 else ""}, not {level} alone')
    if level not in tops:
        continue
    top = layout.cell(level)
    box = top.dbbox()
    if level in lef_size and (abs(box.width() - lef_size[level][0]) > 0.005 or abs(box.height() - lef_size[level][1]) > 0.005):
        fail(f'{level}.gds: outline {box.width():.3f} x {box.height():.3f} um, the LEF has {lef_size[level][0]:.3f} x {lef_size[level][1]:.3f}')
    placed = {}
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[name] = placed.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
    for master, count in sorted(macro_counts(view(level, f'{level}_final.v')).items()):
        cell = layout.cell(master)
        shapes = 0
        if cell is not None:
            for layer in layout.layer_indexes():
                shapes += sum(1 for _ in cell.begin_shapes_rec(layer))
                if shapes > 1000:
                    break
        if cell is None or shapes == 0:
            fail(f'{level}.gds: macro {master} has no layout')
        elif placed.get(master, 0) != count:
            fail(f'{level}.gds: {placed.get(master, 0)} instances of {master}, the netlist has {count}')
        else:
            note(f'{level}.gds: {count} x {master} with its layout')
    if 'pce_tile' in lef_size and layout.cell('pce_tile') is not None and level != 'pce_tile':
        tile = layout.cell('pce_tile').dbbox()
        if abs(tile.width() - lef_size['pce_tile'][0]) > 0.005 or abs(tile.height() - lef_size['pce_tile'][1]) > 0.005:
            fail(f'{level}.gds: pce_tile is {tile.width():.3f} x {tile.height():.3f} um, its LEF {lef_size["pce_tile"]}')


# Write a wrapper with the level's ports around the model
def write_wrapper(level):
    text = open(view(level, f'{level}_final.v'), errors='replace').read()
    module = re.search(rf'^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M)
    declarations = re.findall(r'^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);', module.group(2), re.M)
    names = [name.strip() for _, _, group in declarations for name in group.split(',')]
    lines = [f'module handoff_model ({", ".join(names)});']
    for direction, width, group in declarations:
        lines.append(f'  {direction} {width + " " if width else ""}{group.strip()};')
    lines.append(f'  {level} u_model ({", ".join(f".{name}({name})" for name in names)});')
    lines.append('endmodule')
    path = os.path.join(output, f'{level}_wrapper.v')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    return path


def port_slacks(path):
    lines = read_lines(path, {'port', 'plain'})
    if lines is None:
        return None
    found = {}
    for fields in lines:
        slack = None if fields[4] == 'none' else float(fields[4])
        found[(fields[0], fields[1], fields[3])] = (slack, fields[5] if len(fields) > 5 else '')
    return found


# compare the model's port timing with flat timing, corner by corner
rows = []
largest = None
for level in levels:
    wrapper = write_wrapper(level)
    views_sdc = os.path.join(views_work, level, f'{level}_views.sdc')
    if not os.path.exists(views_sdc):
        fail(f'{level}: {views_sdc} is missing (run make handoff)')
        continue
    plain = ' '.join(plain_ports) if level == 'pce_top' else ''
    plain_names = [pair.split(':')[0] for pair in plain.split()]
    for corner in corners:
        libraries = [os.path.join(platform, 'lib', stdcell_libs[corner])]
        common = {'CORNER': corner, 'LEVEL': level, 'VIEWS_SDC': views_sdc, 'PLAIN_PORTS': plain}
        if level == 'pce_top':
            libraries.append(os.path.join(platform, 'lib', f'{sram}_{sram_libs[corner]}.lib'))
            flat = {'NETLISTS': f'{view("pce_tile", "pce_tile_final.v")} {view(level, "pce_top_final.v")}',
                    'TILE_SPEF': view('pce_tile', f'pce_tile_{corner}.spef'), 'TILE_INSTANCES': ' '.join(instances)}
        else:
            flat = {'NETLISTS': view(level, f'{level}_final.v'), 'TILE_INSTANCES': ''}
        flat.update(common, SESSION='flat', LIBS=' '.join(libraries), SPEF=view(level, f'{level}_{corner}.spef'),
                    PORTS_OUT=os.path.join(output, f'flat_{level}_{corner}.txt'))
        model = dict(common, SESSION='model', LIBS=' '.join(libraries), MODEL_LIB=view(level, f'{level}_{corner}.lib'),
                     WRAPPER=wrapper, PORTS_OUT=os.path.join(output, f'model_{level}_{corner}.txt'))
        if not (run(f'flat_{level}_{corner}', 'handoff_ports.tcl', flat) and run(f'model_{level}_{corner}', 'handoff_ports.tcl', model)):
            continue
        flat_slacks = port_slacks(flat['PORTS_OUT'])
        model_slacks = port_slacks(model['PORTS_OUT'])
        if flat_slacks is None or model_slacks is None:
            continue
        if set(flat_slacks) != set(model_slacks):
            fail(f'{level} {corner}: the sessions timed different ports')
            continue

        # Ports under a latency-free path delay are held as recovery checks
        # only, since the block's false hold path leaves removal out of the model.
        compared = 0
        worst = None
        over = []
        for key, (flat_slack, other) in sorted(flat_slacks.items()):
            label, port, check = key
            model_slack = model_slacks[key][0]
            held = not (port in plain_names and label == 'port') and not (label == 'plain' and check == 'hold')
            if flat_slack is None and model_slack is None:
                continue
            if (flat_slack is None) != (model_slack is None):
                if held:
                    fail(f'{level} {corner}: {port} {check} has a path {"flat only" if model_slack is None else "in the model only"}')
                else:
                    note(f'{level} {corner}: {port} {check if label == "port" else "removal"} is timed flat only ({flat_slack} ns)')
                continue
            difference = model_slack - flat_slack
            entry = (abs(difference), difference, level, corner, port, check, label, flat_slack, model_slack, other)
            if not held:
                note(f'{level} {corner}: {port} {check} under its path delay reads {difference:+.3f} ns in the model'
                     f' (flat {flat_slack:.3f}, model {model_slack:.3f}), not held to the tolerance')
                continue
            compared += 1
            if worst is None or entry > worst:
                worst = entry
            if abs(difference) > tolerance:
                over.append(entry)
        rows.append((level, corner, compared, worst, len(over)))
        if worst and (largest is None or worst > largest):
            largest = worst
        # list optimistic model slack first, since that hides a miss
        for entry in sorted(over, key=lambda entry: (entry[1] > 0, entry[0]), reverse=True)[:5]:
            fail(f'{level} {corner}: {entry[4]} {entry[5]} differs by {entry[1]:+.3f} ns (flat {entry[7]:.3f}, model {entry[8]:.3f}, {entry[9]})')
        if len(over) > 5:
            fail(f'{level} {corner}: {len(over) - 5} more port checks over the tolerance')

# print the comparison
lines = [f'Port slack from the model against flat timing (ns), tolerance {tolerance:.3f} ns either way',
         f'{"level":9} {"corner":6} {"checks":>6} {"largest":>8} {"over":>5}  port, check, flat and model slack']
for level, corner, compared, worst, over in rows:
    if worst:
        lines.append(f'{level:9} {corner:6} {compared:6d} {worst[1]:+8.4f} {over:5d}  {worst[4]} {worst[5]}'
                     f'{" (recovery)" if worst[6] == "plain" else ""}, {worst[7]:.4f}, {worst[8]:.4f}')
    else:
        lines.append(f'{level:9} {corner:6} {compared:6d} {"-":>8} {over:5d}')
if largest:
    lines.append(f'Largest difference {largest[1]:+.4f} ns at {largest[2]} {largest[3]}, {largest[4]} {largest[5]}')
lines.append('')
lines += notes
lines.append(f'check_handoff: {"PASS" if not failures else f"FAIL, {len(failures)} failures, first: {failures[0]}"}')
report = '\n'.join(lines)
print(report)
with open(os.path.join(output, 'check.txt'), 'w') as stream:
    stream.write(report + '\n')
sys.exit(1 if failures else 0)
