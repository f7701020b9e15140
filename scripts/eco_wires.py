#!/usr/bin/env python3
# usage: eco_wires.py BEFORE.def AFTER.def
# Compares the routed wiring of every net of two DEF files and prints how many nets kept,
# changed or gained their wiring, with the clock nets counted apart.

import re
import sys


def read_nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for entry in text[start:end].split(";")[1:]:
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        routed = re.search(r"\+ ROUTED(.*)", entry, re.S)
        wiring = " ".join(routed.group(1).split()) if routed else ""
        clock = "+ USE CLOCK" in entry
        length = 0
        for segment in re.findall(r"\( (\d+|\*) (\d+|\*)(?: \d+)? \) \( (\d+|\*) (\d+|\*)(?: \d+)? \)", wiring):
            x1, y1, x2, y2 = segment
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
        nets[name] = (clock, wiring, length)
    return nets


def main():
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    counts = {}
    changed_clocks = []
    for name, (clock, wiring, length) in after.items():
        kind = "clock" if clock else "signal"
        if name not in before:
            state = "new"
        elif before[name][1] == wiring:
            state = "kept"
        else:
            state = "changed"
            if clock:
                changed_clocks.append((name, before[name][2], length))
        counts[(kind, state)] = counts.get((kind, state), 0) + 1
    gone = sum(1 for name in before if name not in after)
    for kind in ("clock", "signal"):
        print(f"eco_wires: {kind} nets {counts.get((kind, 'kept'), 0)} kept, "
              f"{counts.get((kind, 'changed'), 0)} changed, {counts.get((kind, 'new'), 0)} new")
    print(f"eco_wires: {gone} nets of the first layout are gone")
    for name, old, new in sorted(changed_clocks):
        print(f"eco_wires: clock net {name} changed, wire {old / 1000:.1f} um to {new / 1000:.1f} um")


if __name__ == "__main__":
    main()
