#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
STDCELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REPORT_ROW = re.compile(r"^\s*(\d+)\s+(\d+(?:\.\d+)?)\s+(\S+)\s*$")
MODULE_LINE = re.compile(r"^module\s+(" + IDENT + r")\s*(.*)$")
DECLARATION = re.compile(
    r"^(input|output|inout|wire|tri|supply0|supply1)\s+(?:signed\s+)?"
    r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+?)\s*;$")
ASSIGN = re.compile(r"^assign\s+(.+?)\s*=\s*(.+?)\s*;$")
INSTANCE = re.compile(r"^(" + IDENT + r")\s+(" + IDENT + r")\s*\($")
PIN = re.compile(r"^\.(" + IDENT + r")\s*\((.*)\)\s*,?$")
COMMENT = re.compile(r"^(//.*|/\*.*\*/|\(\*.*\*\))$")
TOKEN = re.compile(
    r"\s*(?:(\\\S+(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?)"
    r"|([A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?)"
    r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|([{},]))")
SELECT = re.compile(r"^(.*?)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$")

# tie cells drive H and L, so those are outputs as well
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


class Cell:
    __slots__ = ("kind", "name", "inputs", "outputs", "register")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.inputs = []
        self.outputs = []
        self.register = kind.startswith(("DFF", "SDF"))


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.cells = []
        self.instances = []
        self.joins = []


class Tally:
    __slots__ = ("cells", "registers", "gates", "area")

    def __init__(self):
        self.cells = 0.0
        self.registers = 0
        self.gates = 0
        self.area = 0.0

    def add(self, other, times=1):
        self.cells += other.cells * times
        self.registers += other.registers * times
        self.gates += other.gates * times
        self.area += other.area * times


def plain(name):
    if name.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", name[1:]):
        return name[1:]
    return name


def bits(module, text, where):
    result = []
    depth = 0
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"{where}: cannot read connection '{text}'")
        position = match.end()
        escaped, simple, constant, mark = match.groups()
        if mark == "{":
            depth += 1
        elif mark == "}":
            depth -= 1
        elif constant:
            size = constant.split("'")[0]
            result.extend([None] * (int(size) if size else 1))
        elif mark is None:
            name = escaped or simple
            select = None
            if simple and "[" in name or escaped and re.search(r"\s\[", name):
                select = SELECT.match(name)
            if select:
                base = plain(select.group(1).strip())
                high = int(select.group(2))
                low = int(select.group(3)) if select.group(3) else high
                step = -1 if high >= low else 1
                result.extend(f"{base}[{index}]" for index in range(high, low + step, step))
            else:
                name = plain(name.strip())
                width = module.widths.get(name)
                if width:
                    high, low = width
                    step = -1 if high >= low else 1
                    result.extend(f"{name}[{index}]" for index in range(high, low + step, step))
                else:
                    result.append(name)
        if depth < 0:
            raise NetlistError(f"{where}: unbalanced braces in '{text}'")
    if depth:
        raise NetlistError(f"{where}: unbalanced braces in '{text}'")
    return result


def names(text):
    found = re.findall(r"\\\S+|[^\s,]+", text)
    for name in found:
        if not re.fullmatch(IDENT, name):
            return None
    return found


