# ==============================================================================
# gds.py          Final DEF merged with the cell layouts into GDS
# ==============================================================================

import argparse
import os
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream the final DEF with the cells' GDS merged in.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="GDS files of the cells")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--top", default=os.environ.get("DESIGN_TOP", ""), help="top cell name")
    parser.add_argument("--empty", default=os.environ.get("EMPTY_CELLS", ""),
                        help="regular expression of the cells that may stay without a layout")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    for path in [arguments.tech, arguments.def_file] + arguments.lef + arguments.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing input {path}")

    # Layer map and DEF reader settings
    # The LEF paths are given whole, since the technology file would read
    # them relative to the DEF's folder and lose every via without an error.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {arguments.top}")

    # Cell views
    # The DEF reader draws each cell from its LEF. Those views are emptied and
    # filled again from the GDS files. Vias stay as the LEF defines them.
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            masters.add(cell.name)
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # Only the top cell's tree is written, so unused library cells drop out.
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # Checks
    allowed_empty = re.compile(arguments.empty) if arguments.empty else None
    errors = 0
    empty = []
    for cell in merged.each_cell():
        if cell.is_empty() and cell.name != arguments.top:
            empty.append(cell.name)
            if allowed_empty is None or not allowed_empty.fullmatch(cell.name):
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
    vias = [cell.name for cell in merged.each_cell() if cell.name.startswith("VIA")]
    if not vias:
        print("gds: ERROR the layout holds no via, so the LEF files were not read")
        errors += 1
    used = {merged.cell(instance.cell_index).name for instance in merged_top.each_inst()} - set(vias)
    print(f"gds: {len(used)} of {len(masters)} cells of the DEF placed, {len(vias)} via cells, "
          f"{sum(1 for _ in merged_top.each_inst())} instances and vias")
    print(f"gds: left empty as allowed: {' '.join(empty) if empty else 'none'}")
    if errors:
        sys.exit(f"gds: {errors} errors, no GDS written")

    merged.write(arguments.out)
    print(f"gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
