# GDS merge of the final layout
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
stage_dir = os.environ["STAGE_DIR"]
top_name = os.environ["TOP"]
def_file = os.environ.get("DEF_FILE", os.path.join(stage_dir, top_name + ".def"))
gds_file = os.environ.get("GDS_FILE", os.path.join(stage_dir, top_name + ".gds"))
vt_tags = ["L", "R", "SL"]
macro_masters = ["fakeram7_256x256", "fakeram7_2048x39", "fakeram7_64x256", "fakeram_256x128"]

# Read the DEF through the kit's layer map. The LEF files are given by full path, because the technology
# file names them relative to the DEF's folder and a DEF read from elsewhere would lose its vias.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in vt_tags] + \
    [os.path.join(platform, "lef", master + ".lef") for master in macro_masters]
config.read_lef_with_def = False

# Leave every macro's geometry to its GDS: cells come in empty and the cell GDS fills them
config.macro_resolution_mode = 2
options.lefdef_config = config
layout = db.Layout()
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: the DEF holds no cell {top_name}")

# Fill the cells from the kit's GDS
for tag in vt_tags:
    cell_gds = os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds")
    print(f"gds: reading {cell_gds}", flush=True)
    layout.read(cell_gds)

# Drop the kit's cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on a placed cell without a layout; the SRAMs have none, and stay empty boxes for their abstracts
empty = sorted({cell.name for cell in [layout.cell(index) for index in top.each_child_cell()]
                if cell.is_empty() and not cell.name.startswith("fakeram")})
if empty:
    sys.exit(f"gds: {len(empty)} placed cells have no layout, such as {', '.join(empty[:5])}")
srams = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).name.startswith("fakeram")]
print(f"gds: {len(srams)} SRAM masters kept as empty cells: {', '.join(sorted(srams))}")

# Count the top's labels, which the layout check needs on every port
labels = sum(1 for index in layout.layer_indexes() for _ in top.shapes(index).each(db.Shapes.STexts))
print(f"gds: {top.child_instances()} instances, {labels} port labels")

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
