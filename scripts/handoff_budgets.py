import re
import sys
from collections import defaultdict

DELAY = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$")


def buses(ports):
    bits = defaultdict(list)
    for port in ports:
        match = re.match(r"(.+)\[(\d+)\]$", port)
        if match:
            bits[match.group(1)].append(int(match.group(2)))
        else:
            bits[port] = []
    names = []
    for name, indices in sorted(bits.items()):
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        names += [f"{name}[{high}:{low}]" if high > low else f"{name}[{low}]" for low, high in reversed(runs)] or [name]
    return names


def budgets(mode, sdc_path, arrivals_path):
    arrival = defaultdict(dict)
    with open(arrivals_path) as handle:
        for line in handle:
            pin, corner, early, late = line.split()
            arrival[pin][corner] = (float(early) + float(late)) / 2
    delays = defaultdict(dict)
    with open(sdc_path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line.strip())
            if not match:
                sys.exit(f"handoff_budgets: unparsed line in {sdc_path}: {line.strip()}")
            direction, value, clock, options, reference, port = match.groups()
            words = options.split()
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for side in sides:
                delays[(port, direction, clock, reference)][side] = float(value)
    groups = defaultdict(list)
    for (port, direction, clock, reference), sides in delays.items():
        if set(sides) != {"min", "max"}:
            sys.exit(f"handoff_budgets: {port} in {sdc_path} lacks a min or max delay")
        if reference not in arrival:
            sys.exit(f"handoff_budgets: no arrival for {reference} in {arrivals_path}")
        groups[(direction, clock, sides["min"], sides["max"], reference)].append(port)
    rows = []
    for (direction, clock, low, high, reference), ports in sorted(groups.items()):
        times = "/".join(f"{arrival[reference][corner]:.1f}" for corner in ("ss", "tt", "ff"))
        rows.append([mode, direction, ", ".join(buses(ports)), clock, f"{low:g}", f"{high:g}", reference, times])
    return rows


arguments = sys.argv[1:]
if not arguments or len(arguments) % 3:
    sys.exit("usage: handoff_budgets.py MODE SDC ARRIVALS [MODE SDC ARRIVALS ...]")
rows = [["Mode", "Dir", "Ports", "Clock", "Min (ps)", "Max (ps)", "Counted from", "Its arrival SS/TT/FF (ps)"]]
for index in range(0, len(arguments), 3):
    rows += budgets(*arguments[index:index + 3])
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
rule = " ".join("=" * width for width in widths)
print(rule)
for number, row in enumerate(rows):
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if number == 0:
        print(rule)
print(rule)