def read_netlist(path):
    modules = {}
    module = None
    header = False
    instance = None
    number = 0
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            where = f"{path}:{number}"
            text = line.strip()

            if not text or COMMENT.match(text):
                continue

            if module is None:
                match = MODULE_LINE.match(text)
                if not match:
                    continue
                module = Module(match.group(1))
                if module.name in modules:
                    raise NetlistError(f"{where}: module {module.name} is defined twice")
                modules[module.name] = module
                header = not match.group(2).endswith(";")
                continue

            if header:
                if names(text.rstrip(";").rstrip().rstrip(")")) is None:
                    raise NetlistError(f"{where}: cannot read port list of {module.name}")
                header = not text.endswith(";")
                continue

            if instance is not None:
                if text == ");":
                    instance = None
                    continue
                match = PIN.match(text)
                if not match:
                    raise NetlistError(
                        f"{where}: cannot read line inside instance {instance.name} "
                        f"of {module.name}: {text}")
                pin = plain(match.group(1))
                nets = bits(module, match.group(2), where)
                if isinstance(instance, Cell):
                    if len(nets) > 1:
                        raise NetlistError(f"{where}: pin {pin} of {instance.name} has {len(nets)} bits")
                    side = instance.outputs if pin in OUTPUT_PINS else instance.inputs
                    side.extend(net for net in nets if net is not None)
                continue

            if text == "endmodule":
                module = None
                continue

            match = DECLARATION.match(text)
            if match:
                declared = names(match.group(4))
                if declared is None:
                    raise NetlistError(f"{where}: cannot read declaration: {text}")
                if match.group(2) is not None:
                    for name in declared:
                        module.widths[plain(name)] = (int(match.group(2)), int(match.group(3)))
                continue

            match = ASSIGN.match(text)
            if match:
                left = bits(module, match.group(1), where)
                right = bits(module, match.group(2), where)
                if len(left) != len(right):
                    raise NetlistError(f"{where}: assignment widths differ: {text}")
                module.joins.extend(
                    (a, b) for a, b in zip(left, right) if a is not None and b is not None)
                continue

            match = INSTANCE.match(text)
            if match:
                kind, name = match.group(1), plain(match.group(2))
                if STDCELL.search(kind):
                    instance = Cell(kind, name)
                    module.cells.append(instance)
                else:
                    instance = (kind, name)
                    module.instances.append(instance)
                continue

            raise NetlistError(f"{where}: cannot read line in {module.name}: {text}")

    if module is not None:
        inside = ""
        if instance is not None:
            inside = f" inside instance {instance.name if isinstance(instance, Cell) else instance[1]}"
        raise NetlistError(f"{path}:{number}: file ends{inside} in module {module.name}")
    if not modules:
        raise NetlistError(f"{path}: no modules found")
    return modules


def read_report(path):
    areas = {}
    macros = {}
    total = None
    with open(path) as report:
        for line in report:
            match = REPORT_ROW.match(line)
            if not match:
                continue
            count, area, kind = int(match.group(1)), float(match.group(2)), match.group(3)
            if kind == "cells":
                total = (count, area)
            elif STDCELL.search(kind):
                if count:
                    areas[kind] = area / count
            else:
                macros[kind] = (count, area)
    if not areas:
        raise NetlistError(f"{path}: no cell rows found")
    return areas, macros, total


def join_nets(module):
    if not module.joins:
        return
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while net != root:
            parent[net], net = root, parent.get(net, net)
        return root

    for a, b in module.joins:
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[ra] = rb
    for cell in module.cells:
        cell.inputs = [find(net) for net in cell.inputs]
        cell.outputs = [find(net) for net in cell.outputs]


def base_name(name):
    name = re.sub(r"\$\d+$", "", name)
    return re.sub(r"__[0-9a-f]{6,}$", "", name)


def hierarchy(modules):
    children = {name: defaultdict(int) for name in modules}
    for name, module in modules.items():
        for kind, _ in module.instances:
            if kind in modules:
                children[name][kind] += 1

    pending = defaultdict(int)
    for name in modules:
        for child in children[name]:
            pending[child] += 1
    order = [name for name in modules if not pending[name]]
    for name in order:
        for child in children[name]:
            pending[child] -= 1
            if not pending[child]:
                order.append(child)
    if len(order) != len(modules):
        raise NetlistError("module hierarchy contains a loop")

    copies = defaultdict(int)
    for name in order:
        if not any(name in children[parent] for parent in modules):
            copies[name] = 1
        for child, count in children[name].items():
            copies[child] += copies[name] * count
    return order, children, copies


def own_tally(module, areas):
    tally = Tally()
    for cell in module.cells:
        if cell.kind not in areas:
            raise NetlistError(f"cell type {cell.kind} in {module.name} is missing from the cell report")
        tally.cells += 1
        tally.registers += cell.register
        tally.gates += cell.kind.startswith("ICG")
        tally.area += areas[cell.kind]
    return tally


