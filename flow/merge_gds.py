"""GDS stream of the final design."""

import argparse
import fnmatch
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

# The kit ships no layout for these macros, so they stay empty cells
EMPTY_ALLOWED = ["fakeram7_*", "fakeregfile_*"]
MACRO_LEFS = ["fakeram7_128x64.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]
CELL_DBU = 0.00025


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform).resolve()

    # Read the DEF with the platform's layer map, the cells as references only
    technology = ElementTree.parse(platform / "KLayout" / "asap7.lyt")
    layer_map = technology.find("./reader-options/lefdef/layer-map").text
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.layer_map = db.LayerMap.from_string(layer_map.strip()[len("layer_map("):-1].replace("';'", "\n").strip("'"))
    config.create_other_layers = False
    config.produce_via_geometry = True
    config.produce_pins = True
    config.pins_suffix = ".PIN"
    config.produce_labels = True
    config.produce_obstructions = False
    config.produce_blockages = False
    config.macro_resolution_mode = 2
    config.read_lef_with_def = False

    # Read the DEF at the cells' database unit. Merging a stream with a finer
    # unit changes the layout's unit without scaling what is already in it.
    config.dbu = CELL_DBU
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [platform / "lef" / name for name in MACRO_LEFS]
    config.lef_files = [str(path) for path in lefs]
    layout = db.Layout()
    print(f"merge: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"merge: top cell {top.name}, {top.child_instances()} instances")

    # Merge the cells' layouts by name
    for vt in ("L", "R", "SL"):
        gds = platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds"
        print(f"merge: reading {gds.name}")
        merge_options = db.LoadLayoutOptions()
        merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
        cells = db.Layout()
        cells.read(str(gds))
        if abs(cells.dbu - layout.dbu) > 1e-12:
            print(f"merge: FAIL, {gds.name} has a database unit of {cells.dbu} um, the design {layout.dbu} um")
            return 1
        layout.read(str(gds), merge_options)

    # Drop the library cells that the design does not use
    used = set(top.called_cells()) | {top.cell_index()}
    for cell_index in [cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in used]:
        if layout.is_valid_cell_index(cell_index):
            layout.delete_cell(cell_index)

    # Fail on a used cell without layout, unless it is one of the kit's empty macros
    missing = []
    for cell_index in used:
        cell = layout.cell(cell_index)
        if cell_index == top.cell_index() or not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in EMPTY_ALLOWED):
            print(f"merge: {cell.name} has no layout in the kit and stays empty")
            continue
        missing.append(cell.name)
    if missing:
        print(f"merge: FAIL, no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
        return 1

    # Write the stream
    layout.write(args.out)
    print(f"merge: written to {args.out}, {len(used)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
