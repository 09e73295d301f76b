#!/usr/bin/env python3
"""Planted layouts for the strict antenna check (scripts/antenna_strict.py).

Writes three small GDS files into the folder given, each an inverter whose
input pin carries a 40 um x 40 um Metal2 plate (about 6,000 times the
inverter's gate area: over the plain limit of 200 and under the protected
limit of 20,000), built from the kit's standard cells as installed:

  plate_no_diode.gds    no diode on the net                 -> must fail
  diode_on_metal3.gds   a diode that joins only by Metal3   -> must fail
                        (the kit's own deck counts it as protection)
  diode_on_metal2.gds   a diode that joins the plate by Via1 -> must pass

Usage: klayout -b -r antenna_strict_cases.py -rd out_dir=OUT_DIR
   or: antenna_strict_cases.py OUT_DIR   (with a Python that has klayout)
"""
import os
import sys

import klayout.db as db

UM = 1000  # database units per micron


def box(x1, y1, x2, y2):
    return db.Box(int(x1 * UM), int(y1 * UM), int(x2 * UM), int(y2 * UM))


def case(out, name, diode):
    kit = db.Layout()
    kit.read(os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_stdcell', 'gds',
                          'sg13g2_stdcell.gds'))
    layout = db.Layout()
    layout.dbu = 1.0 / UM
    top = layout.create_cell(name)
    layers = {key: layout.layer(*key) for key in [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0)]}
    metal1, via1, metal2, via2, metal3 = (layers[key] for key in [(8, 0), (19, 0), (10, 0), (29, 0), (30, 0)])

    def place(master, x, y):
        cell = layout.create_cell(master)
        cell.copy_tree(kit.cell(master))
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(int(x * UM), int(y * UM))))

    # inverter at the origin; its input A is Metal1 (0.31, 1.52)-(0.625, 1.85)
    place('sg13g2_inv_1', 0, 0)
    top.shapes(via1).insert(box(0.37, 1.59, 0.56, 1.78))
    top.shapes(metal2).insert(box(0.31, 1.52, 10.0, 1.85))
    top.shapes(metal2).insert(box(10.0, -20.0, 50.0, 20.0))

    # antenna diode; its pin A is Metal1 (0.38, 1.13)-(0.63, 2.41)
    if diode == 'metal2':
        # on the plate itself, joined by Via1
        place('sg13g2_antennanp', 20.0, 0)
        top.shapes(via1).insert(box(20.41, 1.6, 20.6, 1.79))
    elif diode == 'metal3':
        # beside the plate, on a Metal2 island joined to the plate by Metal3
        place('sg13g2_antennanp', 60.0, 0)
        top.shapes(via1).insert(box(60.41, 1.6, 60.6, 1.79))
        top.shapes(metal2).insert(box(60.3, 1.5, 61.0, 2.0))
        top.shapes(via2).insert(box(60.41, 1.6, 60.6, 1.79))
        top.shapes(via2).insert(box(45.0, 1.6, 45.19, 1.79))
        top.shapes(metal3).insert(box(44.9, 1.5, 61.0, 2.0))

    path = os.path.join(out, f'{name}.gds')
    layout.write(path)
    print(f'antenna-strict-cases: wrote {path}')


def main():
    # klayout -rd out_dir=... sets a global; a plain Python takes the argument
    out = globals().get('out_dir') or sys.argv[1]
    os.makedirs(out, exist_ok=True)
    case(out, 'plate_no_diode', None)
    case(out, 'diode_on_metal3', 'metal3')
    case(out, 'diode_on_metal2', 'metal2')


main()
