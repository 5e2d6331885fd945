"""Sorts the gates that the stricter antenna deck flags by level, cell and input nets.

Usage: antenna_classify.py REPORT.lyrdb TOP_INSTS.tsv SITE_INSTS.tsv (written by dump_insts.tcl).
A place inside a partition instance is looked up in the partition's own instances; a gate whose
cells are all decap, tie, fill or diode cells counts as supply, a place inside an SRAM as macro,
a place under no cell as none, and any other as signal. scripts/checks/antenna_strict.py reads
the same classification and gives a verdict.
"""
import sys, re, collections
import xml.etree.ElementTree as ET


def load(path):
    rows = []
    for line in open(path):
        f = line.rstrip('\n').split('\t')
        rows.append((f[0], f[1], float(f[2]), float(f[3]), float(f[4]), float(f[5]), f[6], f[7] if len(f) > 7 else ''))
    return rows


def index(rows):
    grid = collections.defaultdict(list)
    for r in rows:
        if r[1] in ('stx_site',) or r[1].startswith('RM_IHP'):
            continue
        for gx in range(int(r[2] // 20), int(r[4] // 20) + 1):
            for gy in range(int(r[3] // 20), int(r[5] // 20) + 1):
                grid[(gx, gy)].append(r)
    return grid


def find(grid, x, y):
    return [r for r in grid.get((int(x // 20), int(y // 20)), []) if r[2] <= x <= r[4] and r[3] <= y <= r[5]]


def inside(rows, x, y):
    return [r for r in rows if r[2] <= x <= r[4] and r[3] <= y <= r[5]]


def classify(report, top_tsv, site_tsv):
    """Returns (categories, kinds, gates, unparsed, places): places a category, places a (level,
    kind, category), the worst place of each signal, macro or none gate keyed by (kind, level,
    cells) with its largest single-layer ratio, the items that could not be read, and every place
    that is not a supply gate as (kind, level, instances, cells, nets, category, ratios, x, y)."""
    top = load(top_tsv)
    site = load(site_tsv)
    sites = {r[0]: r for r in top if r[1] == 'stx_site'}
    top_srams = [r for r in top if r[1].startswith('RM_IHP')]
    site_srams = [r for r in site if r[1].startswith('RM_IHP')]
    gtop, gsite = index(top), index(site)
    root = ET.parse(report).getroot()
    categories = collections.Counter()
    kinds = collections.Counter()
    gates = {}
    unparsed = []
    places = []
    for number, it in enumerate(root.iter('item')):
        try:
            cat = it.find('category').text.strip("'")
            vals = [v.text for v in it.find('values')]
            poly = [v for v in vals if v.startswith('polygon')][0]
            pts = [tuple(map(float, p.split(','))) for p in re.findall(r'[-\d.]+,[-\d.]+', poly)]
            x = sum(p[0] for p in pts) / len(pts)
            y = sum(p[1] for p in pts) / len(pts)
            ratios = {re.search(r'\[#(\w+)\]', v).group(1): float(v.split(':')[-1]) for v in vals if v.startswith('[#')}
            layer = [v for k, v in ratios.items() if k.startswith(('m', 't')) and k.endswith('_ratio')]
            ratio = max(layer) if layer else None
        except (AttributeError, IndexError, ValueError, TypeError, ZeroDivisionError) as err:
            unparsed.append((number, repr(err)))
            continue
        categories[cat] += 1
        level, grid, srams, ox, oy = 'top', gtop, top_srams, 0.0, 0.0
        for name, r in sites.items():
            if r[2] <= x <= r[4] and r[3] <= y <= r[5]:
                level, grid, srams, ox, oy = name, gsite, site_srams, r[2], r[3]
        hits = find(grid, x - ox, y - oy)
        cells = sorted(set(h[1] for h in hits))
        nets = sorted(set(n for h in hits for n in h[7].split(',') if n))
        if hits:
            supply = all(re.search(r'decap|tie|fill|antenna', c) for c in cells)
            kind = 'supply' if supply else 'signal'
        else:
            macro = inside(srams, x - ox, y - oy)
            kind = 'macro' if macro else 'none'
            if macro:
                hits, cells = macro, sorted(set(h[1] for h in macro))
        kinds[(level if level == 'top' else 'site', kind, cat)] += 1
        if kind != 'supply':
            key = (kind, level, tuple(h[0] for h in hits))
            places.append((kind, level, key[2], cells, nets, cat, ratios, x, y))
            if ratio is not None and ratio > gates.get(key, (0,))[0]:
                gates[key] = (ratio, cat, cells, nets, x, y)
    return categories, kinds, gates, unparsed, places


def main(argv):
    if len(argv) != 4:
        sys.exit('usage: antenna_classify.py REPORT.lyrdb TOP_INSTS.tsv SITE_INSTS.tsv')
    categories, kinds, gates, unparsed, places = classify(argv[1], argv[2], argv[3])
    for k, v in sorted(kinds.items()):
        print(k, v)
    signal = {k: v for k, v in gates.items() if k[0] == 'signal'}
    print('signal gates', len(signal))
    for key, (ratio, cat, cells, nets, x, y) in sorted(gates.items(), key=lambda kv: -kv[1][0]):
        print(f"{ratio:8.1f} {cat:16s} {key[0]:6s} {key[1]:8s} {','.join(key[2]):60s} {','.join(cells)[:40]:40s} {' '.join(nets)[:120]} @({x:.2f},{y:.2f})")
    for number, err in unparsed:
        print(f'unparsed item {number}: {err}')


if __name__ == '__main__':
    main(sys.argv)
