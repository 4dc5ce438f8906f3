#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, one database net name a line.

Names are compared with their escapes removed, since the database escapes brackets and the SPEF
writer escapes dots as well. A coupling capacitance of a kept net to a net left out is kept as a
capacitance to ground.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    indices = set()
    names = 0
    dropped = 0
    kept = 0
    coupled = 0
    section = None
    skipping = False
    with open(arguments.spef) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = "nets"
            if section == "map" and line.startswith("*") and " " in line:
                index, name = line.rstrip("\n").split(" ", 1)
                names += 1
                if plain(name) in wanted:
                    indices.add(index)
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    raise SystemExit(f"spef_without: unreadable line: {line.strip()}")
                skipping = fields[1] in indices or plain(fields[1]) in wanted
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping and section == "nets" and not line.startswith("*"):
                fields = line.split()
                if len(fields) == 4 and fields[1].startswith("*") and fields[2].startswith("*"):
                    first, second = fields[1].split(":")[0], fields[2].split(":")[0]
                    if second in indices:
                        line = f"{fields[0]} {fields[1]} {fields[3]}\n"
                        coupled += 1
                    elif first in indices:
                        line = f"{fields[0]} {fields[2]} {fields[3]}\n"
                        coupled += 1
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if names == 0 or kept == 0:
        raise SystemExit(f"spef_without: {arguments.spef} has no name map or no nets")
    print(f"spef_without: {dropped} of {dropped + kept} nets left out of {arguments.output}, "
          f"{coupled} couplings to them taken to ground")
    return 0


if __name__ == "__main__":
    sys.exit(main())
