#!/usr/bin/env python3
"""Clock gate views for the routed timing."""

# The kit's clock gates condition their CLK to GCLK arcs with "when : (ENA) + (!ENA * SE)". With SE
# or ENA held at 1 by case analysis, as in shift mode, the timer then passes no clock edge through
# the gate, and the registers behind it go untimed. This writes a copy of a Liberty file without
# that condition on the clock gates' arcs from CLK to GCLK.

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: icg_liberty.py SOURCE.lib TARGET.lib")
    source, target = sys.argv[1:]
    cell = ""
    pin = ""
    group = ""
    related = ""
    dropped = 0
    lines = []
    with open(source) as text:
        for line in text:
            match = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
            if match:
                cell = match.group(1)
            match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*(timing|internal_power)\s*\(", line)
            if match:
                group = match.group(1)
            match = re.match(r'\s*related_pin\s*:\s*"?(\w+)"?\s*;', line)
            if match:
                related = match.group(1)
            if (cell.startswith("ICG") and pin == "GCLK" and group == "timing" and related == "CLK"
                    and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line)):
                dropped += 1
                continue
            lines.append(line)
    if dropped == 0:
        sys.exit(f"icg_liberty: no clock gate arc from CLK with a condition in {source}")
    with open(target, "w") as text:
        text.writelines(lines)
    print(f"icg_liberty: {target}, {dropped} conditions dropped")


if __name__ == "__main__":
    main()
