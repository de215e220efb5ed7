# Partition GDS

import glob
import os
import re
import sys

import pya

platform = globals()["platform"]
design = globals()["design"]
def_file = globals()["def"]
out_file = globals()["out"]

# Macros that ship no layout stay as their LEF outline and pins
ALLOW_EMPTY = re.compile(r"fake(ram|regfile)_.*")


def step(text):
    print(f"[gds] {text}", flush=True)


# Read the routed DEF with the platform's layer map. The LEF paths are given
# in full, because the technology file names them from the DEF's folder and
# would lose the vias when the DEF lies elsewhere.
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", f"{name}.lef")
         for name in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")
used = {layout.cell(index).name for index in top.called_cells()}
step(f"read {def_file}: {len(used)} cell types")

# Replace each cell's abstract by its layout from the library
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    layout.read(gds, merge)
    step(f"merged {os.path.basename(gds)}")

# Drop library cells that the design doesn't place
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

# Empty the macros that ship no layout. Their LEF pins would stand as metal,
# and a supply pin ends 24 nm from the signal pins, closer than the deck
# allows (M4.S.2).
merged = set()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "*.gds"))):
    library = pya.Layout()
    library.read(gds)
    merged.update(cell.name for cell in library.each_cell())
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name not in merged and ALLOW_EMPTY.fullmatch(cell.name):
        cell.clear()
        step(f"no layout for {cell.name}, left empty")

# Refuse any other cell without layout
missing = sorted(layout.cell(index).name for index in top.called_cells()
                 if layout.cell(index).name not in merged and not ALLOW_EMPTY.fullmatch(layout.cell(index).name)
                 and not layout.cell(index).name.startswith("VIA"))
if missing:
    sys.exit(f"{len(missing)} cells have no layout, first {missing[0]}")

# Write without time stamps, which would change the bytes of every run
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(out_file, save)
step(f"wrote {out_file}: {len(list(top.each_inst()))} instances in {design}")
