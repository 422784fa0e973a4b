# ============================================================================
# merge_gds.py : final GDS from the routed DEF and the cell layouts
# ============================================================================

import os
import re
import sys

import klayout.db as db

MACROS = ["fakeram7_256x32", "fakeram7_256x34", "fakeram7_128x64", "fakeregfile_128x64"]
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
CELL_GDS = ["asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"]

# The SRAM models have no layout: they stay empty cells, which sign-off
# reads as black boxes by their LEF pins.
ALLOW_EMPTY = re.compile(r"^fake(ram|regfile).*")


def read_options(platform):
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    # The .lyt names its LEF relative to the DEF's folder, where there is
    # none. Without the kit's LEF every via of the DEF is dropped with only a
    # warning, so the files are named in full here.
    lef_dir = os.path.join(platform, "lef")
    config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_dir, name) for name in CELL_LEFS] + \
        [os.path.join(lef_dir, f"{name}.lef") for name in MACROS]
    options.lefdef_config = config
    return options


def main():
    platform = os.environ["PLATFORM_DIR"]
    def_file, gds_file, top_name = sys.argv[1:4]

    layout = db.Layout()
    layout.read(def_file, read_options(platform))
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"merge_gds: {def_file} holds no cell {top_name}")

    # Cell views drawn from LEF
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()

    # Cell layouts
    for name in CELL_GDS:
        layout.read(os.path.join(platform, "gds", name))

    # Top cell and what it places
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top_name)
    merged_top.copy_tree(top)

    missing = sorted(cell.name for cell in merged.each_cell()
                     if cell.cell_index() != merged_top.cell_index() and cell.is_empty()
                     and not ALLOW_EMPTY.match(cell.name))
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(missing[:10])}")

    merged.write(gds_file)
    print(f"merge_gds: wrote {gds_file} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
