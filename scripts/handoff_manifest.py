import hashlib
import json
import os
import re
import sys
import time

if len(sys.argv) != 7:
    sys.exit("usage: handoff_manifest.py HANDOFF WORK LAYOUT SIGNOFF THREADS LAYOUT_THREADS")
handoff, work, layout, signoff, threads, layout_threads = sys.argv[1:7]
made = os.path.join(work, "made")

SRAM = "rests on the SRAMs' typical-only timing models, used at every corner"
VIEWS = [
    (r"(\w+)\.gds", "GDS", None, "make LEVEL={level} gds (merge of the final DEF)",
     "the SRAM cells are empty, since the kit has their abstracts only"),
    (r"(\w+)\.def", "final DEF", None, "make LEVEL={level} final (flow/final.tcl)", ""),
    (r"(\w+)\.odb", "final database", None, "make LEVEL={level} final (flow/final.tcl)", ""),
    (r"(\w+)_pg\.v", "netlist with supply pins and physical cells", None,
     "make handoff (flow/handoff_views.tcl, SS session)", ""),
    (r"(\w+)\.v", "netlist without supply pins or physical cells", None, "make LEVEL={level} final (flow/final.tcl)", ""),
    (r"(\w+)\.lef", "LEF abstract", None, "make handoff (flow/handoff_views.tcl, SS session)", None),
    (r"(\w+)_(SS|TT|FF)\.lib", "Liberty timing model", "{corner}, func", "make handoff (flow/handoff_views.tcl, {corner} session)", SRAM),
    (r"(\w+)_(SS|TT|FF)\.spef", "SPEF", "{corner}", "make handoff (flow/handoff_views.tcl, {corner} session)", None),
    (r"(\w+)_(func|shift)\.sdc", "constraints, plain", "{corner}", "make handoff (scripts/handoff_sdc.tcl)", ""),
    (r"(\w+)_budgets\.txt", "port budgets", "func and shift", "make handoff (scripts/handoff_budgets.py)", ""),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the abstract's obstructions by layer, as the view session reported them
def lef_note(level):
    report = os.path.join(work, level, f"{level}_obstructions.rpt")
    if not os.path.exists(report):
        sys.exit(f"handoff_manifest: no obstruction report {report}")
    kinds = {}
    with open(report) as handle:
        for line in handle:
            match = re.match(r"(\S+)\s+(whole|opened|straps)\s", line)
            if not match:
                sys.exit(f"handoff_manifest: unparsed line in {report}: {line.strip()}")
            kinds.setdefault(match.group(2), []).append(match.group(1))
    parts = []
    if "whole" in kinds:
        parts.append(f"{layer_list(kinds['whole'])} blocked over the outline")
    if "opened" in kinds:
        parts.append(f"{layer_list(kinds['opened'])} blocked over the outline less the block's own obstructions (the monitor site)")
    if "straps" in kinds:
        parts.append(f"{layer_list(kinds['straps'])} blocked by the supply straps alone, less those that are supply pins")
    return "; ".join(parts)


def layer_list(layers):
    metals = [layer for layer in layers if re.fullmatch(r"M\d+", layer)]
    others = [layer for layer in layers if layer not in metals]
    names = []
    if others:
        names.append("the implant layers")
    if len(metals) > 2:
        names.append(f"{metals[0]} to {metals[-1]}")
    else:
        names += metals
    return " and ".join(names)


# a SPEF against another extraction of the same layout, value by value
def compare_spef(path, reference):
    lines = changed = 0
    largest = 0.0
    with open(path) as ours, open(reference) as theirs:
        for mine, other in zip(ours, theirs):
            lines += 1
            if mine == other or mine.startswith(("*VERSION", "*DATE", "*PROGRAM")):
                continue
            words, others = mine.split(), other.split()
            if len(words) != len(others) or words[:-1] != others[:-1]:
                return f"differs from {reference} in its nets from line {lines} on"
            changed += 1
            value, base = float(words[-1]), float(others[-1])
            if base:
                largest = max(largest, abs(value - base) / abs(base))
        if ours.readline() or theirs.readline():
            return f"differs from {reference} in length"
    if not changed:
        return f"equal to {reference}"
    return f"differs from {reference} in {changed} of {lines} lines, by at most {100 * largest:.3f}% of a value"


rows = []
spefs = {}
for folder, _, files in sorted(os.walk(handoff)):
    for name in sorted(files):
        relative = os.path.relpath(os.path.join(folder, name), handoff)
        if relative in ("MANIFEST", "MD5SUMS"):
            continue
        for pattern, view, setting, command, note in VIEWS:
            match = re.fullmatch(pattern, name)
            if match:
                break
        else:
            sys.exit(f"handoff_manifest: no entry for {relative}")
        record = os.path.join(made, name)
        if not os.path.exists(record):
            sys.exit(f"handoff_manifest: {relative} has no record in {made}")
        with open(record) as handle:
            commit = handle.read().strip()
        level = match.group(1)
        if commit == "layout":
            source = os.path.join(layout, level, "final", f"final.{name.rsplit('.', 1)[1]}")
            stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(source)))
            commit = f"layout of {stamp} UTC"
        corner = match.group(2) if match.lastindex and match.lastindex > 1 else ""
        if name.endswith(".lef"):
            note = lef_note(level)
        if name.endswith(".spef"):
            spefs.setdefault(level, []).append(os.path.join(folder, name))
            note = "from the kit's one set of RC rules, which serves every corner"
        rows.append([relative, view, setting.format(corner=corner) if setting else "--",
                     command.format(level=level, corner=corner), commit, note])

