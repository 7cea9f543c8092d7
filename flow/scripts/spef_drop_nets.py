#!/usr/bin/env python3
# Copy a SPEF without the named nets

import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_drop_nets.py SOURCE TARGET NAMES")
    source, target, names_file = sys.argv[1:]
    with open(names_file) as names:
        dropped_names = {unescape(line.strip()) for line in names if line.strip()}

    # Copy line by line, skipping each dropped net's block
    name_map = {}
    in_name_map = False
    skipping = False
    kept = 0
    dropped = 0
    with open(source) as spef_in, open(target, "w") as spef_out:
        for line in spef_in:
            words = line.split()
            if skipping:
                if words and words[0] == "*END":
                    skipping = False
                continue
            if words and words[0] == "*NAME_MAP":
                in_name_map = True
            elif in_name_map and words and words[0].startswith("*") and words[0][1:].isdigit():
                name_map[words[0]] = unescape(words[1])
            elif words and words[0].startswith("*"):
                in_name_map = False
            if words and words[0] == "*D_NET":
                net = name_map.get(words[1], unescape(words[1]))
                if net in dropped_names:
                    skipping = True
                    dropped += 1
                    continue
                kept += 1
            spef_out.write(line)

    # Fail on a net block that never ended
    if skipping:
        sys.exit(f"spef_drop_nets: {source} ends inside a dropped net")
    print(f"spef_drop_nets: kept {kept} nets, dropped {dropped} of {len(dropped_names)} named")


if __name__ == "__main__":
    main()
