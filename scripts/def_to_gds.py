# ============================================================================
# def_to_gds.py : GDS of the layout, with cell and SRAM layouts merged
# ============================================================================
# Run as: klayout -zz -rd in_def=DEF -rd out_gds=GDS -r scripts/def_to_gds.py

import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
srams = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options

# Paths are given in full, since the technology counts them from the DEF
config = options.lefdef_config
config.map_file = platform + "/sg13g2.map"
config.lef_files = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
config.lef_files += [platform + f"/lef/{name}.lef" for name in srams]
config.macro_layout_files = [platform + "/gds/sg13g2_stdcell.gds"]
config.macro_layout_files += [platform + f"/gds/{name}.gds" for name in srams]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(in_def, options)

# Every macro of the DEF must have found its layout
top = layout.cell("pbex")
empty = [layout.cell(index).name for index in top.each_child_cell()
         if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()]
if empty:
    raise SystemExit("def_to_gds: cells without layout: " + " ".join(sorted(empty)))

for cell in layout.top_cells():
    if cell.name != "pbex":
        cell.prune_cell()

layout.write(out_gds)
print(f"def_to_gds: wrote {out_gds}")
