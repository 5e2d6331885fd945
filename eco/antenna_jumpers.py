"""Metal-only antenna ECO of the top (release 1.1), run by openroad -python.

Each named gate is a top-level buffer whose input net comes from a partition output. Its antenna
diode (an sg13g2_antennanp) stands beside it, but the router joined the diode above Metal2, so while
Metal2 is etched the gate holds the partition's wire alone. For each gate the script reads the net's
wires, finds the parts of the net that Metal1, Via1 and Metal2 join (what the stricter antenna deck
counts on Metal2), and, where the gate and the diode are apart, adds one Metal2 jumper between a
Metal2 shape on the gate's side and one on the diode's side. A jumper is taken only where, widened
by Metal2's spacing, it meets no shape of another net, no special wire and no cell geometry on
Metal2. No cell is added, removed, resized or moved; the other nets' wires are not touched.

ECO1_IN_DB    the top's final database of release 1.0
ECO1_OUT_DB   the database to write (6_1_fill.odb of the flow variant eco1)
ECO1_GATES    the gates, separated by spaces

The script stops with an error, and writes nothing, where a gate, its net or its diode is missing,
where no clean jumper is found, or where after the change a gate and its diode are still apart.
"""
import os
import sys

import odb

LAYERS = ('Metal1', 'Via1', 'Metal2')
# A jumper runs on the Metal2 wires' own tracks: candidate rows and columns come from the shapes'
# centres on both sides, and a candidate may bend once
MAX_JUMPER_UM = 12.0


def fail(text):
    print(f'eco1: ERROR {text}')
    sys.exit(1)


def env(name):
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

    def overlaps(self, other, gap):
        """True where the two boxes come closer than gap (strictly)."""
        return (self.x0 - gap < other.x1 and other.x0 - gap < self.x1 and
                self.y0 - gap < other.y1 and other.y0 - gap < self.y1)

    def text(self, dbu):
        return (f'{self.layer} ({self.x0 / dbu:.3f}, {self.y0 / dbu:.3f}) - '
                f'({self.x1 / dbu:.3f}, {self.y1 / dbu:.3f}) {self.owner}')


def via_boxes(via, x, y, owner):
    out = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            continue
        out.append(Box(layer.getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y, owner))
    return out


def wire_boxes(net):
    """Every shape of a net's routed wire, vias split into their layers."""
    wire = net.getWire()
    if wire is None:
        return []
    out = []
    itr = odb.dbWirePathItr()
    itr.begin(wire)
    path = odb.dbWirePath()
    while itr.getNextPath(path):
        shape = odb.dbWirePathShape()
        while itr.getNextShape(shape):
            s = shape.shape
            if s.isVia():
                via = s.getTechVia() if s.getTechVia() is not None else s.getVia()
                out.extend(via_boxes(via, shape.point.x(), shape.point.y(), net.getName()))
            else:
                out.append(Box(shape.layer.getName(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), net.getName()))
    return out


def placed(transform, box):
    """A master's box placed by an instance's transform (corner by corner: the Python binding
    applies a transform to points, not to rectangles)."""
    a, b = odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())
    transform.apply(a)
    transform.apply(b)
    return a.x(), a.y(), b.x(), b.y()


def iterm_boxes(iterm, owner):
    inst = iterm.getInst()
    t = inst.getTransform()
    out = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None:
                continue
            out.append(Box(layer.getName(), *placed(t, box), owner))
    return out


def master_obstructions(inst):
    t = inst.getTransform()
    out = []
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        out.append(Box(layer.getName(), *placed(t, box), f'{inst.getName()} OBS'))
    return out


