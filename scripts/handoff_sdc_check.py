import re
import sys

COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_input_delay", "set_output_delay", "set_case_analysis", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_load", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_disable_timing", "set_units",
}
FORBIDDEN = [("source", re.compile(r"\bsource\b")), ("proc", re.compile(r"\bproc\b")),
             ("/opt/signoff", re.compile(r"/opt/signoff"))]

faults = []
counts = {"commands": 0, "clocks": 0, "port delays": 0}
references = set()
if len(sys.argv) != 2:
    sys.exit("usage: handoff_sdc_check.py SDC")
path = sys.argv[1]
try:
    with open(path) as handle:
        raw = handle.read().split("\n")
except OSError as error:
    print(f"handoff_sdc_check: FAIL {path}: {error.strerror}")
    sys.exit(1)

# write_sdc breaks long exceptions over lines ending in a backslash
lines = []
for number, line in enumerate(raw, 1):
    if lines and lines[-1][1].endswith("\\"):
        lines[-1] = (lines[-1][0], lines[-1][1][:-1] + " " + line.strip())
    else:
        lines.append((number, line))
if "\n".join(raw).rstrip().endswith("\\"):
    faults.append("the file ends inside a continued line")

for number, line in lines:
    text = line.strip()
    if not text or text.startswith("#"):
        continue
    for word, pattern in FORBIDDEN:
        if pattern.search(text):
            faults.append(f"line {number}: '{word}': {text}")
    command = text.split()[0]
    if command not in COMMANDS or text.endswith("\\"):
        faults.append(f"line {number}: unparsed: {text}")
        continue
    counts["commands"] += 1
    if command == "create_clock":
        counts["clocks"] += 1
    if command in ("set_input_delay", "set_output_delay"):
        counts["port delays"] += 1
        match = re.match(r"\S+ (-?[\d.]+) -clock \[get_clocks \{\S+\}\] .*-reference_pin \[get_pins \{(\S+)\}\] .*\[get_ports \{\S+\}\]$", text)
        if not match:
            faults.append(f"line {number}: port delay without a number, clock and reference pin: {text}")
        else:
            references.add(match.group(2))

if not counts["clocks"] or not counts["port delays"]:
    faults.append(f"no clock or no port delay ({counts})")
for fault in faults:
    print(f"handoff_sdc_check: {path}: {fault}")
summary = ", ".join(f"{value} {key}" for key, value in counts.items())
if faults:
    print(f"handoff_sdc_check: FAIL {path}: {len(faults)} faults; {summary}")
    sys.exit(1)
print(f"handoff_sdc_check: PASS {path}: {summary}, {len(references)} reference pins")
