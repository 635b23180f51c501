# ============================================================================
# gds.py  GDS of the routed block, cells and SRAMs merged
# ============================================================================
#
# klayout -zz -r flow/gds.py -rd routed_def=DEF -rd block_gds=GDS

import glob
import os
import sys

import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
klayout_tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
sram_masters = os.environ.get("SRAM_MASTERS", "").split() or [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
]

# The same views as the layout stages: the flow platform's technology and
# cell LEFs, whose via rules the DEF names, and the kit's SRAMs.
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in sram_masters]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in sram_masters]

# ----------------------------------------------------------------------------
# Routed design from the DEF
# ----------------------------------------------------------------------------

# The kit's layer map puts drawn metal on datatype 0, pins on datatype 2 and
# pin labels on datatype 25, as its LVS and DRC decks read them.
technology = pya.Technology()
technology.load(os.path.join(klayout_tech, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(klayout_tech, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed_def, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Every cell of the layout that a library GDS holds is emptied of its LEF
# view and filled from that GDS. Vias made from the DEF stay as they are.
library_cells = set()
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

used = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index()]
for cell in used:
    if cell.name in library_cells:
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

# A cell of the design without a layout would leave a hole in the GDS.
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        missing.append(cell.name)
if missing:
    sys.exit("no layout for: " + " ".join(sorted(missing)[:20]))

# Cells that the libraries hold but the design does not use are left out.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)

# Without dates in the headers, a rebuild writes the same bytes, so the
# manifest's checksum holds for every build of one commit.
write = pya.SaveLayoutOptions()
write.format = "GDS2"
write.gds2_write_timestamps = False
result.write(block_gds, write)
print(f"wrote {block_gds}: {result.cells()} cells, top cell {result_top.name}")
