#!/usr/bin/env python3
"""Liberty of a kit SRAM without its power tables, so that the sign-off counts the SRAM at the
specification's figure alone."""
import re
import sys
from pathlib import Path


def drop_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(rf"^[ \t]*{name}\s*\([^)]*\)\s*\{{", re.M)
    while True:
        found = pattern.search(text, position)
        if not found:
            out.append(text[position:])
            return "".join(out), len(out) - 1
        out.append(text[position:found.start()])
        depth = 0
        index = found.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
            if index >= len(text):
                sys.exit(f"sram_views: unbalanced {name} group")
        position = text.index("\n", index) + 1


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_views.py KIT.lib OUT.lib")
    text = Path(sys.argv[1]).read_text()
    text, groups = drop_groups(text, "internal_power")
    text, leakage = re.subn(r"cell_leakage_power\s*:\s*[\d.eE+-]+\s*;", "cell_leakage_power : 0;", text)
    if not groups or not leakage:
        sys.exit(f"sram_views: {sys.argv[1]} has {groups} power groups and {leakage} leakage figures, expected both")
    Path(sys.argv[2]).write_text(f"/* {Path(sys.argv[1]).name} without power tables, written by scripts/sram_views.py */\n" + text)
    print(f"sram_views: {sys.argv[2]}: {groups} power groups and the leakage removed")


if __name__ == "__main__":
    main()
