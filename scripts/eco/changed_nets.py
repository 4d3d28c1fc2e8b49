#!/usr/bin/env python3
"""Nets whose wires differ between two dumps of scripts/eco/net_wires.tcl and
that a change list does not name."""

import re
import sys


def read_wires(path):
    wires = {}
    for line in open(path):
        name, _, rest = line.rstrip("\n").partition(" ")
        wires[name] = rest
    return wires


def listed_nets(path):
    nets = set()
    for line in open(path):
        was = re.match(r"#\s*was\s+(\S+)", line)
        if was:
            nets.add(was.group(1))
        fields = line.split("#")[0].split()
        if fields[:1] == ["cell"]:
            nets.update(field.split("=", 1)[1] for field in fields[6:])
        elif fields[:1] == ["move"]:
            nets.add(fields[2])
    return {net.replace("[", "\\[").replace("]", "\\]") for net in nets} | nets


def main():
    start, final, changes = sys.argv[1:4]
    before = read_wires(start)
    after = read_wires(final)
    listed = listed_nets(changes)
    changed = sorted(name for name in after if before.get(name) != after[name])
    extra = [name for name in changed if name not in listed]
    print(f"# {len(changed)} nets with other wires, {len(changed) - len(extra)} named in {changes}, "
          f"{len(extra)} not named:")
    for name in extra:
        print(name)


if __name__ == "__main__":
    main()