def group_key(name, prefixes):
    bare = name[1:] if name.startswith("\\") else name
    for prefix in prefixes:
        match = re.match(re.escape(prefix) + r"\[(\d+)\]", bare)
        if match:
            return prefix, int(match.group(1))
    return None


def attribute(module, prefixes, areas, flat):
    rows = defaultdict(Tally)
    submodules = defaultdict(Tally)
    members = defaultdict(list)
    other = Tally()
    other_submodules = Tally()

    for cell in module.cells:
        if cell.register:
            key = group_key(cell.name, prefixes)
            target = rows[key] if key else other
            target.cells += 1
            target.registers += 1
            target.area += areas[cell.kind]
            if key:
                members[key].append(cell)

    # walk back from each group's register inputs, stopping at registers
    drivers = defaultdict(list)
    for cell in module.cells:
        for net in cell.outputs:
            drivers[net].append(cell)
    reached = defaultdict(list)
    for key, registers in members.items():
        seen = set()
        stack = [net for register in registers for net in register.inputs]
        while stack:
            for driver in drivers.get(stack.pop(), ()):
                if driver.register or id(driver) in seen:
                    continue
                seen.add(id(driver))
                reached[id(driver)].append(key)
                stack.extend(driver.inputs)

    for cell in module.cells:
        if cell.register:
            continue
        keys = reached.get(id(cell))
        if not keys:
            other.cells += 1
            other.area += areas[cell.kind]
            continue
        share = 1.0 / len(keys)
        for key in keys:
            rows[key].cells += share
            rows[key].area += share * areas[cell.kind]

    for kind, name in module.instances:
        key = group_key(name, prefixes)
        content = flat.get(kind, Tally())
        if key:
            submodules[key].add(content)
        else:
            other_submodules.add(content)

    return rows, submodules, other, other_submodules


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = " ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])]
        cells += [str(value).rjust(width) for value, width in zip(row[1:], widths[1:])]
        return " ".join(cells).rstrip()

    return "\n".join([border, line(header), border] + [line(row) for row in rows] + [border])


def title(text, mark):
    return f"{text}\n{mark * len(text)}"


def parse_groups(parser, values):
    groups = {}
    for value in values or []:
        module, _, prefixes = value.partition("=")
        prefixes = [prefix for prefix in prefixes.split(",") if prefix]
        if not module or not prefixes:
            parser.error(f"--groups expects MODULE=PREFIX[,PREFIX...], got '{value}'")
        groups.setdefault(module, []).extend(prefixes)
    return groups


