#!/usr/bin/env python3
"""Copy a SPEF file without the nets listed in a file, and with load pins renamed.

A session that edits a routed layout and times it on its extraction reads the file
again after its edits. A net whose connections changed would then take its old RC
network, in which the new pins have no node and see no wire at all. Each line of
NAMES is either a net's name, which leaves the net out, so that the placement
estimate made before the read stands for it, or a net's name followed by an old and
a new load pin (INSTANCE:PIN), for a net that traded one load for another cell a few
microns away: that net keeps its network, with the new pin on the old pin's node.

    spef_except.py SOURCE NAMES TARGET
"""

import sys


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    for character in "[]/":
        name = name.replace(character, "\\" + character)
    return name


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, names_path, target = sys.argv[1:]
    dropped, renamed = set(), {}
    with open(names_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 1:
                dropped.add(plain(words[0]))
            elif len(words) == 3 and ":" in words[1] and ":" in words[2]:
                renamed[plain(words[0])] = (plain(words[1]), plain(words[2]))
            elif words:
                sys.exit(f"spef_except: {names_path}:{number}: unparsed line: {line.rstrip()}")
    old_instances = {old.rsplit(":", 1)[0] for old, _ in renamed.values()}
    indices = {}   # *N of a listed net or of an old pin's instance
    skipped = 0
    moved = 0
    section = ""
    skipping = False
    tokens = {}
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"spef_except: unparsed line: {line.rstrip()}")
                name = plain(indices.get(words[1], words[1]))
                skipping = name in dropped
                skipped += skipping
                tokens = {}
                if name in renamed:
                    old, new = renamed[name]
                    instance, pin = old.rsplit(":", 1)
                    key = next((index for index, value in indices.items() if value == instance), None)
                    new_instance, new_pin = new.rsplit(":", 1)
                    replacement = f"{escaped(new_instance)}:{new_pin}"
                    tokens = {f"{escaped(instance)}:{pin}": replacement}
                    if key is not None:
                        tokens[f"{key}:{pin}"] = replacement
                    moved += 1
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    name = plain(words[1])
                    if name in dropped or name in renamed or name in old_instances:
                        indices[words[0]] = name
                elif not line.startswith("*PORTS"):
                    section = ""
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if tokens:
                words = line.rstrip("\n").split(" ")
                line = " ".join(tokens.get(word, word) for word in words) + "\n"
                if line.startswith("*END"):
                    tokens = {}
            writer.write(line)
    if section != "nets" or skipping:
        sys.exit(f"spef_except: {source} ends outside a net's entry")
    print(f"spef_except: {skipped} of {len(dropped)} changed nets left out of {target}, "
          f"{moved} of {len(renamed)} with a load pin moved")


if __name__ == "__main__":
    main()
