# One-gate layouts for the stricter antenna deck

import os
import sys

import klayout.db as db

if len(sys.argv) not in (3, 4) or (len(sys.argv) == 4 and sys.argv[3] not in ('none', 'metal3', 'metal2')):
    sys.exit('usage: antenna_fixture.py OUT_DIR LENGTH_UM [none|metal3|metal2]')
out, length = sys.argv[1], float(sys.argv[2])
diode = sys.argv[3] if len(sys.argv) == 4 else 'none'
os.makedirs(out, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell('TOP')
ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = 1, 5, 6, 8, 19, 10, 29, 30


def box(layer, x0, y0, x1, y1):
    top.shapes(layout.layer(layer, 0)).insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000),
                                                     round(y1 * 1000)))


# Draw a diffusion that Cont, Metal1 and Via1 bring up to a Metal2 pad, with a Via2 on the pad
def diffusion_stack(x, y):
    box(ACTIV, x - 0.32, y - 0.32, x + 0.32, y + 0.32)
    box(CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(METAL2, x - 0.1, y - 0.15, x + 0.1, y + 0.15)
    box(VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)


# Draw the gate and its Metal2 wire
box(ACTIV, 0, 0, 2, 0.5)
box(GATPOLY, 0.9, -0.3, 1.1, 1.3)
box(GATPOLY, 0.8, 1.0, 1.4, 1.5)
box(CONT, 1.0, 1.15, 1.16, 1.31)
box(METAL1, 0.9, 1.05, 1.3, 1.45)
box(VIA1, 1.0, 1.15, 1.19, 1.34)
box(METAL2, 1.0, 1.1, 1.2, 1.1 + length)

# Join a diode 1.92 um east of the wire through a Metal3 jog, as the router joined the diode of
# output1015 on release 1.0's top, and a driver at the wire's far end the same way, as a partition's
# driver reaches its Metal2 pin only through higher metal
if diode != 'none':
    end = 1.1 + length - 0.3
    for y in (1.92, end):
        diffusion_stack(3.02, y)
        box(VIA2, 1.005, y - 0.095, 1.195, y + 0.095)
        box(METAL3, 0.95, y - 0.15, 3.17, y + 0.15)

# Draw the jumper on Metal2 from the wire to the diode's pad
if diode == 'metal2':
    box(METAL2, 1.0, 1.82, 3.12, 2.02)

layout.write(os.path.join(out, 'fixture.gds'))
with open(os.path.join(out, 'top_insts.tsv'), 'w') as table:
    table.write('gate\tsg13g2_buf_1\t0.000\t-1.000\t2.000\t2.000\tR0\tA=wire\n')
    if diode != 'none':
        table.write('diode\tsg13g2_antennanp\t2.600\t1.500\t3.440\t2.340\tR0\tA=wire\n')
        table.write(f'driver\tsg13g2_buf_1\t2.600\t{end - 0.42:.3f}\t3.440\t{end + 0.42:.3f}\tR0\t\n')
with open(os.path.join(out, 'site_insts.tsv'), 'w') as table:
    table.write('none\tsg13g2_fill_1\t0.000\t0.000\t0.100\t0.100\tR0\t\n')
joins = {'none': 'no diode', 'metal3': 'diode and driver joined through Metal3',
         'metal2': 'diode joined on Metal2, driver through Metal3'}
print(f'antenna_fixture: wrote {out}/fixture.gds with {length:g} um of Metal2, {joins[diode]}')
