"""Stream the routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_128x64.lef",
]
CELL_GDS = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
]
# The kit's SRAMs have no layout and stay abstract.
ABSTRACT_PREFIXES = ("fakeram", "fakeregfile")


def lef_macros():
    names = set()
    for name in LEF_FILES:
        with open(os.path.join(PLATFORM, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def reader_options():
    technology = db.Technology()
    technology.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(PLATFORM, name) for name in LEF_FILES]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    return options


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--top", default="deneb_dpd")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.def_file, reader_options())
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL: top cell {args.top} not in {args.def_file}")

    # CELL LAYOUTS
    # Each cell of the DEF is cleared and filled from the kit's GDS, so the
    # cells keep their names and stay instances. The DEF's vias are cells of
    # their own too, and keep the shapes that the reader gave them.
    used = {layout.cell(index).name for index in top.called_cells()} & lef_macros()
    replaced = set()
    for name in CELL_GDS:
        library = db.Layout()
        library.read(os.path.join(PLATFORM, name))
        for cell in library.each_cell():
            if cell.name not in used or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    missing = sorted(name for name in used - replaced if not name.startswith(ABSTRACT_PREFIXES))
    if missing:
        sys.exit(f"FAIL: no layout for {len(missing)} cells, e.g. {missing[:5]}")

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: {len(replaced)} cell layouts, top {args.top}")


if __name__ == "__main__":
    main()
