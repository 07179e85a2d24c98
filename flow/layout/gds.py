import argparse
import os
import re
import sys

import klayout.db as db


def read_def(tech_file, def_file, lef_files):
    """The DEF through the platform's layer map, each LEF macro a cell of its pins."""
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    config = options.lefdef_config
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout, gds_files):
    """Replaces each cell that a GDS file defines by its layout there, and returns their names."""
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    drawn = set()
    for gds_file in gds_files:
        source = db.Layout()
        source.read(gds_file)
        drawn.update(cell.name for cell in source.each_cell())
        layout.read(gds_file, options)
    return drawn


def place_blocks(top, def_file, blocks):
    """Moves each block whose outline does not start at its DEF location there, and returns how many moved."""
    with open(def_file) as text:
        content = text.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", content).group(1))
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                       content, re.MULTILINE)
    places = {name.replace("\\", ""): db.DPoint(int(x) / units, int(y) / units) for name, master, x, y in found if master in blocks}
    moved = 0
    for inst in list(top.each_inst()):
        name = str(inst.property(1) or "").replace("\\", "")
        if inst.cell.name not in blocks or name not in places:
            continue
        shift = places[name] - inst.dbbox().p1
        if shift.length() > 1e-6:
            inst.dcplx_trans = db.DCplxTrans(shift) * inst.dcplx_trans
            moved += 1
    return moved


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS, with the cells' layouts as instances.")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells'")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and hardened blocks")
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may keep only their LEF pins")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks placed at this level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = read_def(args.tech, args.def_file, args.lef)
    top = layout.top_cell()
    drawn = merge_cells(layout, args.gds)
    for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        cell.prune_cell()

    # A block whose LEF the reader misses is placed by its origin, not its outline. Each block's outline
    # is held to its DEF location.
    moved = place_blocks(top, args.def_file, set(args.blocks))
    if args.blocks:
        print(f"gds: {moved} blocks moved onto their DEF outlines")

    # CHECKS
    # Every placed macro of the LEF files needs a layout. The reader makes the via cells itself.
    macros = set()
    for lef_file in args.lef:
        with open(lef_file) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    used = {layout.cell(index).name for index in top.called_cells()} & macros
    missing = sorted(used - drawn)
    allowed = [name for name in missing if re.fullmatch(args.allow_empty, name)]
    unexpected = [name for name in missing if name not in allowed]
    print(f"gds: {len(used)} masters under {top.name}, {len(used) - len(missing)} from their layouts")
    if allowed:
        print(f"gds: {len(allowed)} kept as their LEF pins: {' '.join(allowed)}")
    if unexpected:
        print(f"gds: no layout for {len(unexpected)} cells: {' '.join(unexpected[:20])}")
        return 1
    if len(layout.top_cells()) != 1:
        print(f"gds: {len(layout.top_cells())} top cells: {' '.join(c.name for c in layout.top_cells())}")
        return 1

    layout.write(args.out)
    print(f"gds: wrote {args.out}, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