def main():
    parser = argparse.ArgumentParser(
        description="Cell count and area per module and per generate group of a hierarchical netlist.")
    parser.add_argument("netlist", type=Path, help="gate-level Verilog with the hierarchy kept")
    parser.add_argument("--cells", type=Path,
                        help="cell usage report (default: cells.rpt beside the netlist)")
    parser.add_argument("--groups", action="append", metavar="MODULE=PREFIX,...",
                        help="generate prefixes to split a module by, may be repeated")
    parser.add_argument("--sum-index", action="store_true",
                        help="sum each group over its first index")
    args = parser.parse_args()
    groups = parse_groups(parser, args.groups)
    report = args.cells or args.netlist.parent / "cells.rpt"

    for path in (args.netlist, report):
        if not path.is_file():
            sys.exit(f"area_table: {path} not found")

    try:
        areas, macros, total = read_report(report)
        modules = read_netlist(args.netlist)
        order, children, copies = hierarchy(modules)

        own = {}
        for name, module in modules.items():
            own[name] = own_tally(module, areas) if copies[name] else Tally()
        flat = {}
        for name in reversed(order):
            flat[name] = Tally()
            flat[name].add(own[name])
            for child, count in children[name].items():
                flat[name].add(flat[child], count)

        chosen = {}
        for wanted in groups:
            if wanted in modules and base_name(wanted) != wanted:
                chosen[wanted] = [wanted]
            else:
                chosen[wanted] = [name for name in modules if base_name(name) == wanted]
            if not chosen[wanted]:
                raise NetlistError(f"module {wanted} named in --groups is not in {args.netlist}")
            for name in chosen[wanted]:
                join_nets(modules[name])
    except NetlistError as error:
        sys.exit(f"area_table: {error}")
    except OSError as error:
        sys.exit(f"area_table: {error}")

    # per module
    merged = defaultdict(Tally)
    definitions = defaultdict(int)
    for name in modules:
        merged[base_name(name)].add(own[name], copies[name])
        definitions[base_name(name)] += copies[name]
    grand = Tally()
    rows = []
    for name, tally in sorted(merged.items(), key=lambda item: (-item[1].cells, item[0])):
        grand.add(tally)
        rows.append([name, definitions[name], round(tally.cells), tally.registers, tally.gates,
                     f"{tally.area:.3f}"])
    rows.append(["total", sum(definitions.values()), round(grand.cells), grand.registers, grand.gates,
                 f"{grand.area:.3f}"])

    output = [title(f"Cell area of {args.netlist}", "="), ""]
    output.append(table(["module", "copies", "cells", "registers", "clock gates", "area (um2)"], rows))
    output.append("")
    macro_count = sum(count for count, _ in macros.values())
    macro_area = sum(area for _, area in macros.values())
    if total:
        output.append(
            f"The cell report lists {total[0]} cells ({total[1]:.3f} um2), of which {macro_count} are "
            f"macros ({macro_area:.3f} um2) that the table leaves out.")
        if total[0] - macro_count != round(grand.cells):
            print(f"area_table: warning: {round(grand.cells)} cells in the netlist, "
                  f"{total[0] - macro_count} in the cell report", file=sys.stderr)
        output.append("")

    # per generate group
    for wanted, prefixes in groups.items():
        rows_by_key = defaultdict(Tally)
        submodules_by_key = defaultdict(Tally)
        indices = defaultdict(set)
        other = Tally()
        other_submodules = Tally()
        for name in chosen[wanted]:
            times = copies[name]
            found_rows, found_submodules, found_other, found_other_submodules = attribute(
                modules[name], prefixes, areas, flat)

            # fold the index after the split, so summed rows add up to the detailed ones
            for found, target in ((found_rows, rows_by_key), (found_submodules, submodules_by_key)):
                for (prefix, index), tally in found.items():
                    key = (prefix, None) if args.sum_index else (prefix, index)
                    target[key].add(tally, times)
                    indices[key].add(index)
            other.add(found_other, times)
            other_submodules.add(found_other_submodules, times)

        keys = set(rows_by_key) | set(submodules_by_key)
        rows = []
        whole = Tally()
        whole_submodules = Tally()
        for prefix in prefixes:
            mine = sorted((key for key in keys if key[0] == prefix), key=lambda key: key[1] or 0)
            if not mine:
                rows.append([f"{prefix}[*]", 0, "0.0", 0, "0.000", 0, 0, "0.000"])
                continue
            for key in mine:
                label = f"{prefix}[*]" if key[1] is None else f"{prefix}[{key[1]}]"
                tally, inside = rows_by_key[key], submodules_by_key[key]
                whole.add(tally)
                whole_submodules.add(inside)
                rows.append([label, len(indices[key]), f"{tally.cells:.1f}", tally.registers,
                             f"{tally.area:.3f}", round(inside.cells), inside.registers,
                             f"{inside.area:.3f}"])
        whole.add(other)
        whole_submodules.add(other_submodules)
        closing = (("other", other, other_submodules), ("total", whole, whole_submodules))
        for label, tally, inside in closing:
            rows.append([label, "", f"{tally.cells:.1f}", tally.registers, f"{tally.area:.3f}",
                         round(inside.cells), inside.registers, f"{inside.area:.3f}"])

        output.append(title(f"Groups in {wanted}", "-"))
        output.append("")
        output.append(table(["group", "count", "cells", "registers", "area (um2)",
                             "submodule cells", "submodule registers", "submodule area"], rows))
        output.append("")

    print("\n".join(output).rstrip())


if __name__ == "__main__":
    main()
