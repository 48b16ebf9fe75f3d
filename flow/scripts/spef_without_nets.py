#!/usr/bin/env python3
"""Copy a SPEF file without the *D_NET sections of the named nets.

Usage: spef_without_nets.py IN.spef NAMES.txt OUT.spef

NAMES.txt holds one net name a line, as the database names it. Names are
compared with their backslash escapes taken out, on both sides. The layout
ECO (flow/scripts/eco1_layout.tcl) uses the copy so that released nets whose
pins it changes keep estimated parasitics instead of their released wires.
Stops with an error if a named net has no *D_NET section, or if the file has
no name map or no *D_NET section at all.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without_nets.py IN.spef NAMES.txt OUT.spef")
    source, names_file, target = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    name_map = {}
    dropped = set()
    sections = 0
    in_map = False
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    name_map[fields[0]] = plain(fields[1])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                in_map = False
                sections += 1
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_without_nets: unparsed line: {line.rstrip()}")
                name = name_map.get(fields[1], plain(fields[1]))
                if name in wanted:
                    dropped.add(name)
                    skipping = True
                    continue
            writer.write(line)
    if not name_map:
        sys.exit(f"spef_without_nets: {source} has no name map")
    if sections == 0:
        sys.exit(f"spef_without_nets: {source} has no *D_NET section")
    missing = sorted(wanted - dropped)
    if missing:
        sys.exit(f"spef_without_nets: {len(missing)} named nets have no *D_NET section in {source}, "
                 f"for example {missing[0]}")
    print(f"spef_without_nets: {len(dropped)} of {sections} nets left out of {target}")


if __name__ == "__main__":
    main()