def components(boxes):
    """Groups of boxes joined on Metal1, Via1 and Metal2; a via joins the metals that it overlaps."""
    parent = list(range(len(boxes)))

    def find(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    adjacent = {('Metal1', 'Metal1'), ('Metal2', 'Metal2'), ('Metal1', 'Via1'), ('Via1', 'Metal1'),
                ('Metal2', 'Via1'), ('Via1', 'Metal2'), ('Via1', 'Via1')}
    for i, a in enumerate(boxes):
        for j in range(i + 1, len(boxes)):
            b = boxes[j]
            if (a.layer, b.layer) in adjacent and a.touches(b):
                parent[find(i)] = find(j)
    return [find(i) for i in range(len(boxes))]


def low_boxes(net, extra=()):
    boxes = [b for b in wire_boxes(net) if b.layer in LAYERS]
    for iterm in net.getITerms():
        name = f'{iterm.getInst().getName()}/{iterm.getMTerm().getName()}'
        boxes.extend(b for b in iterm_boxes(iterm, name) if b.layer in LAYERS)
    boxes.extend(extra)
    return boxes


def joined(net, gate_pin, diode_pin, extra=()):
    """True where Metal1, Via1 and Metal2 join the gate's pin to the diode's pin."""
    boxes = low_boxes(net, extra)
    roots = components(boxes)
    gate = {roots[i] for i, b in enumerate(boxes) if b.owner == gate_pin}
    diode = {roots[i] for i, b in enumerate(boxes) if b.owner == diode_pin}
    return bool(gate & diode), boxes, roots, gate, diode


def segment_boxes(points, half, owner):
    """Boxes of a Metal2 path through the points, width 2*half, ends extended by half."""
    out = []
    for (xa, ya), (xb, yb) in zip(points, points[1:]):
        out.append(Box('Metal2', min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half, owner))
    return out


def main():
    in_db, out_db = env('ECO1_IN_DB'), env('ECO1_OUT_DB')
    gates = env('ECO1_GATES').split()
    db = odb.dbDatabase.create()
    odb.read_db(db, in_db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    metal2 = tech.findLayer('Metal2')
    width, spacing = metal2.getWidth(), metal2.getSpacing()
    half = width // 2
    print(f'eco1: read {in_db}; Metal2 width {width / dbu:.3f} um, spacing {spacing / dbu:.3f} um')

    plans = []
    for name in gates:
        inst = block.findInst(name)
        if inst is None:
            fail(f'no instance {name}')
        inputs = [it for it in inst.getITerms() if it.isInputSignal() and it.getNet() is not None]
        if len(inputs) != 1:
            fail(f'{name} has {len(inputs)} connected inputs, not 1')
        gate_iterm = inputs[0]
        net = gate_iterm.getNet()
        gate_pin = f'{name}/{gate_iterm.getMTerm().getName()}'
        box = inst.getBBox()
        cx, cy = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        diodes = [it for it in net.getITerms()
                  if it.getInst().getMaster().getName().startswith('sg13g2_antennanp')]
        if not diodes:
            fail(f'net {net.getName()} of {gate_pin} has no antenna diode')

        def distance(it):
            b = it.getInst().getBBox()
            return abs((b.xMin() + b.xMax()) // 2 - cx) + abs((b.yMin() + b.yMax()) // 2 - cy)

        diode_iterm = min(diodes, key=distance)
        diode_pin = f'{diode_iterm.getInst().getName()}/{diode_iterm.getMTerm().getName()}'
        drivers = [f'{it.getInst().getName()}/{it.getMTerm().getName()}' for it in net.getITerms() if it.isOutputSignal()]
        print(f'eco1: {gate_pin} on net {net.getName()} (driven by {", ".join(drivers) or "a port"}), '
              f'diode {diode_pin} {distance(diode_iterm) / dbu:.2f} um from the gate')
        ok, boxes, roots, gate, diode = joined(net, gate_pin, diode_pin)
        for b in sorted(boxes, key=lambda b: (b.layer, b.x0, b.y0)):
            side = 'gate' if roots[boxes.index(b)] in gate else 'diode' if roots[boxes.index(b)] in diode else 'other'
            if b.touches(Box(b.layer, cx - 12 * dbu, cy - 12 * dbu, cx + 12 * dbu, cy + 12 * dbu, ''), 0):
                print(f'eco1:   {side:5s} {b.text(dbu)}')
        if ok:
            print(f'eco1: {gate_pin} and {diode_pin} are already joined below Metal3; nothing to do')
            continue
        plans.append((name, net, gate_pin, diode_pin, boxes, roots, gate, diode, cx, cy))

    # Obstacles on Metal2 near each gate: other nets' wires, special wires, cell pins and obstructions
    windows = [Box('Metal2', p[8] - int(MAX_JUMPER_UM * dbu), p[9] - int(MAX_JUMPER_UM * dbu),
                   p[8] + int(MAX_JUMPER_UM * dbu), p[9] + int(MAX_JUMPER_UM * dbu), p[0]) for p in plans]
    obstacles = [[] for _ in plans]
    if plans:
        mine = {p[1].getName() for p in plans}
        for net in block.getNets():
            if net.isSpecial():
                for swire in net.getSWires():
                    for sbox in swire.getWires():
                        layer = sbox.getTechLayer()
                        if sbox.isVia():
                            via = sbox.getTechVia() if sbox.getTechVia() is not None else sbox.getBlockVia()
                            parts = via_boxes(via, *sbox.getViaXY(), owner=f'{net.getName()} special')
                        elif layer is not None:
                            parts = [Box(layer.getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(),
                                         f'{net.getName()} special')]
                        else:
                            parts = []
                        for part in parts:
                            for k, w in enumerate(windows):
                                if part.layer == 'Metal2' and part.touches(w):
                                    obstacles[k].append(part)
            if net.getName() in mine or net.getWire() is None:
                continue
            for part in wire_boxes(net):
                if part.layer != 'Metal2':
                    continue
                for k, w in enumerate(windows):
                    if part.touches(w):
                        obstacles[k].append(part)
        for inst in block.getInsts():
            b = inst.getBBox()
            ib = Box('Metal2', b.xMin(), b.yMin(), b.xMax(), b.yMax(), inst.getName())
            near = [k for k, w in enumerate(windows) if ib.touches(w)]
            if not near:
                continue
            parts = master_obstructions(inst)
            for iterm in inst.getITerms():
                if iterm.getNet() is None or iterm.getNet().getName() not in mine:
                    owner = f'{inst.getName()}/{iterm.getMTerm().getName()}'
                    parts.extend(iterm_boxes(iterm, owner))
            for part in parts:
                for k in near:
                    if part.layer == 'Metal2' and part.touches(windows[k]):
                        obstacles[k].append(part)

    edits = []
    for k, (name, net, gate_pin, diode_pin, boxes, roots, gate, diode, cx, cy) in enumerate(plans):
        m2_gate = [b for i, b in enumerate(boxes) if b.layer == 'Metal2' and roots[i] in gate]
        m2_diode = [b for i, b in enumerate(boxes) if b.layer == 'Metal2' and roots[i] in diode]
        if not m2_gate or not m2_diode:
            fail(f'{gate_pin}: no Metal2 shape on the {"gate" if not m2_gate else "diode"} side to join')
        print(f'eco1: {name}: {len(obstacles[k])} Metal2 shapes of other nets and cells within '
              f'{MAX_JUMPER_UM:.0f} um')
        candidates = []
        for a in m2_gate:
            for b in m2_diode:
                ax, ay = (a.x0 + a.x1) // 2, (a.y0 + a.y1) // 2
                bx, by = (b.x0 + b.x1) // 2, (b.y0 + b.y1) // 2
                rows = {ay, by} | {y for y in (max(a.y0, b.y0) + half, min(a.y1, b.y1) - half)
                                   if max(a.y0, b.y0) + half <= y <= min(a.y1, b.y1) - half}
                for y in sorted(rows):
                    # horizontal at y from inside a to inside b, bending where a or b does not reach y
                    xa = min(max(ax, a.x0 + half), a.x1 - half)
                    xb = min(max(bx, b.x0 + half), b.x1 - half)
                    pts = []
                    if not (a.y0 + half <= y <= a.y1 - half):
                        pts.append((xa, ay))
                    pts += [(xa, y), (xb, y)]
                    if not (b.y0 + half <= y <= b.y1 - half):
                        pts.append((xb, by))
                    pts = [p for i, p in enumerate(pts) if i == 0 or p != pts[i - 1]]
                    if len(pts) < 2:
                        continue
                    length = sum(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p, q in zip(pts, pts[1:]))
                    if length > MAX_JUMPER_UM * dbu:
                        continue
                    # shortest first, then fewest bends, then on the row of the shapes' centres
                    candidates.append((length, len(pts), abs(y - ay) + abs(y - by), pts))
        candidates.sort()
        chosen = None
        for length, _, _, pts in candidates:
            segs = segment_boxes(pts, half, f'{net.getName()} jumper')
            hits = [o for o in obstacles[k] for s in segs if s.overlaps(o, spacing)]
            text = ' '.join(f'({x / dbu:.3f}, {y / dbu:.3f})' for x, y in pts)
            if hits:
                print(f'eco1:   jumper {text}: {len(hits)} clashes, first {hits[0].text(dbu)}')
                continue
            chosen = (pts, segs)
            print(f'eco1:   jumper {text}: clean, {length / dbu:.3f} um')
            break
        if chosen is None:
            fail(f'{gate_pin}: no clean Metal2 jumper between its wire and {diode_pin}')
        edits.append((name, net, gate_pin, diode_pin, chosen))

    for name, net, gate_pin, diode_pin, (pts, segs) in edits:
        encoder = odb.dbWireEncoder()
        encoder.append(net.getWire())
        encoder.newPath(metal2, 'ROUTED')
        for x, y in pts:
            encoder.addPoint(x, y)
        encoder.end()
        ok = joined(net, gate_pin, diode_pin)[0]
        print(f'eco1: {gate_pin} and {diode_pin} joined below Metal3 after the jumper: {"yes" if ok else "no"}')
        if not ok:
            fail(f'{gate_pin}: the jumper does not join the diode')
    odb.write_db(db, out_db)
    print(f'eco1: wrote {out_db}: {len(edits)} jumpers on Metal2, {len(edits)} nets changed, '
          f'no cell added, removed, resized or moved')


main()
