#!/usr/bin/env python3
"""Endpoint slacks of the flow beside sign-off's."""

import argparse
import sys


def read_flow(path, check):
    slacks = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"timing-beside: {path}:{number}: cannot read '{line.strip()}'")
            if fields[0] == check:
                slack = float(fields[2])
                slacks[fields[1]] = min(slack, slacks.get(fields[1], slack))
    return slacks


def read_signoff(path, check):
    side = {"setup": "max", "hold": "min"}[check]
    slacks = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 6:
                sys.exit(f"timing-beside: {path}: cannot read '{line.strip()}'")
            endpoint = fields[5]
            slack = float(fields[4]) * 1000.0
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["setup", "hold"])
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow, arguments.check)
    signoff = read_signoff(arguments.signoff, arguments.check)
    if not flow or not signoff:
        sys.exit(f"timing-beside: no {arguments.check} endpoints in {arguments.flow if not flow else arguments.signoff}")
    missing = set(signoff) ^ set(flow)
    worst_flow = sorted(flow, key=flow.get)[: arguments.count]
    worst_signoff = sorted(signoff, key=signoff.get)[: arguments.count]
    ends = sorted(set(worst_flow) | set(worst_signoff), key=lambda end: signoff.get(end, float("inf")))

    print(f"{arguments.label} {arguments.check}: worst sign-off {min(signoff.values()):.1f} ps, "
          f"flow {min(flow.values()):.1f} ps, {len(signoff)} and {len(flow)} endpoints, {len(missing)} in one only")
    widest = 0.0
    for end in ends:
        theirs = signoff.get(end)
        ours = flow.get(end)
        difference = "" if theirs is None or ours is None else f"{ours - theirs:+.1f}"
        if difference:
            widest = max(widest, abs(ours - theirs))
        marks = ("s" if end in worst_signoff else "-") + ("f" if end in worst_flow else "-")
        show = lambda value: "-" if value is None else f"{value:.1f}"
        print(f"  {marks} {show(theirs):>8} {show(ours):>8} {difference:>7}  {end}")
    print(f"{arguments.label} {arguments.check}: widest difference among these {widest:.1f} ps")


if __name__ == "__main__":
    main()
