"""Minimum-width check of one layer's supply shapes, merged per net (analysis, not sign-off).

Reads the rectangles that grid_shapes.tcl writes and reports every edge pair of a merged net shape
closer than the given width, as the kit's rule TM1.a does for TopMetal1 at 1.64 um. Exits 1 when any
pair is found and 2 when the input is missing, empty or has an unparsed line.

    tm1_width.py <shapes.txt> [width_um]
"""
import sys

import klayout.db as kdb


def main():
    if len(sys.argv) < 2:
        print("tm1_width: usage: tm1_width.py <shapes.txt> [width_um]")
        return 2
    width_um = float(sys.argv[2]) if len(sys.argv) > 2 else 1.64
    nets = {}
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as err:
        print(f"tm1_width: {err}")
        return 2
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5:
            print(f"tm1_width: line {number} not parsed: {line!r}")
            return 2
        try:
            x0, y0, x1, y1 = (int(f) for f in fields[1:])
        except ValueError:
            print(f"tm1_width: line {number} not parsed: {line!r}")
            return 2
        nets.setdefault(fields[0], kdb.Region()).insert(kdb.Box(x0, y0, x1, y1))
    if not nets:
        print("tm1_width: no shapes read")
        return 2
    # Database units are nanometres in this kit (1000 per micron)
    width = round(width_um * 1000)
    failed = 0
    for net, region in sorted(nets.items()):
        pairs = region.merged().width_check(width)
        print(f"tm1_width: {net}: {region.count()} shapes, {pairs.count()} edge pairs under {width_um} um")
        for pair in pairs.each():
            box = pair.bbox()
            print(f"  {net} at ({box.left / 1000:.3f}, {box.bottom / 1000:.3f}) to "
                  f"({box.right / 1000:.3f}, {box.top / 1000:.3f})")
        failed += pairs.count()
    print(f"tm1_width: {'FAIL' if failed else 'PASS'}, {failed} edge pairs")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
