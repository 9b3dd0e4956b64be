#!/usr/bin/env python3
"""Copy a SPEF file without the nets listed in a file, one name a line.

A session that edits a routed layout and times it on its extraction reads the file
again after its edits. A net whose connections changed would then take its old RC
network, in which the new pins have no node and see no wire at all; without its
entry, the placement estimate made before the read stands for it.

    spef_except.py SOURCE NAMES TARGET
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, names_path, target = sys.argv[1:]
    with open(names_path) as handle:
        names = {plain(line.strip()) for line in handle if line.strip()}
    indices = set()
    skipped = 0
    section = ""
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"spef_except: unparsed line: {line.rstrip()}")
                skipping = words[1] in indices or plain(words[1]) in names
                skipped += skipping
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2 and plain(words[1]) in names:
                    indices.add(words[0])
                elif len(words) != 2 and not line.startswith("*PORTS"):
                    section = ""
            if not skipping:
                writer.write(line)
            elif line.startswith("*END"):
                skipping = False
    if section != "nets" or skipping:
        sys.exit(f"spef_except: {source} ends outside a net's entry")
    print(f"spef_except: {skipped} of {len(names)} changed nets left out of {target}")


if __name__ == "__main__":
    main()
