"""Writes a one-gate layout for the stricter antenna deck and its instance tables.

Usage: antenna_fixture.py OUT_DIR LENGTH_UM. The gate (GatPoly over Activ, 0.2 x 0.5 um) reaches a
Metal2 wire of 0.2 um width and LENGTH_UM length through Cont, Metal1 and Via1, with no diode:
300 um reads about 600 on Metal2 against 200, 20 um stays below. The instance tables name one
buffer over the gate, so that the verdict judges it as a signal gate.
"""
import os
import sys

import klayout.db as db

out, length = sys.argv[1], float(sys.argv[2])
os.makedirs(out, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('TOP')


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(int(x0 * 1000), int(y0 * 1000), int(x1 * 1000), int(y1 * 1000)))


box(1, 0, 0, 2, 0.5)                                      # Activ
box(5, 0.9, -0.3, 1.1, 1.3)                               # GatPoly across it
box(5, 0.8, 1.0, 1.4, 1.5)                                # poly pad
box(6, 1.0, 1.15, 1.16, 1.31)                             # Cont
box(8, 0.9, 1.05, 1.3, 1.45)                              # Metal1
box(19, 1.0, 1.15, 1.19, 1.34)                            # Via1
box(10, 1.0, 1.1, 1.2, 1.1 + length)                      # Metal2
layout.write(os.path.join(out, 'fixture.gds'))
with open(os.path.join(out, 'top_insts.tsv'), 'w') as f:
    f.write('gate\tsg13g2_buf_1\t0.000\t-1.000\t2.000\t2.000\tR0\tA=wire\n')
with open(os.path.join(out, 'site_insts.tsv'), 'w') as f:
    f.write('none\tsg13g2_fill_1\t0.000\t0.000\t0.100\t0.100\tR0\t\n')
print(f'antenna_fixture: wrote {out}/fixture.gds with {length:g} um of Metal2')
