"""Streams the routed DEF to GDS with the layouts of the cells and SRAMs merged in.

Usage: gds.py DEF OUT.gds MAP LEF... -- GDS...
"""

import sys

import klayout.db as db


def main():
    args = sys.argv[1:]
    split = args.index("--")
    def_file, out_file, map_file, *lef_files = args[:split]
    gds_files = args[split + 1:]

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = map_file
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lef_files
    lefdef.macro_layout_files = gds_files
    # Cells come from their GDS, never from the LEF abstracts
    lefdef.macro_resolution_mode = 2
    lefdef.dbu = 0.001
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_obstructions = False
    lefdef.produce_blockages = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds: {len(tops)} top cells in {def_file}")
    top = tops[0]

    # Every placed cell needs a layout of its own. Some cells inside the SRAMs are empty by design.
    placed = {instance.cell_index for instance in top.each_inst()}
    empty = sorted(layout.cell(index).name for index in placed
                   if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA_"))
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout, such as {empty[:5]}")

    layout.write(out_file)
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"gds: wrote {out_file}, top cell {top.name}, {layout.cells()} cells, layers {layers}")


if __name__ == "__main__":
    main()
