# ===========================================================================
# fill_gds.py : merged GDS of a level for density and checks
# ===========================================================================

import argparse
import sys

import klayout.db as db


class CannotRun(Exception):
    pass


def signature(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return (cell.bbox().to_s(), cell.child_instances(), tuple(sorted(counts.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--same", action="append", default=[], metavar="CELL=GDS",
                        help="the cell must equal the top cell of that GDS")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.source)
    except RuntimeError as error:
        raise CannotRun(f"{arguments.source}: {error}")

    # The kit's SRAM GDS holds placeholder cells without shapes, which are
    # removed as in the hand-off GDS.
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.is_empty()])

    # A partition merged into the top must be the partition's own layout,
    # fill included.
    for pair in arguments.same:
        name, path = pair.split("=", 1)
        cell = layout.cell(name)
        other = db.Layout()
        try:
            other.read(path)
        except RuntimeError as error:
            raise CannotRun(f"{path}: {error}")
        if cell is None or len(other.top_cells()) != 1:
            raise CannotRun(f"{arguments.source} holds no cell {name}, or {path} has no single top cell")
        if signature(layout, cell) != signature(other, other.top_cells()[0]):
            raise CannotRun(f"{name} of {arguments.source} is not the layout of {path}")
        print(f"gds: {name} of {arguments.source} is the layout of {path}")

    layout.write(arguments.output)
    print(f"gds: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL gds: {error}")
        sys.exit(1)
