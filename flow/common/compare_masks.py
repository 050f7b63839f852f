# Masks that an ECO changed
#
# Flattens the base's and the ECO's GDS, takes the XOR of each layer's shapes, and lists each layer
# with its name from the technology's layer map, the area that differs and whether it changed. With
# --base-layers, a change on any layer that is not a routing metal or via of the list fails.
# Run with the Python that has the klayout module.

import argparse
import re
import sys

import klayout.db as db


def layer_names(tech_file):
    """Layer and datatype to name, from the layer map in a KLayout technology file."""
    names = {}
    with open(tech_file) as stream:
        text = stream.read()
    for name, layer, datatype in re.findall(r"'([A-Za-z0-9_.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    return names


def flat_regions(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        regions[(info.layer, info.datatype)] = region
    return top.name, layout.dbu, regions


def main():
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--metal", default="M2,M3,M4,M5,M6,M7,M8,M9,V1,V2,V3,V4,V5,V6,V7,V8",
                        help="layers that a metal-only ECO may change (names, comma separated)")
    parser.add_argument("--out", help="table of every layer")
    args = parser.parse_args()

    names = layer_names(args.tech)
    if not names:
        sys.exit(f"compare_masks: no layer map in {args.tech}")
    base_top, dbu, base = flat_regions(args.base)
    eco_top, eco_dbu, eco = flat_regions(args.eco)
    if base_top != eco_top or dbu != eco_dbu:
        sys.exit(f"compare_masks: FAIL, top cells {base_top} and {eco_top}, units {dbu} and {eco_dbu}")
    metal = set(args.metal.split(","))

    rows = []
    changed = []
    bad = []
    for key in sorted(set(base) | set(eco)):
        name = names.get(key, f"{key[0]}/{key[1]}")
        a = base.get(key, db.Region())
        b = eco.get(key, db.Region())
        xor = a ^ b
        area = xor.area() * dbu * dbu
        rows.append((name, key, a.area() * dbu * dbu, area))
        if not xor.is_empty():
            changed.append(name)
            # Pin and label shapes ride on their metal's mask
            if name.split(".")[0] not in metal:
                bad.append(name)

    lines = [f"{'layer':<12} {'gds':<8} {'base um2':>14} {'xor um2':>12}"]
    for name, key, base_area, area in rows:
        lines.append(f"{name:<12} {key[0]}/{key[1]:<6} {base_area:>14.3f} {area:>12.4f}")
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    masks = sorted({name.split(".")[0] for name in changed})
    print(f"compare_masks: {len(masks)} masks changed: {' '.join(masks) if masks else 'none'}")
    if bad:
        print(f"compare_masks: FAIL, base layers changed: {' '.join(bad)}")
        sys.exit(1)
    print("compare_masks: PASS, no base layer changed")


if __name__ == "__main__":
    main()
