# Reserved Metal5 tracks in an abstract

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"tracks: {message}")
    print("tracks: FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--cell", required=True)
parser.add_argument("--lef-in", required=True)
parser.add_argument("--lef-out", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--blocked", required=True, help="table of the blocked pieces")
parser.add_argument("--period", type=float, default=1.68)
parser.add_argument("--pitch", type=float, default=0.42)
parser.add_argument("--gds-layer", type=int, default=67)
parser.add_argument("--layer", default="Metal5")
arguments = parser.parse_args()

# Read the layer's width and spacing from the technology
with open(arguments.tech_lef) as handle:
    tech = handle.read()
match = re.search(rf"LAYER {arguments.layer}\s*\n(.*?)END {arguments.layer}", tech, re.S)
if not match:
    fail(f"no layer {arguments.layer} in {arguments.tech_lef}")
width_match = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", match.group(1), re.M)
spacing_match = re.search(r"^\s*SPACING\s+([0-9.]+)\s*;", match.group(1), re.M) or \
    re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[0-9.\s]+?WIDTH\s+0(?:\.0+)?\s+([0-9.]+)", match.group(1))
if not width_match or not spacing_match:
    fail(f"no WIDTH or SPACING for {arguments.layer} in {arguments.tech_lef}")
width = float(width_match.group(1))
spacing = float(spacing_match.group(1))
print(f"tracks: {arguments.layer} width {width} um, spacing {spacing} um, reserved every {arguments.period} um from y = 0")

# Read the abstract
with open(arguments.lef_in) as handle:
    lef = handle.read()
size = re.search(rf"MACRO {re.escape(arguments.cell)}\b.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef, re.S)
if not size:
    fail(f"no MACRO {arguments.cell} with a SIZE in {arguments.lef_in}")
macro_width, macro_height = float(size.group(1)), float(size.group(2))
pins = len(re.findall(r"^\s*PIN\s+\S+", lef, re.M))
obs_start = lef.find("\n  OBS")
if obs_start < 0:
    fail(f"no obstructions in {arguments.lef_in}")
obs_end = lef.find("\n  END", obs_start + 1)
if pins == 0 or obs_end < 0:
    fail(f"{arguments.lef_in} has {pins} pins and an unterminated OBS")
obs = lef[obs_start:obs_end]
print(f"tracks: {arguments.lef_in}: {arguments.cell} {macro_width} x {macro_height} um, {pins} pins")


# Split the OBS section into its layers and their statements
def layer_groups(text):
    groups = []
    for line in text.strip("\n").splitlines()[1:]:
        statement = line.strip()
        if not statement:
            continue
        if statement.startswith("LAYER "):
            groups.append([statement.split()[1], line, []])
        elif groups:
            groups[-1][2].append(line)
        else:
            fail(f"unread line in the OBS of {arguments.lef_in}: {statement}")
    return groups


def rectangles(lines, source):
    found = []
    for line in lines:
        fields = line.split()
        if fields[0] == "RECT" and len(fields) == 6 and fields[5] == ";":
            found.append(tuple(float(value) for value in fields[1:5]))
        else:
            fail(f"unread line on {arguments.layer} in the OBS of {source}: {line.strip()}")
    return found


period = arguments.period
track_count = int(macro_height / period + 1e-9) + 1
half_wire = width / 2
half_gap = arguments.pitch - half_wire
reach = half_wire + spacing


# Count the rectangles on the layer that cover the wire of any reserved track
def covering(groups, source):
    count = 0
    for name, header, lines in groups:
        if name != arguments.layer:
            continue
        for x0, y0, x1, y1 in rectangles(lines, source):
            first = int((y0 - half_wire) // period) + 1
            if first * period < y1 + half_wire - 1e-9 and first * period <= macro_height + 1e-9:
                count += 1
    return count


groups = layer_groups(obs)
before = covering(groups, arguments.lef_in)
print(f"tracks: {before} OBS rectangles on {arguments.layer} cover reserved tracks in {arguments.lef_in}")

# Find the layer's shapes in the layout that come within spacing of a reserved track's wire
layout = kdb.Layout()
layout.read(arguments.gds)
cell = layout.cell(arguments.cell)
if cell is None:
    fail(f"no cell {arguments.cell} in {arguments.gds}")
dbu = layout.dbu
metal = kdb.Region()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == arguments.gds_layer and info.datatype != 25:
        metal.insert(kdb.Region(cell.begin_shapes_rec(index)))
metal.merge()
if metal.is_empty():
    fail(f"no shapes on GDS layer {arguments.gds_layer} in {arguments.cell}")
box = cell.bbox()
if box.left < -1 or box.bottom < -1 or box.right * dbu > macro_width + 0.001 or box.top * dbu > macro_height + 0.001:
    fail(f"the layout of {arguments.cell} ({box.left * dbu}, {box.bottom * dbu}, {box.right * dbu}, {box.top * dbu}) lies outside its abstract")
print(f"tracks: {arguments.gds}: {metal.count()} merged shapes on GDS layer {arguments.gds_layer}")
bands = kdb.Region()
for k in range(track_count):
    y = k * period
    bands.insert(kdb.Box(0, round((y - reach) / dbu), round(macro_width / dbu), round((y + reach) / dbu)))
blocked = {}
for polygon in (metal & bands).each():
    piece = polygon.bbox()
    k = round((piece.center().y * dbu) / period)
    blocked.setdefault(k, []).append((piece.left * dbu, piece.right * dbu))
for k, spans in blocked.items():
    spans.sort()
    merged = [list(spans[0])]
    for x0, x1 in spans[1:]:
        if x0 <= merged[-1][1] + 1e-9:
            merged[-1][1] = max(merged[-1][1], x1)
        else:
            merged.append([x0, x1])
    blocked[k] = merged
pieces = sum(len(spans) for spans in blocked.values())
length = sum(x1 - x0 for spans in blocked.values() for x0, x1 in spans)
print(f"tracks: {track_count} reserved tracks, {len(blocked)} of them blocked by {pieces} shapes over {length:.2f} um")


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


# Rewrite the layer's obstruction: open every reserved track between the wires of its neighbours,
# and cover again where the layout blocks it. The rectangles take the minimum width's spacing, since
# they stand for the block's wires and not for one wide shape.
text = ["\n  OBS"]
written = []
for name, header, lines in groups:
    if name != arguments.layer:
        text.append(header)
        text.extend(lines)
        continue
    text.append(f"    LAYER {arguments.layer} DESIGNRULEWIDTH {number(width)} ;")
    for x0, y0, x1, y1 in rectangles(lines, arguments.lef_in):
        first = max(0, int(y0 // period))
        last = min(track_count - 1, int(y1 // period) + 1)
        bottom = y0
        for k in range(first, last + 1):
            y = k * period
            if y + half_gap <= y0 or y - half_gap >= y1:
                continue
            if y - half_gap > bottom:
                written.append((x0, bottom, x1, y - half_gap))
            for bx0, bx1 in blocked.get(k, []):
                left, right = max(x0, bx0), min(x1, bx1)
                if left < right:
                    written.append((left, max(y0, y - half_gap), right, min(y1, y + half_gap)))
            bottom = max(bottom, y + half_gap)
        if bottom < y1:
            written.append((x0, bottom, x1, y1))
    for x0, y0, x1, y1 in written:
        text.append(f"     RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
if not written:
    fail(f"no OBS on {arguments.layer} in {arguments.lef_in}")
result = lef[:obs_start] + "\n".join(text) + lef[obs_end:]
with open(arguments.lef_out, "w") as handle:
    handle.write(result)

# Check the written abstract: its covering rectangles must be exactly the blocked pieces
after = covering(layer_groups(result[result.find("\n  OBS"):result.find("\n  END", result.find("\n  OBS") + 1)]), arguments.lef_out)
print(f"tracks: {after} OBS rectangles on {arguments.layer} cover reserved tracks in {arguments.lef_out}")
with open(arguments.blocked, "w") as handle:
    handle.write(f"# Reserved {arguments.layer} tracks of {arguments.cell} blocked in {arguments.gds}, written by scripts/handoff/reserved_tracks.py\n")
    handle.write("track_y_um x0_um x1_um\n")
    for k in sorted(blocked):
        for x0, x1 in blocked[k]:
            handle.write(f"{number(k * period)} {number(x0)} {number(x1)}\n")
inside = sum(1 for k, spans in blocked.items() for x0, x1 in spans
             for rx0, ry0, rx1, ry1 in written if ry0 < k * period < ry1 and rx0 < x1 and rx1 > x0)
if after != inside:
    fail(f"{after} covering rectangles in {arguments.lef_out}, but the layout blocks {inside} pieces under its obstructions")
print(f"tracks: PASS")