# extraction against the layout's: its final stage and, where there are, the flow's own views
extraction = []
for level, paths in sorted(spefs.items()):
    for path in sorted(paths):
        corner = re.search(r"_(SS|TT|FF)\.spef$", path).group(1)
        references = [os.path.join(layout, level, "final", "final.spef"),
                      os.path.join(layout, level, "views", f"{level}_{corner}.spef")]
        found = [compare_spef(path, os.path.relpath(reference)) for reference in references if os.path.exists(reference)]
        if not found:
            sys.exit(f"handoff_manifest: no extraction of the layout to compare {path} with")
        extraction.append(f"{level} {corner}: extracted at {threads} threads, the layout at {layout_threads}; "
                          + "; ".join(found) + ".")

# the layout's commit is not kept in the build folder; the sign-off's report names the files it read
checks = []
for level in sorted({row[0].split("/")[0] for row in rows}):
    report = os.path.join(signoff, level, "report.json")
    if not os.path.exists(report):
        checks.append(f"{level}: no sign-off report at {report}, so the layout is not signed off.")
        continue
    with open(report) as handle:
        data = json.load(handle)
    same = [kind for kind in ("def", "gds")
            if data["inputs"].get(f"build/{level}/final/final.{kind}") == sha256(os.path.join(handoff, level, f"{level}.{kind}"))]
    verdict = data.get("verdict", "?")
    if len(same) == 2:
        checks.append(f"{level}: DEF and GDS are the files that the sign-off run of {report} read, verdict {verdict}.")
    else:
        checks.append(f"{level}: DEF and GDS are not the files that the sign-off run of {report} read, "
                      f"so this layout is not signed off.")

print("Hand-off of the memory bandwidth regulator")
print("==========================================")
print()
print("Generated by 'make handoff' (scripts/handoff_manifest.py) together with the files listed")
print("below. Do not edit. 'Commit' is that of the work tree when the file was made, with")
print("'+changes' where the tree differed from it. Files of the layout were made by its final")
print("stage and copied here, and the build folder keeps no commit for them.")
print()
for line in checks + extraction:
    print(line)
print()
header = ["File", "View", "Corner or mode", "Made by", "Commit", "Note"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
rule = " ".join("=" * width for width in widths) + " " + "=" * 20
print(rule)
print(" ".join(cell.ljust(width) for cell, width in zip(header, widths + [0])).rstrip())
print(rule)
for row in rows:
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths + [0])).rstrip())
print(rule)
