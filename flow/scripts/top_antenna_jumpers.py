# Antenna jumpers of the top

import os
import sys

import odb

LOW_LAYERS = ('Metal1', 'Via1', 'Metal2')
JOINING = {('Metal1', 'Metal1'), ('Metal2', 'Metal2'), ('Metal1', 'Via1'), ('Via1', 'Metal1'),
           ('Metal2', 'Via1'), ('Via1', 'Metal2'), ('Via1', 'Via1')}
DIODE_MASTER = 'sg13g2_antennanp'
REACH_UM = 12.0

# Draw a jumper only where the gate holds more than the kit's ratio of Metal1 and Metal2 while Metal2
# is etched. On release 1.0's top 897 of the 1,767 gates stood apart from their diodes below Metal3,
# most of them with a few um2 of the top's own Metal2, and the search found no clean jumper for many.
# Only the two that the stricter deck names read above 200.
RATIO_LIMIT = 200.0


def fail(text):
    print(f'jumpers: ERROR {text}')
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, '').strip()
    if not value:
        fail(f'{name} is not set')
    return value


class Box:
    __slots__ = ('layer', 'x0', 'y0', 'x1', 'y1', 'owner')

    def __init__(self, layer, x0, y0, x1, y1, owner):
        self.layer, self.owner = layer, owner
        self.x0, self.y0, self.x1, self.y1 = min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def touches(self, other, gap=0):
        return (self.x0 - gap <= other.x1 and other.x0 - gap <= self.x1 and
                self.y0 - gap <= other.y1 and other.y0 - gap <= self.y1)

    def closer_than(self, other, gap):
        return (self.x0 - gap < other.x1 and other.x0 - gap < self.x1 and
                self.y0 - gap < other.y1 and other.y0 - gap < self.y1)

    def text(self, dbu):
        return (f'{self.layer} ({self.x0 / dbu:.3f}, {self.y0 / dbu:.3f}) - '
                f'({self.x1 / dbu:.3f}, {self.y1 / dbu:.3f}) {self.owner}')


def pin_name(iterm):
    return f'{iterm.getInst().getName()}/{iterm.getMTerm().getName()}'


def pin_owner(iterm):
    return f'pin {pin_name(iterm)}'


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def via_boxes(via, x, y, owner):
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append(Box(layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, owner))
    return boxes


def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        step = odb.dbWirePathShape()
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getTechVia() is not None else shape.getVia()
                boxes.extend(via_boxes(via, step.point.x(), step.point.y(), f'net {net.getName()}'))
            else:
                boxes.append(Box(step.layer.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                                 f'net {net.getName()}'))
    return boxes


# Place the corners one by one, since the binding transforms points and not rectangles
def placed(transform, box):
    low, high = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return low.x(), low.y(), high.x(), high.y()


def pin_boxes(iterm, owner):
    transform = iterm.getInst().getTransform()
    boxes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None:
                boxes.append(Box(layer.getName(), *placed(transform, box), owner))
    return boxes


def obstruction_boxes(inst):
    transform = inst.getTransform()
    boxes = []
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            boxes.append(Box(layer.getName(), *placed(transform, box), f'{inst.getName()} obstruction'))
    return boxes


def low_boxes(net):
    boxes = [box for box in wire_boxes(net) if box.layer in LOW_LAYERS]
    for iterm in net.getITerms():
        boxes.extend(box for box in pin_boxes(iterm, pin_owner(iterm)) if box.layer in LOW_LAYERS)
    return boxes


