# Arc-by-arc comparison of two Liberty timing views of one block
#
# Reads every timing group of every pin (buses included), keyed by pin, related pin, timing type,
# timing sense and table, and compares the tables' values: the set of arcs must be the same, and the
# table lists the largest change of each arc, worst first. Where the two views chose different index
# points for a table, the ECO's is interpolated at the base's points. Also compares each pin's capacitance.
# Values are in the views' own time and capacitance units, which must agree.

import argparse
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def numbers(items):
    values = []
    for item in items:
        if item.startswith('"'):
            values += [float(x) for x in item.strip('"').split(",") if x.strip()]
    return values


def parse(path):
    """Return (units, {arc key: table}, {pin: capacitance}).

    A table is (index_1, index_2, values), each index a list (empty when the table has none), so that
    tables on different index points can be compared.
    """
    words = tokens(path)
    arcs = {}
    caps = {}
    units = {}
    templates = {}
    stack = []  # (group, name, attributes)
    pending = []
    for word in words:
        if word == "{":
            stack.append((pending[0], pending[1] if len(pending) > 1 else "", {}))
            pending = []
        elif word == "}":
            group, name, attrs = stack.pop()
            if group == "lu_table_template":
                templates[name] = (attrs.get("index_1", []), attrs.get("index_2", []),
                                   (attrs.get("variable_1", ""), attrs.get("variable_2", "")))
            elif group == "timing":
                pin = ".".join(n for g, n, _ in stack if g in ("pin", "bus"))
                head = (pin, attrs.get("related_pin", ""), attrs.get("timing_type", "combinational"),
                        attrs.get("timing_sense", ""), attrs.get("sdf_cond", attrs.get("when", "")))
                for table, template, table_attrs in attrs.get("_tables", []):
                    index_1, index_2, variables = templates.get(template, ([], [], ("", "")))
                    index_1 = table_attrs.get("index_1", index_1)
                    index_2 = table_attrs.get("index_2", index_2)
                    key = head + (table,)
                    if key in arcs:
                        sys.exit(f"compare_views: {path} has two tables {key}")
                    arcs[key] = (index_1, index_2, variables, table_attrs["values"])
            elif stack and stack[-1][0] == "timing" and "values" in attrs:
                stack[-1][2].setdefault("_tables", []).append((group, name, attrs))
            elif group == "pin" and "capacitance" in attrs:
                pin = ".".join(n for g, n, _ in stack + [(group, name, attrs)] if g in ("pin", "bus"))
                caps[pin] = float(attrs["capacitance"])
            pending = []
        elif word == ";":
            if len(pending) >= 3 and pending[1] == ":" and stack:
                stack[-1][2][pending[0]] = pending[2].strip('"')
                if pending[0] == "time_unit" and len(stack) == 1:
                    units[pending[0]] = pending[2].strip('"')
            elif pending and pending[0] in ("values", "index_1", "index_2") and stack:
                stack[-1][2][pending[0]] = numbers(pending[1:])
            elif pending and pending[0] == "capacitive_load_unit" and len(stack) == 1:
                units["capacitive_load_unit"] = " ".join(pending[1:])
            pending = []
        elif word not in ("(", ")", ","):
            pending.append(word if word.startswith('"') and pending[:1] in (["values"], ["index_1"], ["index_2"])
                           else word.strip('"'))
    if stack:
        sys.exit(f"compare_views: {path} ends inside group {stack[-1][0]}")
    return units, arcs, caps


def interpolate(index, point):
    """Segment of index around point and the weight of its upper end, extrapolating linearly."""
    if len(index) < 2:
        return 0, 0, 0.0
    k = 0
    while k < len(index) - 2 and point > index[k + 1]:
        k += 1
    span = index[k + 1] - index[k]
    return k, k + 1, (point - index[k]) / span if span else 0.0


def value_at(table, x, y):
    index_1, index_2, _, values = table
    columns = max(len(index_2), 1)
    i0, i1, wi = interpolate(index_1, x)
    j0, j1, wj = interpolate(index_2, y)
    at = lambda i, j: values[i * columns + j]
    low = at(i0, j0) * (1 - wj) + at(i0, j1) * wj
    high = at(i1, j0) * (1 - wj) + at(i1, j1) * wj
    return low * (1 - wi) + high * wi


def change_of(base, eco):
    """Largest change of the ECO's table from the base's, at the base's index points."""
    index_1, index_2, variables, values = base
    if variables != eco[2]:
        return None
    if (index_1, index_2) == (eco[0], eco[1]):
        if len(values) != len(eco[3]):
            return None
        return max((b - a for a, b in zip(values, eco[3])), key=abs, default=0.0)
    if len(eco[3]) != max(len(eco[0]), 1) * max(len(eco[1]), 1):
        return None
    changes = []
    for i, x in enumerate(index_1 or [0.0]):
        for j, y in enumerate(index_2 or [0.0]):
            changes.append(value_at(eco, x, y) - values[i * max(len(index_2), 1) + j])
    return max(changes, key=abs, default=0.0)


def main():
    parser = argparse.ArgumentParser(description="Compare two Liberty views arc by arc")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--show", type=int, default=15)
    parser.add_argument("--out", help="table of every arc's largest change")
    args = parser.parse_args()

    base_units, base, base_caps = parse(args.base)
    eco_units, eco, eco_caps = parse(args.eco)
    if not base or not eco:
        sys.exit(f"compare_views: FAIL, no timing arcs read ({len(base)} and {len(eco)})")
    if base_units != eco_units:
        sys.exit(f"compare_views: FAIL, units differ: {base_units} and {eco_units}")
    failures = []
    only_base = sorted(set(base) - set(eco))
    only_eco = sorted(set(eco) - set(base))
    for key in only_base[:5]:
        failures.append(f"arc only in the base: {key}")
    for key in only_eco[:5]:
        failures.append(f"arc only in the ECO: {key}")
    if set(base_caps) != set(eco_caps):
        failures.append("the pins with a capacitance differ")

    rows = []
    for key in sorted(set(base) & set(eco)):
        change = change_of(base[key], eco[key])
        if change is None:
            failures.append(f"tables do not match in shape or variables at {key}")
            continue
        rows.append((change, key))
    rows.sort(key=lambda row: -abs(row[0]))
    cap_change = max((eco_caps[p] - base_caps[p] for p in set(base_caps) & set(eco_caps)), key=abs, default=0.0)

    changed = sum(1 for change, _ in rows if abs(change) > 0)
    print(f"compare_views: {len(rows)} tables in both, {changed} changed, time unit {base_units.get('time_unit', '?')}")
    for change, key in rows[: args.show]:
        pin, related, kind, sense, condition, table = key
        print(f"compare_views: {change:+9.3f}  {pin} from {related} {kind} {sense} {condition} {table}")
    print(f"compare_views: largest pin capacitance change {cap_change:+.4f}")
    if args.out:
        with open(args.out, "w") as stream:
            for change, key in rows:
                stream.write(f"{change:+.3f}\t" + "\t".join(key) + "\n")
    for failure in failures:
        print(f"compare_views: differs, {failure}")
    if failures:
        print(f"compare_views: FAIL, {len(only_base)} arcs only in the base, {len(only_eco)} only in the ECO")
        sys.exit(1)
    print("compare_views: PASS, the same arcs in both views")


if __name__ == "__main__":
    main()
