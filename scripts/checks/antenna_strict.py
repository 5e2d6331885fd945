"""Verdict of the stricter antenna deck on a merged top GDS.

Usage: antenna_strict.py REPORT.lyrdb DECK.log TOP_INSTS.tsv SITE_INSTS.tsv

The kit's antenna deck counts a diode that only a higher metal joins. The copy that
scripts/analysis/antenna_strict.sh writes counts a diode only from the layer on which a lower metal
joins it, and so sees the gates behind a partition's output whose partition wire the gate holds
alone. Each place of its report is judged on the cumulative ratio that its rule compares (Ant.b on
metal, limit 200; Ant.d on vias, limit 20) and sorted by scripts/analysis/antenna_classify.py.

FAIL where:
- a signal gate, a place inside an SRAM, or a place under no cell reads more than the limit plus
  10% (220 on metal: the kit's notes in the sign-off command let a ratio up to 220 stand);
- a place of any other rule (Ant.a, Ant.c, Ant.e to Ant.i) stands in the report;
- a rule's report holds 250 places or more, the count at which run r14's report stopped on four
  layers, so that places may be missing;
- the deck's log does not reach its last rule, the report lacks a rule's category, or a place
  cannot be read.
Places between the limit and the limit plus 10% are listed with their figures; supply gates (decap,
tie, fill and diode cells alone) are counted and not judged.
"""
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'analysis'))
import xml.etree.ElementTree as ET  # noqa: E402
from antenna_classify import classify  # noqa: E402

LIMITS = {'b': 200.0, 'd': 20.0}
MAY_STAND = 1.10
CAP = 250
METAL_KEYS = {'Metal1': 'm1_ratio', 'Metal2': 'sum_m1_m2', 'Metal3': 'sum_m1_m3', 'Metal4': 'sum_m1_m4',
              'Metal5': 'sum_m1_m5', 'TopMetal1': 'sum_m1_tm1', 'TopMetal2': 'sum_m1_tm2'}
VIA_KEYS = {'Via1': 'sum_v1', 'Via2': 'sum_v1_v2', 'Via3': 'sum_v1_v3', 'Via4': 'sum_v1_v4',
            'TopVia1': 'sum_v1_tv1', 'TopVia2': 'sum_v1_tv2'}
EXPECTED = (['Ant.a', 'Ant.c'] + [f'Ant.{r}_{m}' for m in METAL_KEYS for r in 'be'] +
            [f'Ant.{r}_{v}' for v in VIA_KEYS for r in 'df'] + ['Ant.g', 'Ant.h', 'Ant.i'])


def judged(category):
    """(rule letter, property key) of a ratio rule's category, else None."""
    m = re.fullmatch(r'Ant\.([bd])_(\w+)', category)
    if not m:
        return None
    keys = METAL_KEYS if m.group(1) == 'b' else VIA_KEYS
    return (m.group(1), keys[m.group(2)]) if m.group(2) in keys else None


def main(argv):
    if len(argv) != 5:
        print('antenna: usage: antenna_strict.py REPORT.lyrdb DECK.log TOP_INSTS.tsv SITE_INSTS.tsv')
        return 2
    report, log, top_tsv, site_tsv = argv[1:]
    failures = []
    for path in (report, log, top_tsv, site_tsv):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f'antenna: FAIL missing or empty input {path}')
            return 1
    lines = open(log, errors='replace').read().splitlines()
    if not any('Executing rule Ant.i' in line for line in lines):
        failures.append(f'the deck log {log} does not reach its last rule (Ant.i)')
    declared = set()
    root = ET.parse(report).getroot()
    for cat in root.iter('category'):
        name = cat.find('name')
        if name is not None and name.text:
            declared.add(name.text.strip("'"))
    for name in EXPECTED:
        if name not in declared:
            failures.append(f'the report has no category {name}')
    categories, kinds, gates, unparsed, places = classify(report, top_tsv, site_tsv)
    for number, err in unparsed:
        failures.append(f'place {number} of the report cannot be read ({err})')
    for cat, count in sorted(categories.items()):
        print(f'antenna: {cat} {count} places')
        if count >= CAP:
            failures.append(f'{cat} holds {count} places, at or above {CAP}: the report may be cut short')
    supply = sum(v for k, v in kinds.items() if k[1] == 'supply')
    print(f'antenna: {supply} places on supply gates (decap, tie, fill or diode cells), not judged')
    worst = {}
    for kind, level, insts, cells, nets, cat, ratios, x, y in places:
        rule = judged(cat)
        name = f"{kind} {level} {','.join(insts) or '-'}"
        if rule is None:
            failures.append(f'{cat} place on {name} ({",".join(cells)}) at ({x:.2f}, {y:.2f})')
            continue
        letter, key = rule
        if key not in ratios:
            failures.append(f'{cat} place on {name} carries no {key}')
            continue
        figure = ratios[key]
        entry = (figure, LIMITS[letter], cat, cells, nets, x, y)
        if figure > worst.get(name, (-1.0,))[0]:
            worst[name] = entry
    listed = 0
    for name, (figure, limit, cat, cells, nets, x, y) in sorted(worst.items(), key=lambda kv: -kv[1][0]):
        text = (f'{name} {",".join(cells)} {" ".join(nets)[:100]} {cat} {figure:.1f} '
                f'(limit {limit:.0f}) at ({x:.2f}, {y:.2f})')
        if figure > limit * MAY_STAND:
            failures.append(text + f', above {limit * MAY_STAND:.0f}')
        elif figure > limit:
            print(f'antenna: stands, between {limit:.0f} and {limit * MAY_STAND:.0f}: {text}')
            listed += 1
        else:
            print(f'antenna: named at or below the limit: {text}')
    signal = [v[0] for k, v in worst.items() if k.startswith('signal') and judged(v[2]) and judged(v[2])[0] == 'b']
    print(f'antenna: {len(worst)} gates named, ' +
          (f'worst signal gate on metal {max(signal):.1f}' if signal else 'no signal gate on metal'))
    for text in failures:
        print(f'antenna:   {text}')
    if failures:
        print(f'antenna: FAIL ({len(failures)} items)')
        return 1
    print(f'antenna: PASS ({listed} gates listed between the limit and 10% above it)')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