# Group the shapes that Metal1, Via1 and Metal2 join, as the stricter deck sees the net while Metal2
# is etched
def groups(boxes):
    parent = list(range(len(boxes)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(boxes):
        for j in range(i + 1, len(boxes)):
            b = boxes[j]
            if (a.layer, b.layer) in JOINING and a.touches(b):
                parent[root(i)] = root(j)
    return [root(i) for i in range(len(boxes))]


def group_of(boxes, roots, owner):
    return {roots[i] for i, box in enumerate(boxes) if box.owner == owner}


def path_boxes(points, half, owner):
    return [Box('Metal2', min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half, owner)
            for (xa, ya), (xb, yb) in zip(points, points[1:])]


def path_text(points, dbu):
    return ' '.join(f'({x / dbu:.3f}, {y / dbu:.3f})' for x, y in points)


# List the horizontal runs between each Metal2 shape of the gate's side and each of the diode's side,
# bent at either end where that side does not reach the run's row, shortest first
def candidates(gate_side, diode_side, half, reach):
    found = []
    for a in gate_side:
        for b in diode_side:
            ax, ay = (a.x0 + a.x1) // 2, (a.y0 + a.y1) // 2
            bx, by = (b.x0 + b.x1) // 2, (b.y0 + b.y1) // 2
            low, high = max(a.y0, b.y0) + half, min(a.y1, b.y1) - half
            rows = {ay, by} | {y for y in (low, high) if low <= y <= high}
            for y in sorted(rows):
                xa = min(max(ax, a.x0 + half), a.x1 - half)
                xb = min(max(bx, b.x0 + half), b.x1 - half)
                points = []
                if not (a.y0 + half <= y <= a.y1 - half):
                    points.append((xa, ay))
                points += [(xa, y), (xb, y)]
                if not (b.y0 + half <= y <= b.y1 - half):
                    points.append((xb, by))
                points = [p for i, p in enumerate(points) if i == 0 or p != points[i - 1]]
                if len(points) < 2:
                    continue
                length = sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p, q in zip(points, points[1:]))
                if length <= reach:
                    found.append((length, len(points), abs(y - ay) + abs(y - by), points))
    return sorted(found)


# Collect the Metal2 shapes near each window: wires of every net, special wires, cell pins and
# obstructions, each with its net's name (None for an obstruction or a pin on no net)
def metal2_near(block, windows, cell):
    buckets = {}
    for k, window in enumerate(windows):
        for gx in range(window.x0 // cell, window.x1 // cell + 1):
            for gy in range(window.y0 // cell, window.y1 // cell + 1):
                buckets.setdefault((gx, gy), []).append(k)
    near = [[] for _ in windows]

    def add(box, net):
        if box.layer != 'Metal2':
            return
        seen = set()
        for gx in range(box.x0 // cell, box.x1 // cell + 1):
            for gy in range(box.y0 // cell, box.y1 // cell + 1):
                for k in buckets.get((gx, gy), ()):
                    if k not in seen and box.touches(windows[k]):
                        seen.add(k)
                        near[k].append((box, net))

    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for sbox in swire.getWires():
                owner = f'net {name} special'
                if sbox.isVia():
                    via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                    for box in via_boxes(via, *sbox.getViaXY(), owner):
                        add(box, name)
                elif sbox.getTechLayer() is not None:
                    add(Box(sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), owner),
                        name)
        for box in wire_boxes(net):
            add(box, name)
    for inst in block.getInsts():
        outline = inst.getBBox()
        if not any(buckets.get((gx, gy)) for gx in range(outline.xMin() // cell, outline.xMax() // cell + 1)
                   for gy in range(outline.yMin() // cell, outline.yMax() // cell + 1)):
            continue
        for box in obstruction_boxes(inst):
            add(box, None)
        for iterm in inst.getITerms():
            net = iterm.getNet()
            for box in pin_boxes(iterm, pin_owner(iterm)):
                add(box, net.getName() if net is not None else None)
    return near


def metal_area(boxes, roots, side):
    return sum((b.x1 - b.x0) * (b.y1 - b.y0) for i, b in enumerate(boxes)
               if roots[i] in side and b.layer in ('Metal1', 'Metal2'))


def gate_area(iterm):
    model = iterm.getMTerm().getDefaultAntennaModel()
    if model is None:
        return None
    return sum(area for area, _ in model.getGateArea())


def is_diffusion(iterm):
    return iterm.isOutputSignal() or iterm.getInst().getMaster().getType() == 'CORE_ANTENNACELL'


# Find what a partition pin holds inside the partition below Metal3: a driver or diode, the metal
# area and the gate area
def behind_pin(block, name, cache):
    if name in cache:
        return cache[name]
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f'the partition database has no connected pin {name}')
    net = bterm.getNet()
    boxes = low_boxes(net)
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() in LOW_LAYERS:
                boxes.append(Box(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), f'port {name}'))
    roots = groups(boxes)
    side = group_of(boxes, roots, f'port {name}')
    held = [it for it in net.getITerms() if side & group_of(boxes, roots, pin_owner(it))]
    dbu = block.getDbUnitsPerMicron()
    cache[name] = (any(is_diffusion(it) for it in held), metal_area(boxes, roots, side) / dbu / dbu,
                   sum(gate_area(it) or 0.0 for it in held if it.isInputSignal() and not is_diffusion(it)))
    return cache[name]


def main():
    in_db, out_db, table = setting('JUMPER_IN_DB'), setting('JUMPER_OUT_DB'), setting('JUMPER_TABLE')
    partition_db = setting('JUMPER_PARTITION_DB')
    limit = float(os.environ.get('JUMPER_RATIO_LIMIT', RATIO_LIMIT))

    # Remove the outputs of an earlier run, so that a run that stops leaves none behind
    for path in (out_db, table):
        if os.path.exists(path):
            os.remove(path)

    # Load the routed top and the partition
    db = odb.dbDatabase.create()
    odb.read_db(db, in_db)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    metal2 = db.getTech().findLayer('Metal2')
    width, spacing = metal2.getWidth(), metal2.getSpacing()
    half = width // 2
    reach = int(REACH_UM * dbu)
    print(f'jumpers: read {in_db}; Metal2 width {width / dbu:.3f} um, spacing {spacing / dbu:.3f} um')
    site_db = odb.dbDatabase.create()
    odb.read_db(site_db, partition_db)
    site = site_db.getChip().getBlock()
    print(f'jumpers: read {partition_db} ({site.getName()})')

    # Find the gates that a partition output drives
    gates, bare = [], []
    for partition in block.getInsts():
        if not partition.getMaster().isBlock():
            continue
        if partition.getMaster().getName() != site.getName():
            fail(f'{partition.getName()} is a {partition.getMaster().getName()}, and the partition database '
                 f'holds {site.getName()}')
        for output in partition.getITerms():
            net = output.getNet()
            if net is None or not output.isOutputSignal() or net.getSigType() in ('POWER', 'GROUND'):
                continue
            diodes = [it for it in net.getITerms() if it.getInst().getMaster().getName().startswith(DIODE_MASTER)]
            for sink in net.getITerms():
                master = sink.getInst().getMaster()
                if not sink.isInputSignal() or master.isBlock() or master.getType() == 'CORE_ANTENNACELL':
                    continue
                if diodes:
                    gates.append((sink, net, output, diodes))
                else:
                    bare.append(pin_name(sink))
    print(f'jumpers: {len(gates)} gates behind partition outputs with a diode on their net, '
          f'{len(bare)} without one')
    for name in bare:
        print(f'jumpers:   no diode on the net of {name}')
    if not gates:
        fail('no gate behind a partition output has a diode on its net')

    # Judge each gate on Metal1, Via1 and Metal2, across the partition's edge
    rows, plans = [], []
    parts, pins = {}, {}
    counts = {'joined': 0, 'driver': 0, 'within': 0}
    for sink, net, output, diodes in gates:
        gate_pin, driver = pin_name(sink), pin_name(output)
        if net.getName() not in parts:
            boxes = low_boxes(net)
            parts[net.getName()] = (boxes, groups(boxes))
        boxes, roots = parts[net.getName()]
        side = group_of(boxes, roots, pin_owner(sink))
        held = [it for it in net.getITerms() if side & group_of(boxes, roots, pin_owner(it))]
        diode_pins = {pin_name(d) for d in diodes}
        joined = [pin_name(it) for it in held if pin_name(it) in diode_pins]
        label = f'jumpers: {gate_pin} on {net.getName()} from {driver}'
        if joined:
            print(f'{label}: joined to {joined[0]} below Metal3')
            rows.append([gate_pin, net.getName(), driver, joined[0], 'joined', '-', ''])
            counts['joined'] += 1
            continue

        # Add up the metal and gates that the gate holds while Metal2 is etched. The gate areas are
        # the LEF's, and the partition's side comes from its own database, since its abstract carries
        # no antenna values. On release 1.0's top this read 725.4 and 350.0 where the deck read 720.8
        # and 345.4.
        own = gate_area(sink)
        if own is None:
            fail(f'{gate_pin} has no gate area in its LEF')
        metal, gate_total, protected = metal_area(boxes, roots, side) / dbu / dbu, own, False
        for it in held:
            if it.getInst().getMaster().isBlock():
                inside, area, inner = behind_pin(site, it.getMTerm().getName(), pins)
                protected, metal, gate_total = protected or inside, metal + area, gate_total + inner
            elif pin_name(it) != gate_pin and it.isInputSignal():
                gate_total += gate_area(it) or 0.0
        if protected:
            print(f'{label}: joined to its driver inside the partition below Metal3')
            rows.append([gate_pin, net.getName(), driver, '-', 'driver', '-', ''])
            counts['driver'] += 1
            continue
        ratio = metal / gate_total
        figures = f'ratio {ratio:.1f} ({metal:.2f} um2 of Metal1 and Metal2 on {gate_total:.4f} um2 of gate)'
        if ratio <= limit:
            print(f'{label}: not joined below Metal3, {figures}, within {limit:g}')
            rows.append([gate_pin, net.getName(), driver, '-', 'within', f'{ratio:.1f}', ''])
            counts['within'] += 1
            continue
        gx, gy = centre(sink.getInst())

        def distance(diode):
            dx, dy = centre(diode.getInst())
            return abs(dx - gx) + abs(dy - gy)

        diode = min(diodes, key=distance)
        print(f'{label}: not joined below Metal3, {figures}, above {limit:g}; '
              f'nearest diode {pin_name(diode)} {distance(diode) / dbu:.2f} um away')
        plans.append((sink, net, driver, diode, gx, gy, ratio))

    # Draw a jumper for each gate above the limit
    windows = [Box('Metal2', plan[4] - reach, plan[5] - reach, plan[4] + reach, plan[5] + reach, '') for plan in plans]
    near = metal2_near(block, windows, 2 * reach) if plans else []
    drawn = []
    for k, (sink, net, driver, diode, gx, gy, ratio) in enumerate(plans):
        gate_pin, diode_pin = pin_name(sink), pin_name(diode)
        boxes, roots = parts[net.getName()]
        gate_side = group_of(boxes, roots, pin_owner(sink))
        diode_side = group_of(boxes, roots, pin_owner(diode))
        gate_metal2 = [b for i, b in enumerate(boxes) if b.layer == 'Metal2' and roots[i] in gate_side]
        diode_metal2 = [b for i, b in enumerate(boxes) if b.layer == 'Metal2' and roots[i] in diode_side]
        if not gate_metal2 or not diode_metal2:
            fail(f'{gate_pin}: no Metal2 on the {"gate" if not gate_metal2 else "diode"} side to join')
        obstacles = [box for box, owner in near[k] if owner != net.getName()]
        obstacles += [box for other, points, segments in drawn if other != net.getName() for box in segments]
        print(f'jumpers: {gate_pin}: {len(obstacles)} Metal2 shapes of other nets and cells within {REACH_UM:g} um')
        chosen = None
        for length, _, _, points in candidates(gate_metal2, diode_metal2, half, reach):
            segments = path_boxes(points, half, f'net {net.getName()} jumper')
            clashes = [o for o in obstacles for s in segments if s.closer_than(o, spacing)]
            if clashes:
                print(f'jumpers:   {path_text(points, dbu)}: {len(clashes)} clashes, first {clashes[0].text(dbu)}')
                continue
            print(f'jumpers:   {path_text(points, dbu)}: clean, {length / dbu:.3f} um')
            chosen = (points, segments)
            break
        if chosen is None:
            fail(f'{gate_pin}: no clean Metal2 jumper to {diode_pin} within {REACH_UM:g} um')
        drawn.append((net.getName(), *chosen))

        # Append the jumper to the net's wire and check that it joins
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(metal2, 'ROUTED')
        for x, y in chosen[0]:
            encoder.addPoint(x, y)
        encoder.end()
        boxes = low_boxes(net)
        roots = groups(boxes)
        parts[net.getName()] = (boxes, roots)
        if not group_of(boxes, roots, pin_owner(sink)) & group_of(boxes, roots, pin_owner(diode)):
            fail(f'{gate_pin}: the jumper does not join {diode_pin} below Metal3')
        print(f'jumpers: {gate_pin} and {diode_pin} joined below Metal3 by the jumper')
        points = ';'.join(f'{x / dbu:.3f},{y / dbu:.3f}' for x, y in chosen[0])
        rows.append([gate_pin, net.getName(), driver, diode_pin, 'jumper', f'{ratio:.1f}', points])

    # Write the table and the database
    with open(table, 'w') as out:
        out.write('# gate\tnet\tdriver\tdiode\tstatus\tratio\tjumper points (um)\n')
        for row in rows:
            out.write('\t'.join(row) + '\n')
    odb.write_db(db, out_db)
    print(f'jumpers: wrote {table} and {out_db}')
    apart = len(gates) - counts['joined']
    print(f'jumpers: {len(gates)} gates found, {counts["joined"]} already joined to a diode below Metal3, '
          f'{apart} not joined ({counts["driver"]} joined to their driver inside the partition, '
          f'{counts["within"]} within the ratio of {limit:g}), {len(drawn)} jumpers drawn on Metal2; '
          f'no cell added, removed, resized or moved')


main()
