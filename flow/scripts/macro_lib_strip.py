# Macro Liberty without energy tables

import re
import sys


def strip_groups(text, group):
    pattern = re.compile(r"\b" + group + r"\s*\(\s*\)\s*\{")
    kept = []
    position = 0
    removed = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if depth != 0:
            sys.exit(f"unbalanced {group} group at offset {match.start()}")
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    return "".join(kept), removed


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lib_strip.py SOURCE.lib OUTPUT.lib")
    source, output = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    stripped, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"{source}: no internal_power group found")

    # Check that every timing group survived
    if stripped.count("timing()") != text.count("timing()"):
        sys.exit(f"{source}: timing groups changed")
    with open(output, "w") as handle:
        handle.write(stripped)
    print(f"{output}: removed {removed} internal_power groups, "
          f"kept {stripped.count('timing()')} timing groups")


if __name__ == "__main__":
    main()
