import re
import sys

import klayout.db as db

# Run by KLayout with -rd for each of these; lists are separated by spaces.
gds = globals()["gds"]
design_def = globals()["design_def"]
top_name = globals()["top"]
width, height = (float(value) for value in globals()["outline"].split())
lef_files = globals()["lef_files"].split()
sram_master = globals()["sram"]
srams = int(globals()["srams"])
block_outlines = globals().get("block_outlines", "").split()

name = f"gds {top_name}"
failures = 0


def fail(text):
    global failures
    print(f"FAIL {text}")
    failures += 1


def passed(text):
    print(f"ok   {text}")


def verdict():
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


def close(a, b):
    return abs(a - b) < 0.0005


# MACRO SIZES
# The DEF places a turned macro by the lower-left corner of its turned LEF outline.
sizes = {}
for path in lef_files:
    text = open(path).read()
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))

# DEF COMPONENTS
components = None
macros = {}
with open(design_def) as file:
    units = None
    reading = False
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS "):
            components = int(line.split()[1])
            reading = True
        elif line.startswith("END COMPONENTS"):
            break
        elif reading:
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes and not match.group(2).startswith("sg13g2_"):
                instance, master, x, y, orient = match.groups()
                macros[instance] = (master, int(x) / units, int(y) / units, orient)
if components is None or units is None:
    fail(f"{design_def} has no UNITS or COMPONENTS section")
    verdict()

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} does not read: {error}")
    verdict()
tops = layout.top_cells()
if [cell.name for cell in tops] != [top_name]:
    fail(f"top cells {', '.join(cell.name for cell in tops) or 'none'}, not {top_name} alone")
    verdict()
top = tops[0]
passed(f"{gds}: top cell {top.name}, database unit {layout.dbu} um")

box = top.dbbox()
text = f"bounding box {box.left:.3f}, {box.bottom:.3f} to {box.right:.3f}, {box.top:.3f} um, outline {width} x {height} um"
if close(box.left, 0) and close(box.bottom, 0) and close(box.right, width) and close(box.top, height):
    passed(text)
else:
    fail(text)

# INSTANCES
# Every component of the DEF is one instance of the top cell; the routing's vias are cells of their own.
placed = [instance for instance in top.each_inst() if not instance.cell.name.startswith("VIA_")]
text = f"{len(placed)} placed instances, {components} components in {design_def}"
if len(placed) == components:
    passed(text)
else:
    fail(text)

# Where the DEF's origin of each orientation lies under KLayout's transformation.
corner_of = {"N": (0, 0, "r0"), "FS": (0, 1, "m0"), "FN": (1, 0, "m90"), "S": (1, 1, "r180")}
found = {}
for instance in placed:
    if instance.cell.name in sizes and not instance.cell.name.startswith("sg13g2_"):
        found.setdefault(instance.cell.name, []).append(instance.dcplx_trans)
matched = 0
for instance, (master, x, y, orient) in sorted(macros.items()):
    if orient not in corner_of:
        fail(f"{instance}: orientation {orient} is not one the flow uses")
        continue
    step_x, step_y, rotation = corner_of[orient]
    macro_width, macro_height = sizes[master]
    want = (x + step_x * macro_width, y + step_y * macro_height)
    hits = [trans for trans in found.get(master, [])
            if close(trans.disp.x, want[0]) and close(trans.disp.y, want[1]) and str(trans).startswith(rotation + " ")]
    if len(hits) == 1:
        matched += 1
    else:
        fail(f"{instance}: no {master} at {x:.3f}, {y:.3f} in {orient} ({len(hits)} found)")
count = sum(len(transforms) for transforms in found.values())
text = f"{matched} of {len(macros)} macros of the DEF in place, {count} macro instances in the layout"
if matched == len(macros) == count:
    passed(text)
else:
    fail(text)

# HARDENED BLOCKS
for item in block_outlines:
    block, block_width, block_height = item.split(":")
    index = layout.cell_by_name(block) if layout.has_cell(block) else None
    if index is None:
        fail(f"no cell {block}")
        continue
    block_box = layout.cell(index).dbbox()
    text = f"{block} bounding box {block_box.width():.3f} x {block_box.height():.3f} um, outline {block_width} x {block_height} um"
    if close(block_box.left, 0) and close(block_box.bottom, 0) and close(block_box.width(), float(block_width)) \
            and close(block_box.height(), float(block_height)):
        passed(text)
    else:
        fail(text)

# SRAMS
# Counted through the hierarchy, so that the SRAMs of every hardened block count too.
counts = {}


def sram_count(cell):
    if cell.cell_index() not in counts:
        total = 0
        for instance in cell.each_inst():
            child = instance.cell
            total += 1 if re.fullmatch(re.escape(sram_master) + r"(\$\d+)?", child.name) else sram_count(child)
        counts[cell.cell_index()] = total
    return counts[cell.cell_index()]


total = sram_count(top)
if total == srams:
    passed(f"{total} SRAMs through the hierarchy")
else:
    fail(f"{total} SRAMs through the hierarchy, not {srams}")

# EMPTY CELLS
# Only the masters that the DEFs place are looked at: the kit's SRAM layout holds empty cells of its own.
masters = {instance.cell.cell_index() for instance in top.each_inst()}
for item in block_outlines:
    block = item.split(":")[0]
    if layout.has_cell(block):
        masters |= {instance.cell.cell_index() for instance in layout.cell(layout.cell_by_name(block)).each_inst()}
empty = sorted(layout.cell(index).name for index in masters if layout.cell(index).is_empty())
if empty:
    fail(f"{len(empty)} placed masters without layout: {', '.join(empty[:10])}")
else:
    passed(f"{len(masters)} placed masters, none without layout")

verdict()
