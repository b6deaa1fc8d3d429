import re
import klayout.db as db

# Variables from the command line (klayout -zz -rd NAME=VALUE): design, def_file, lyt, lefs, gds, empty, out.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# DESIGN
# The LEF files are named in full, because the technology file's own paths count from the DEF's
# folder. Cells come from their GDS alone, never from LEF geometry.
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_layout_files = gds.split()
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise SystemExit(f"stream: no cell {design} in the DEF")

# CELLS
# The kit's SRAMs have no layout and stay empty, as black boxes. Any other empty cell is a fault.
allowed = re.compile(empty)
missing = [layout.cell(index).name for index in top.each_child_cell()
           if layout.cell(index).is_empty() and not allowed.fullmatch(layout.cell(index).name)]
if missing:
    raise SystemExit(f"stream: no layout for {', '.join(sorted(missing))}")

# PINS
# Pin shapes are drawn on the metal too, so that a wire from the level above that ends anywhere
# on a pin meets metal, not only where the router's own wire overlaps it.
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    metal = layout.layer(info.layer, 0)
    top.shapes(metal).insert(top.shapes(layout.layer(info)))

# Without timestamps the same database always streams to the same bytes.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"stream: {out} with {sum(1 for _ in top.each_child_cell())} cells")
