import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = os.environ["DESIGN"]
def_file = os.environ["DEF"]
gds_file = os.environ["GDS"]

# LEF and DEF reading as the platform's technology sets it, with the LEFs named by absolute path
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour) for flavour in ("R", "L", "SL")
] + [os.path.join(lef_dir, macro + ".lef") for macro in ("fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_32x46")]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells keep their names and take their drawn layout from the kit's GDS, while vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavour))

# the fake macros have no layout and stay empty, and any other empty cell is an error
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA")]
missing = [name for name in empty if not re.match(r"fake(ram|regfile)", name)]
if missing:
    raise SystemExit("no layout for cells: " + " ".join(sorted(missing)))

# top cells other than the design come from the kit's libraries and are dropped
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# no time stamps, so that the same layout always streams to the same file
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print("wrote %s: %d cells, %d empty macros" % (gds_file, layout.cells(), len(empty)))
