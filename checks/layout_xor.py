import argparse
import re
import sys

import klayout.db as db


def layer_map(tech_file):
    with open(tech_file) as handle:
        text = handle.read()
    names = {}
    upper = set()
    for name, number, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", text):
        names[(int(number), int(datatype))] = name
        match = re.fullmatch(r"([MV])(\d+)", name)
        if match and int(match.group(2)) >= (2 if match.group(1) == "M" else 1):
            upper.add(int(number))
    return names, upper


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_xor(first, second, info, threads):
    regions = [db.Region(top.begin_shapes_rec(layout.layer(info))) for layout, top in (first, second)]
    if regions[0].is_empty() or regions[1].is_empty():
        return regions[0] ^ regions[1]
    processor = db.TilingProcessor()
    processor.input("a", first[0], first[1].cell_index(), first[0].layer(info))
    processor.input("b", second[0], second[1].cell_index(), second[0].layer(info))
    processor.dbu = first[0].dbu
    processor.tile_size(25.0, 25.0)
    processor.threads = threads
    result = db.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"XOR of {info}")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the start layout")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the kit's layer map")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        names, upper = layer_map(args.tech)
        first = read_layout(args.reference)
        second = read_layout(args.changed)
    except Exception as error:
        print(f"LAYOUT XOR FAIL: {error}")
        return 2
    if not upper:
        print(f"LAYOUT XOR FAIL: no routing layers in the layer map of {args.tech}")
        return 2
    if abs(first[0].dbu - second[0].dbu) > 1e-12:
        print(f"LAYOUT XOR FAIL: database units differ ({first[0].dbu} and {second[0].dbu})")
        return 1

    layers = {}
    for layout, _ in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    if not layers:
        print("LAYOUT XOR FAIL: neither layout has a layer")
        return 2

    base_faults = 0
    differing = 0
    dbu = first[0].dbu
    for key in sorted(layers):
        result = layer_xor(first, second, layers[key], args.threads)
        if result.is_empty():
            continue
        differing += 1
        kind = "routing" if key[0] in upper else "base"
        label = f"{names.get(key, '')} {key[0]}/{key[1]}".strip()
        print(f"{kind:8s} {label:16s} {result.count():8d} shapes {result.area() * dbu * dbu:12.4f} um2")
        if kind == "base":
            base_faults += 1

    print(f"{len(layers)} layers compared, {differing} differ, {base_faults} of them below V1")
    if base_faults:
        print("LAYOUT XOR FAIL")
        return 1
    print("LAYOUT XOR PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
