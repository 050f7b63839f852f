# Held wires of an ECO

import argparse
import re
import sys

ENTRY = re.compile(r"^\s+- (\S+)")


def read_nets(path):
    """Return the NETS and SPECIALNETS entries of a DEF as name -> (head, tail).

    The head holds the name and connections, and the tail every attribute and wire from the first
    ' + ' on, exactly as written.
    """
    sections = {"NETS": {}, "SPECIALNETS": {}}
    section = None
    lines = []
    with open(path) as stream:
        for line in stream:
            word = line.split(" ", 1)[0].strip()
            if section is None:
                if word in sections:
                    section = word
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if not lines and not ENTRY.match(line):
                continue
            lines.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(lines)
                name = ENTRY.match(text).group(1)
                split = text.find(" + ")
                if split < 0:
                    split = text.rfind(";")
                nets = sections[section]
                if name in nets:
                    sys.exit(f"compare_wires: {path} has net {name} twice")
                nets[name] = (text[:split], text[split:])
                lines = []
    if lines:
        sys.exit(f"compare_wires: {path} ends inside the entry of {ENTRY.match(lines[0]).group(1)}")
    for section, nets in sections.items():
        if not nets:
            sys.exit(f"compare_wires: {path} has no {section}")
    return sections


def first_difference(old, new):
    old_lines = old.splitlines()
    new_lines = new.splitlines()
    for number, (a, b) in enumerate(zip(old_lines, new_lines)):
        if a != b:
            return f"line {number + 1}: '{a.strip()}' became '{b.strip()}'"
    return f"{len(old_lines)} lines became {len(new_lines)}"


def main():
    parser = argparse.ArgumentParser(description="Hold every net outside an ECO to its base wires")
    parser.add_argument("base", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("changed", help="file of the ECO's changed nets, one DEF name a line")
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    parser.add_argument("--exact", action="store_true",
                        help="hold the changed nets to the first DEF's wires too, as when a stage copies them")
    args = parser.parse_args()

    with open(args.changed) as stream:
        changed = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    if not changed:
        sys.exit(f"compare_wires: {args.changed} names no net")
    print(f"compare_wires: {len(changed)} changed nets in {args.changed}")

    print(f"compare_wires: reading {args.base}")
    base = read_nets(args.base)
    print(f"compare_wires: reading {args.final}")
    final = read_nets(args.final)

    failures = []

    # Held nets and special nets keep every attribute and wire
    held = 0
    for section in ("SPECIALNETS", "NETS"):
        for name, (_, tail) in base[section].items():
            if section == "NETS" and name in changed and not args.exact:
                continue
            held += 1
            if name not in final[section]:
                failures.append(f"{section} {name}: missing")
            elif final[section][name][1] != tail:
                failures.append(f"{section} {name}: {first_difference(tail, final[section][name][1])}")
    print(f"compare_wires: {held} held nets compared")

    # Changed nets carry wires, and no net appears outside the list
    routed = 0
    for name in sorted(changed):
        entry = final["NETS"].get(name)
        if entry is None:
            failures.append(f"NETS {name}: changed net missing")
        elif re.search(r"\+ (ROUTED|FIXED|COVER) ", entry[1]):
            routed += 1
        elif entry[0].count("(") > 1:
            failures.append(f"NETS {name}: changed net has no wires")
    print(f"compare_wires: {routed} of {len(changed)} changed nets routed")
    for section in ("SPECIALNETS", "NETS"):
        for name in final[section]:
            if name not in base[section] and not (section == "NETS" and name in changed):
                failures.append(f"{section} {name}: new net not in the changed list")

    for failure in failures[: args.show]:
        print(f"compare_wires: differs, {failure}")
    if failures:
        print(f"compare_wires: FAIL, {len(failures)} nets differ from {args.base}")
        sys.exit(1)
    print(f"compare_wires: PASS, {held} held nets keep their wires")


if __name__ == "__main__":
    main()
