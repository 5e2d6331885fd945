"""Failure case of the antenna ECO's design-rule check (eco/check_jumpers.tcl), run by openroad -python.

Reads the ECO's database and writes a copy in which the Metal2 jumper on each named gate's input net
runs on past the diode's pad by BAD_JUMPER_EXTRA_UM (3 um by default), over the neighbouring
Metal2 tracks, as a jumper drawn without the obstacle search would. The check must report markers
in each gate's box.

BAD_JUMPER_IN_DB, BAD_JUMPER_OUT_DB, BAD_JUMPER_GATES, BAD_JUMPER_EXTRA_UM
"""
import os
import sys

import odb


def main():
    try:
        in_db, out_db = os.environ['BAD_JUMPER_IN_DB'], os.environ['BAD_JUMPER_OUT_DB']
        gates = os.environ['BAD_JUMPER_GATES'].split()
    except KeyError as err:
        print(f'bad-jumper: ERROR {err.args[0]} is not set')
        sys.exit(1)
    extra = float(os.environ.get('BAD_JUMPER_EXTRA_UM', '3.0'))
    db = odb.dbDatabase.create()
    odb.read_db(db, in_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    metal2 = db.getTech().findLayer('Metal2')
    for name in gates:
        inst = block.findInst(name)
        if inst is None:
            print(f'bad-jumper: ERROR no instance {name}')
            sys.exit(1)
        net = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None][0].getNet()
        # the jumper is the net's last horizontal Metal2 path (the ECO appends it)
        itr = odb.dbWirePathItr()
        itr.begin(net.getWire())
        path = odb.dbWirePath()
        last = None
        while itr.getNextPath(path):
            shape = odb.dbWirePathShape()
            while itr.getNextShape(shape):
                s = shape.shape
                if not s.isVia() and shape.layer.getName() == 'Metal2' and s.xMax() - s.xMin() > s.yMax() - s.yMin():
                    last = (s.xMin(), s.xMax(), (s.yMin() + s.yMax()) // 2)
        if last is None:
            print(f'bad-jumper: ERROR net {net.getName()} has no horizontal Metal2 shape')
            sys.exit(1)
        x0, x1, y = last
        half = metal2.getWidth() // 2
        end = x1 - half + int(round(extra * dbu))
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(metal2, 'ROUTED')
        encoder.addPoint(x1 - half, y)
        encoder.addPoint(end, y)
        encoder.end()
        print(f'bad-jumper: {name}: net {net.getName()} runs on from ({(x1 - half) / dbu:.3f}, {y / dbu:.3f}) '
              f'to ({end / dbu:.3f}, {y / dbu:.3f}) on Metal2')
    odb.write_db(db, out_db)
    print(f'bad-jumper: wrote {out_db}')


main()
