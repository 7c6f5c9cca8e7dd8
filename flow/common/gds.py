import sys

import klayout.db as db

# Run by KLayout with -rd for each of these; lists are separated by spaces.
design_def = globals()["design_def"]
output = globals()["output"]
lef_files = globals()["lef_files"].split()
cell_gds = globals()["cell_gds"].split()
layer_map = globals()["layer_map"]
block_cells = globals().get("block_cells", "").split()

# CELL LAYOUTS
# Every cell of the DEF must come from the kit's GDS. LEF geometry is never drawn in its place.
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)

config = db.LEFDEFReaderConfiguration()
config.lef_files = lef_files
config.map_file = layer_map
config.macro_layouts = libraries
config.macro_resolution_mode = 2
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = True
config.produce_pins = True
config.produce_labels = True
config.produce_net_names = False
config.produce_inst_names = False

options = db.LoadLayoutOptions()
options.lefdef_config = config

layout = db.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# HARDENED BLOCKS
# The reader turns a block taken from its own GDS about the DEF location, where
# DEF places the turned outline's lower-left corner, so each turned block is
# moved back onto its outline.
moved = 0
for instance in list(top.each_inst()):
    if instance.cell.name not in block_cells:
        continue
    trans = instance.dcplx_trans
    corner = instance.dbbox().p1
    shift = db.DVector(trans.disp.x - corner.x, trans.disp.y - corner.y)
    if shift.length() > 0:
        instance.transform(db.DCplxTrans(shift))
        moved += 1
if block_cells:
    print(f"gds: {moved} turned blocks moved onto their outlines")

# CHECK
# A cell that the GDS files lack would stay empty and pass unnoticed until the decks.
used = set()
for instance in top.each_inst():
    used.add(instance.cell.name)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    print("gds: cells without layout: " + ", ".join(empty))
    sys.exit(1)

# No date in the header, so that the same DEF always gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"gds: {output}, top cell {top.name}, {len(used)} masters, {top.child_instances()} instances")
