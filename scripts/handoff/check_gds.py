# GDS contents check

import argparse
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="cells that the top must hold")
arguments = parser.parse_args()

# Read the layout and find its top cell
layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    print(f"gds: cannot read {arguments.gds}: {error}")
    print("gds: FAIL")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {arguments.gds}: {layout.cells()} cells, top {', '.join(tops)}")
problems = []
if tops != [arguments.top]:
    problems.append(f"the top cell is {', '.join(tops) or 'missing'}, not {arguments.top}")

# Count the placements of each required cell under the top
top = layout.cell(arguments.top)
for name in arguments.cells:
    cell = layout.cell(name)
    if cell is None or top is None:
        problems.append(f"no cell {name}")
        continue
    placements = 0
    if cell.cell_index() != top.cell_index():
        iterator = top.begin_instances_rec()
        iterator.targets = [cell.cell_index()]
        for _ in iterator.each():
            placements += 1
    if placements == 0 or cell.bbox().empty():
        problems.append(f"{name} is empty or not placed in {arguments.top}")
    print(f"gds: {name} placed {placements} times, {cell.bbox().width() * layout.dbu:.2f} x {cell.bbox().height() * layout.dbu:.2f} um")

for problem in problems:
    print(f"gds: {problem}")
print("gds: FAIL" if problems else "gds: PASS")
sys.exit(1 if problems else 0)
