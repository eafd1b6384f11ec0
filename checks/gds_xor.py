"""Compare the geometry of two GDS files on every layer, with fill and seal ring included.

For each layer and datatype that either file uses, the shapes of the whole top cell (every
level of the hierarchy, flattened) are XORed in tiles, and the area that lies in one file and not
the other is counted. Texts are compared as a set of (layer, datatype, string, position). The
check passes only if both files have one top cell of the same name and the same database unit,
and every layer's XOR and the texts are empty. It prints one line per layer.

Usage:
    python3 checks/gds_xor.py [--threads N] [--tile UM] A.gds B.gds
    python3 checks/gds_xor.py --move-one A.gds OUT.gds
        write a copy of A.gds with one shape of its top cell moved by 1 um (the self-test's input)
"""

import argparse
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, where one is expected")
    return layout, tops[0]


def layer_keys(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def texts(layout, top, index):
    found = set()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found.add((text.string, text.x, text.y))
        iterator.next()
    return found


def xor_area(first, first_top, first_index, second, second_top, second_index, threads, tile_um):
    """Return (area in dbu^2, polygon count) of the XOR of one layer, computed in tiles."""
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    empty = db.Layout()
    empty.dbu = first.dbu
    empty_top = empty.create_cell("empty")
    empty_index = empty.layer()
    processor.input("a", first_top.begin_shapes_rec(first_index) if first_index is not None
                    else empty_top.begin_shapes_rec(empty_index))
    processor.input("b", second_top.begin_shapes_rec(second_index) if second_index is not None
                    else empty_top.begin_shapes_rec(empty_index))
    result = db.Region()
    processor.output("x", result)
    processor.queue("_output(x, (a ^ b) & _tile, false)")
    processor.execute("XOR")
    result.merge()
    return result.area(), result.count()


def move_one(source, target):
    layout, top = read(source)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                info = layout.get_info(index)
                before = shape.bbox()
                shape.transform(db.Trans(db.Vector(round(1.0 / layout.dbu), 0)))
                print(f"moved one shape on {info.layer}/{info.datatype} from {before} by 1 um in x")
                options = db.SaveLayoutOptions()
                options.gds2_write_timestamps = False
                layout.write(target, options)
                return 0
    raise ValueError(f"{source}: the top cell has no shape to move")


def compare(first_path, second_path, threads, tile_um):
    first, first_top = read(first_path)
    second, second_top = read(second_path)
    failures = []
    if first_top.name != second_top.name:
        failures.append(f"top cells {first_top.name} and {second_top.name}")
    if abs(first.dbu - second.dbu) > 1e-12:
        failures.append(f"database units {first.dbu} and {second.dbu}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    first_keys = layer_keys(first)
    second_keys = layer_keys(second)
    keys = sorted(set(first_keys) | set(second_keys))
    if not keys:
        print("FAIL no layer in either file")
        return 1
    dbu2 = first.dbu * first.dbu
    for key in keys:
        first_index = first_keys.get(key)
        second_index = second_keys.get(key)
        area, count = xor_area(first, first_top, first_index, second, second_top, second_index,
                               threads, tile_um)
        first_texts = texts(first, first_top, first_index) if first_index is not None else set()
        second_texts = texts(second, second_top, second_index) if second_index is not None else set()
        text_difference = len(first_texts ^ second_texts)
        where = "" if first_index is not None and second_index is not None else \
            (" (only in the first)" if second_index is None else " (only in the second)")
        status = "ok" if count == 0 and text_difference == 0 else "DIFFERENT"
        print(f"layer {key[0]}/{key[1]}{where}: XOR {count} polygons, {area * dbu2:.6f} um2; "
              f"texts {len(first_texts)} and {len(second_texts)}, {text_difference} differ: {status}")
        if status != "ok":
            failures.append(f"{key[0]}/{key[1]}")
    if failures:
        print(f"FAIL {len(failures)} of {len(keys)} layers differ: {' '.join(failures)}")
        return 1
    print(f"PASS all {len(keys)} layers equal (top cell {first_top.name})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=250.0, help="tile edge in um")
    parser.add_argument("--move-one", action="store_true")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    if arguments.move_one:
        return move_one(arguments.first, arguments.second)
    return compare(arguments.first, arguments.second, arguments.threads, arguments.tile)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
