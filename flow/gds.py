# ------------------------------------------------------------------------------
# gds.py : routed DEF streamed to GDS with the cells' layouts
# ------------------------------------------------------------------------------
"""Usage: python gds.py ROUTED.def OUT.gds TOP

Runs in KLayout's Python module. Exit status 1 when a cell of the DEF is left
without a layout."""

import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# The SRAMs' bit-cell leaves are drawn without shapes of their own
EMPTY_ALLOWED = ("RM_IHPSG13_1P_BITKIT_16x2_",)


def main():
    def_file, gds_file, top = sys.argv[1:4]

    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(PLATFORM, "sg13g2.map")
    lefdef.paths_relative_to_cwd = True
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"),
                        os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")] + \
                       [os.path.join(KIT, "sg13g2_sram", "lef", name + ".lef") for name in MACROS]

    # Cells take their drawn layouts, not the LEF abstracts
    lefdef.macro_layout_files = [os.path.join(PLATFORM, "gds", "sg13g2_stdcell.gds")] + \
                                [os.path.join(KIT, "sg13g2_sram", "gds", name + ".gds") for name in MACROS]
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(def_file, options)

    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"gds: no top cell {top}")
        return 1
    used = [layout.cell(index) for index in top_cell.called_cells()]
    empty = [cell.name for cell in used if cell.is_empty() and not cell.name.startswith(EMPTY_ALLOWED)]
    if empty:
        print(f"gds: {len(empty)} cells without a layout: {', '.join(sorted(empty)[:10])}")
        return 1

    for cell in list(layout.top_cells()):
        if cell.name != top:
            cell.delete()
    layout.write(gds_file)
    print(f"gds: {gds_file}, {len(list(top_cell.called_cells()))} cells under {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
