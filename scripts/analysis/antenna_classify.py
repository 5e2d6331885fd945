"""Sorts the gates that the stricter antenna deck flags by level, cell and input nets.

Usage: antenna_classify.py REPORT.lyrdb TOP_INSTS.tsv SITE_INSTS.tsv (written by dump_insts.tcl).
A place inside a partition instance is looked up in the partition's own instances; a gate whose
cells are all decap, tie, fill or diode cells counts as supply, any other as signal.
"""
import sys, re, bisect, collections
import xml.etree.ElementTree as ET

def load(path):
    rows = []
    for line in open(path):
        f = line.rstrip('\n').split('\t')
        rows.append((f[0], f[1], float(f[2]), float(f[3]), float(f[4]), float(f[5]), f[6], f[7] if len(f) > 7 else ''))
    return rows

if len(sys.argv) != 4:
    sys.exit('usage: antenna_classify.py REPORT.lyrdb TOP_INSTS.tsv SITE_INSTS.tsv')
top = load(sys.argv[2])
site = load(sys.argv[3])
sites = {r[0]: r for r in top if r[1] == 'stx_site'}

def index(rows):
    grid = collections.defaultdict(list)
    for r in rows:
        if r[1] in ('stx_site',) or r[1].startswith('RM_IHP'):
            continue
        for gx in range(int(r[2] // 20), int(r[4] // 20) + 1):
            for gy in range(int(r[3] // 20), int(r[5] // 20) + 1):
                grid[(gx, gy)].append(r)
    return grid

gtop, gsite = index(top), index(site)

def find(grid, x, y):
    out = []
    for r in grid.get((int(x // 20), int(y // 20)), []):
        if r[2] <= x <= r[4] and r[3] <= y <= r[5]:
            out.append(r)
    return out

root = ET.parse(sys.argv[1]).getroot()
kinds = collections.Counter()
worst = {}
for it in root.iter('item'):
    cat = it.find('category').text.strip("'")
    vals = [v.text for v in it.find('values')]
    poly = [v for v in vals if v.startswith('polygon')][0]
    pts = [tuple(map(float, p.split(','))) for p in re.findall(r'[-\d.]+,[-\d.]+', poly)]
    x = sum(p[0] for p in pts) / len(pts); y = sum(p[1] for p in pts) / len(pts)
    ratios = {re.search(r'\[#(\w+)\]', v).group(1): float(v.split(':')[-1]) for v in vals if v.startswith('[#')}
    ratio = max(v for k, v in ratios.items() if k.startswith(('m', 't')) and k.endswith('_ratio'))
    level, hits = 'top', find(gtop, x, y)
    for name, r in sites.items():
        if r[2] <= x <= r[4] and r[3] <= y <= r[5]:
            level, hits = name, find(gsite, x - r[2], y - r[3])
    cells = sorted(set(h[1] for h in hits))
    nets = sorted(set(n for h in hits for n in h[7].split(',') if n))
    supply = all(re.search(r'decap|tie|fill|antenna', c) for c in cells) if cells else None
    kind = ('none' if supply is None else 'supply' if supply else 'signal')
    kinds[(level if level == 'top' else 'site', kind, cat)] += 1
    if kind == 'signal':
        key = (level, tuple(h[0] for h in hits))
        if ratio > worst.get(key, (0,))[0]:
            worst[key] = (ratio, cat, cells, nets, x, y)
for k, v in sorted(kinds.items()):
    print(k, v)
print('signal gates', len(worst))
for key, (ratio, cat, cells, nets, x, y) in sorted(worst.items(), key=lambda kv: -kv[1][0]):
    print(f"{ratio:8.1f} {cat:16s} {key[0]:8s} {','.join(key[1]):60s} {','.join(cells)[:40]:40s} {' '.join(nets)[:120]} @({x:.2f},{y:.2f})")
