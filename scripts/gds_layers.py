"""Layers that differ between two GDS files of one level, or the shapes of one."""

import argparse
import sys

import klayout.db as db

# Layer numbers of the kit's drawn layers
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 8: "Metal1", 19: "Via1", 10: "Metal2",
         29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5",
         125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def layer_name(layer, datatype):
    name = NAMES.get(layer, "layer")
    return f"{name} {layer}/{datatype}"


def cell_layers(layout, cell_index):
    """Layers that a cell draws on, its children included."""
    cell = layout.cell(cell_index)
    found = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def count_shapes(path, out):
    """Shapes on each layer of a GDS file, its cells flattened."""
    print(f"gds-layers: counting the shapes of {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    rows = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            rows.append((info.layer, info.datatype, count))
    rows.sort()
    with open(out, "w") as report:
        report.write(f"# {path}, top cell {top.name}\n")
        report.write(f"{'layer':24} shapes\n")
        for layer, datatype, count in rows:
            report.write(f"{layer_name(layer, datatype):24} {count}\n")
    if not rows:
        print(f"gds-layers: FAIL no shape in {path}")
        return 1
    print(f"gds-layers: {len(rows)} layers, {sum(row[2] for row in rows)} shapes, listed in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shapes", help="count the shapes on each layer of this file and compare nothing")
    parser.add_argument("--base")
    parser.add_argument("--change")
    parser.add_argument("--allow", nargs="+", default=[], help="layer names that may differ")
    parser.add_argument("--same", action="store_true", help="the two files must hold the same layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.shapes:
        return count_shapes(args.shapes, args.out)
    if not args.base or not args.change or not (args.allow or args.same):
        parser.error("give --shapes, or --base and --change with --allow or --same")

    print(f"gds-layers: reading {args.base} and {args.change}")
    base = db.Layout()
    base.read(args.base)
    change = db.Layout()
    change.read(args.change)

    differ = {}
    current = [None]
    diff = db.LayoutDiff()

    def begin_layer(layer, index_a, index_b):
        current[0] = (layer.layer, layer.datatype)

    def shape_differs(shape, property_id):
        differ[current[0]] = differ.get(current[0], 0) + 1

    def instance_differs(layout, instance):
        for key in cell_layers(layout, instance.cell_index):
            differ[key] = differ.get(key, 0) + 1

    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "path", "box", "edge", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", shape_differs)
    diff.on_instance_in_a_only = lambda instance, property_id: instance_differs(base, instance)
    diff.on_instance_in_b_only = lambda instance, property_id: instance_differs(change, instance)
    diff.on_cell_in_a_only = lambda cell: differ.setdefault(("cell", cell.name), 1)
    same = diff.compare(base, change, db.LayoutDiff.Verbose)

    rows = []
    outside = []
    for key in sorted(differ, key=lambda key: (1, 0, 0) if key[0] == "cell" else (0, key[0], key[1])):
        if key[0] == "cell":
            rows.append((f"cell {key[1]} of the base is missing", differ[key]))
            outside.append(key[1])
            continue
        name = layer_name(*key)
        rows.append((name, differ[key]))
        if name.split()[0] not in args.allow or key[1] != 0:
            outside.append(name)

    with open(args.out, "w") as report:
        report.write(f"# {args.base} against {args.change}\n")
        report.write(f"{'layer':24} differences\n")
        for name, count in rows:
            report.write(f"{name:24} {count}\n")
    print(f"gds-layers: {len(rows)} layers differ, listed in {args.out}")
    for name, count in rows:
        print(f"gds-layers: {name} {count}")
    if args.same:
        if same:
            print("gds-layers: PASS the two files hold the same layout")
            return 0
        print("gds-layers: FAIL the two files differ")
        return 1
    if same:
        print("gds-layers: FAIL the two files are equal, so no change was streamed")
        return 1
    if outside:
        print(f"gds-layers: FAIL layers outside {' '.join(args.allow)} differ: {', '.join(outside)}")
        return 1
    print(f"gds-layers: PASS only {' '.join(args.allow)} may differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
