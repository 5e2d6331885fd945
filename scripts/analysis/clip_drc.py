"""Kit's DRC deck on small windows of a merged GDS, for a metal-only ECO's places.

Usage: clip_drc.py GDS TOPCELL OUT_DIR NAME:X:Y [NAME:X:Y ...]   (centres in um)
CLIP_HALF_UM (10) sets half the window's side and CLIP_THREADS (2) the deck's parts.

An analysis, not a check: it cuts a flattened window around each place out of the GDS (klayout's
clip), runs the kit's run_drc.py on it without the density rules (which need the whole die), and
prints the rules with markers and their counts. Shapes cut at the window's edge can give markers
of their own, so a window is read against the same window of the layout before the change.
"""
import os
import subprocess
import sys
import xml.etree.ElementTree as ET

import klayout.db as kdb

DECK = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py')


def main(argv):
    if len(argv) < 5:
        print(__doc__)
        return 2
    gds, topname, out = argv[1], argv[2], argv[3]
    half = float(os.environ.get('CLIP_HALF_UM', '10'))
    threads = os.environ.get('CLIP_THREADS', '2')
    places = []
    for item in argv[4:]:
        name, x, y = item.split(':')
        places.append((name, float(x), float(y)))
    os.makedirs(out, exist_ok=True)
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topname)
    if top is None:
        print(f'clip-drc: ERROR no cell {topname} in {gds}')
        return 1
    status = 0
    for name, x, y in places:
        box = kdb.DBox(x - half, y - half, x + half, y + half).to_itype(layout.dbu)
        index = layout.clip(top.cell_index(), box)
        clip = layout.cell(index)
        clip.name = f'CLIP_{name}'
        clip.flatten(True)
        path = os.path.join(out, f'{name}.gds')
        options = kdb.SaveLayoutOptions()
        options.select_cell(index)
        layout.write(path, options)
        run_dir = os.path.join(out, name)
        log = os.path.join(out, f'{name}.log')
        with open(log, 'w') as handle:
            result = subprocess.run([sys.executable, DECK, f'--path={path}', f'--topcell=CLIP_{name}',
                                     f'--run_dir={run_dir}', '--no_density', f'--mp={threads}'],
                                    stdout=handle, stderr=subprocess.STDOUT)
        reports = [os.path.join(run_dir, f) for f in os.listdir(run_dir) if f.endswith('.lyrdb')] \
            if os.path.isdir(run_dir) else []
        if not reports:
            print(f'clip-drc: ERROR {name}: the deck wrote no report (exit {result.returncode}; {log})')
            status = 1
            continue
        counts = {}
        for report in reports:
            root = ET.parse(report).getroot()
            for item in root.iter('item'):
                cat = item.find('category')
                if cat is not None and cat.text:
                    key = cat.text.strip("'")
                    counts[key] = counts.get(key, 0) + 1
        text = ', '.join(f'{k} {v}' for k, v in sorted(counts.items())) or 'no markers'
        print(f'clip-drc: {name} window ({x - half:.2f}, {y - half:.2f}) - ({x + half:.2f}, {y + half:.2f}): '
              f'{sum(counts.values())} markers: {text}')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv))
