# Top GDS

import glob
import os
import re
import sys

import pya

settings = globals()
platform = settings["platform"]
design = settings["design"]
def_path = settings["def"]
out_path = settings["out"]
block_lefs = settings.get("lefs", "").split()
block_gds = settings.get("gds", "").split()

# The memories inside the partitions ship no layout
NO_LAYOUT = re.compile(r"fake(ram|regfile)_\w+")


def report(text):
    print(f"[gds] {text}", flush=True)


# Read the routed DEF with every LEF named in full, since the technology file
# counts its own LEF paths from the DEF's folder and drops the vias otherwise
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    + block_lefs)
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"{def_path} holds no cell {design}")
report(f"read {def_path}: {len(list(top.called_cells()))} cells below {design}")

# Replace the abstracts by the cells' and the partition's own layout
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))) + block_gds:
    if not os.path.exists(path):
        sys.exit(f"no layout {path}")
    layout.read(path, merge)
    report(f"merged {path}")

# Drop what the top doesn't place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Stop on a cell without layout
empty = sorted(layout.cell(index).name for index in top.called_cells()
               if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell())
missing = [name for name in empty if not NO_LAYOUT.fullmatch(name)]
for name in missing:
    report(f"no layout for {name}")
if missing:
    sys.exit(f"{len(missing)} cells have no layout")

# Leave the time stamps out, so that equal inputs give equal bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_path, save)
report(f"wrote {out_path}: {top.child_instances()} instances in {design}, "
       f"{len(empty)} memory cells without layout")
