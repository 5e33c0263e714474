#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
HARDENED = {"mbr_slice"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "wand", "wor"}


def verdict(passed, text):
    print(f"slvt_share: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    for token in TOKEN.findall(text):
        statement.append(token)
        if token == ";" or (token == "endmodule" and len(statement) == 1):
            yield statement
            statement = []
    if statement:
        raise ValueError(f"text after the last statement: {' '.join(statement[:6])}")


def read_modules(path):
    modules = {}
    current = None
    for statement in statements(Path(path).read_text()):
        head = statement[0]
        if head == "module":
            current = modules.setdefault(statement[1], Counter())
        elif head == "endmodule":
            current = None
        elif current is None:
            raise ValueError(f"statement outside a module: {' '.join(statement[:6])}")
        elif head in KEYWORDS or head.startswith("`"):
            continue
        elif len(statement) >= 3 and (statement[1] == "#" or statement[2] == "("):
            current[head] += 1
        else:
            raise ValueError(f"unparsed statement: {' '.join(statement[:6])}")
    return modules


def count(modules, top, totals, physical, multiplier=1, depth=0):
    if depth > 64:
        raise ValueError(f"hierarchy deeper than 64 levels at {top}")
    for master, number in modules[top].items():
        if master in modules and master not in HARDENED:
            count(modules, master, totals, physical, multiplier * number, depth + 1)
        elif master in HARDENED or MACRO.match(master):
            totals["aside"] += multiplier * number
        elif PHYSICAL.match(master):
            physical[master] += multiplier * number
        elif CELL.match(master):
            totals[CELL.match(master)[1]] += multiplier * number
        else:
            raise ValueError(f"cell {master} in {top} is neither an ASAP7 cell, a macro nor a hardened block")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--limit-pct", type=float, default=25.0)
    args = parser.parse_args()

    try:
        modules = read_modules(args.netlist)
        children = {master for counts in modules.values() for master in counts}
        tops = [args.top] if args.top else [name for name in modules if name not in children]
        if len(tops) != 1 or tops[0] not in modules:
            raise ValueError(f"top module not found or not unique: {' '.join(tops) or 'none'}")
        totals, physical = Counter(), Counter()
        count(modules, tops[0], totals, physical)
    except (OSError, ValueError, IndexError) as error:
        verdict(False, f"{args.netlist} unreadable: {error}")

    cells = sum(totals[flavour] for flavour in FLAVOURS)
    if cells == 0:
        verdict(False, f"{args.netlist}: no standard cell found")
    for flavour, name in FLAVOURS.items():
        print(f"  {name:5} {totals[flavour]:8d}  {100.0 * totals[flavour] / cells:5.1f}%")
    print(f"  total {cells:8d}  of {tops[0]}, with {totals['aside']} macros and hardened blocks aside"
          + (f", {sum(physical.values())} physical cells aside" if physical else ""))
    share = 100.0 * totals["SL"] / cells
    text = f"{args.netlist}: SLVT {totals['SL']} of {cells} cells, {share:.1f}% against at most {args.limit_pct:g}%"
    verdict(share <= args.limit_pct, text)


if __name__ == "__main__":
    main()
