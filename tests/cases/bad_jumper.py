# Faulty antenna jumpers

import os
import sys

import odb

REACH_UM = 6.0


def fail(text):
    print(f'bad-jumper: ERROR {text}')
    sys.exit(1)


def metal2_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if not shape.isVia() and step.layer.getName() == 'Metal2':
                boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def gap(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def main():
    names = ('BAD_JUMPER_IN_DB', 'BAD_JUMPER_TABLE', 'BAD_JUMPER_OUT_DB', 'BAD_JUMPER_OUT_TABLE')
    missing = [name for name in names if not os.environ.get(name)]
    if missing:
        fail(f'{" ".join(missing)} not set')
    in_db, in_table, out_db, out_table = (os.environ[name] for name in names)

    # Read the step's database and table
    db = odb.dbDatabase.create()
    odb.read_db(db, in_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    metal2 = db.getTech().findLayer('Metal2')
    rows = [line.rstrip('\n').split('\t') for line in open(in_table) if line.strip() and not line.startswith('#')]
    if any(len(row) != 7 for row in rows):
        fail(f'{in_table} has a line without 7 fields')
    spoiled = [row for row in rows if row[4] == 'jumper']
    if not spoiled:
        spoiled = rows[:1]
    if not spoiled:
        fail(f'{in_table} lists no gate')
    print(f'bad-jumper: {len(rows)} gates in {in_table}, {len(spoiled)} to spoil')

    # Run each jumper on into the nearest Metal2 wire of another net, as a jumper drawn without the
    # obstacle search could
    wires = [(net.getName(), box) for net in block.getNets() for box in metal2_boxes(net)]
    reach = REACH_UM * dbu
    out_rows = []
    for gate, net_name, driver, diode, status, ratio, points in spoiled:
        net = block.findNet(net_name)
        if net is None:
            fail(f'no net {net_name}')
        if status == 'jumper':
            path = [(round(float(x) * dbu), round(float(y) * dbu)) for x, y in
                    (point.split(',') for point in points.split(';'))]
        else:
            inst = block.findInst(gate.rsplit('/', 1)[0])
            if inst is None:
                fail(f'no instance for {gate}')
            outline = inst.getBBox()
            gx, gy = (outline.xMin() + outline.xMax()) // 2, (outline.yMin() + outline.yMax()) // 2
            own = metal2_boxes(net)
            if not own:
                fail(f'net {net_name} has no Metal2')
            box = min(own, key=lambda b: gap(b, gx, gy))
            path = [((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)]
        x, y = path[-1]
        others = [(name, box) for name, box in wires if name != net_name and gap(box, x, y) <= reach]
        if not others:
            fail(f'{gate}: no Metal2 of another net within {REACH_UM:g} um of ({x / dbu:.3f}, {y / dbu:.3f})')
        name, box = min(others, key=lambda item: gap(item[1], x, y))
        tx, ty = min(max(x, box[0]), box[2]), min(max(y, box[1]), box[3])
        extra = []
        for point in ((tx, y), (tx, ty)):
            if point != (extra[-1] if extra else (x, y)):
                extra.append(point)
        if not extra:
            fail(f'{gate}: ({x / dbu:.3f}, {y / dbu:.3f}) already lies on {name}')
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(metal2, 'ROUTED')
        encoder.addPoint(x, y)
        for px, py in extra:
            encoder.addPoint(px, py)
        encoder.end()
        path += extra
        print(f'bad-jumper: {gate}: net {net_name} runs on from ({x / dbu:.3f}, {y / dbu:.3f}) to '
              f'({tx / dbu:.3f}, {ty / dbu:.3f}) on Metal2, into {name}')
        text = ';'.join(f'{px / dbu:.3f},{py / dbu:.3f}' for px, py in path)
        out_rows.append([gate, net_name, driver, diode, 'jumper', ratio, text])

    # Write the faulty copy and its table
    odb.write_db(db, out_db)
    with open(out_table, 'w') as out:
        out.write('# gate\tnet\tdriver\tdiode\tstatus\tratio\tjumper points (um)\n')
        for row in out_rows:
            out.write('\t'.join(row) + '\n')
    print(f'bad-jumper: wrote {out_db} and {out_table}')


main()
