# GDS of comal_odc from 6_final.def, before seal ring and fill (gds_finish.py),
# run from the repository root:
#   klayout -zz -r flow/scripts/gds.py [-rd build=build/comal_odc]

import os
import re
import sys

import pya

build = globals().get("build", os.environ.get("COMAL_BUILD", "build/comal_odc"))
pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = pdk + "/libs.ref"
srams = [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

lefs = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_io/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
] + [kit + "/sg13g2_sram/lef/" + name + ".lef" for name in srams]

gds_files = [
    kit + "/sg13g2_stdcell/gds/sg13g2_stdcell.gds",
    kit + "/sg13g2_io/gds/sg13g2_io.gds",
    platform + "/gds/bondpad_70x70.gds",
] + [kit + "/sg13g2_sram/gds/" + name + ".gds" for name in srams]

# The SRAM views hold a few placeholder cells without shapes.
allow_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)"
)

# Technology
# KLayout resolves the LEF paths of a .lyt from the DEF's folder, so they are
# written relative to the build folder. Absolute paths lose the vias.
def_file = os.path.join(build, "6_final.def")
reference = os.path.realpath(build)
with open(platform + "/sg13g2.lyt") as template:
    tech_text = template.read()
lef_entries = "".join(
    "<lef-files>{}</lef-files>".format(os.path.relpath(os.path.realpath(path), reference)) for path in lefs
)
tech_text = re.sub(r"<lef-files>.*?</lef-files>|<lef-files\s*/>", lef_entries, tech_text, count=1)
tech_text = re.sub(
    r"<map-file>.*?</map-file>", "<map-file>{}</map-file>".format(platform + "/sg13g2.map"), tech_text
)
os.makedirs(os.path.join(build, "objects"), exist_ok=True)
tech_file = os.path.join(build, "objects", "klayout.lyt")
with open(tech_file, "w") as out:
    out.write(tech_text)

tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options

# Layout
layout = pya.Layout()
layout.read(def_file, options)
top_name = "comal_odc"
top_index = layout.cell(top_name).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    print("reading " + path)
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# Checks
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not allow_empty.match(cell.name):
        print("ERROR: cell {} has no layout".format(cell.name))
        errors += 1
    if cell.name != top_name and cell.parent_cells() == 0:
        print("ERROR: orphan cell {}".format(cell.name))
        errors += 1
via_cells = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print("{} via cells".format(via_cells))
if via_cells == 0:
    print("ERROR: no vias were read from the DEF")
    errors += 1

out_file = os.path.join(build, "objects", "6_streamed.gds")
merged.write(out_file)
print("wrote {} with {} errors".format(out_file, errors))
sys.exit(1 if errors else 0)
