# GDS of bpu from the final DEF, with the platform's KLayout layer map and
# the kit's cell GDS. Cells stay instances. The fakeram macros have no GDS
# in the kit and stay empty cells, which sign-off takes as black boxes.
# klayout -b -r flow/gds.py -rd def_file=FILE -rd gds_file=FILE

import os
import sys
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7/"
vts = ("L", "SL")
macros = ("fakeram7_256x34", "fakeram7_256x32")

# LEF paths are given whole, since the technology file's own are relative to
# the DEF's folder and lose the vias when they miss
technology = pya.Technology()
technology.load(platform + "KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [platform + "lef/asap7_tech_1x_201209.lef"]
    + [platform + "lef/asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in vts]
    + [platform + "lef/%s.lef" % macro for macro in macros])
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top.name != "bpu":
    sys.exit("top cell of %s is %s, not bpu" % (def_file, top.name))

# Cells from the kit's GDS in place of their LEF abstracts. The vias that
# the DEF reader builds stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in vts:
    layout.read(platform + "gds/asap7sc7p5t_28_%s_220121a.gds" % vt)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("bpu").copy_tree(layout.cell("bpu"))

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print("ERROR cell %s has no layout" % cell.name)
        errors += 1
    if cell.name != "bpu" and cell.parent_cells() == 0:
        print("ERROR cell %s is not placed" % cell.name)
        errors += 1
if errors:
    sys.exit("%d cells without layout" % errors)

stream.write(gds_file)
print("wrote %s: %d cells" % (gds_file, stream.cells()))
