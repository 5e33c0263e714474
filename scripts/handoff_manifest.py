import hashlib
import json
import os
import re
import sys
import time

arguments = sys.argv[1:]
if len(arguments) < 5 or (len(arguments) - 2) % 3:
    sys.exit("usage: handoff_manifest.py HANDOFF WORK LEVEL LAYOUT SIGNOFF [LEVEL LAYOUT SIGNOFF ...]")
handoff, work = arguments[:2]
levels = {arguments[index]: arguments[index + 1:index + 3] for index in range(2, len(arguments), 3)}
made = os.path.join(work, "made")

SRAM = "rests on the SRAMs' typical-only timing models, used at every corner"
VIEWS = [
    (r"(\w+)\.gds", "GDS", None, None, "the SRAM cells are empty, since the kit has their abstracts only"),
    (r"(\w+)\.def", "final DEF", None, None, ""),
    (r"(\w+)\.odb", "final database", None, None, ""),
    (r"(\w+)_pg\.v", "netlist with supply pins and physical cells", None,
     "make handoff (flow/handoff_views.tcl, SS session)", ""),
    (r"(\w+)\.v", "netlist without supply pins or physical cells", None, None, ""),
    (r"(\w+)\.lef", "LEF abstract", None, "make handoff (flow/handoff_views.tcl, SS session)", None),
    (r"(\w+)_(SS|TT|FF)\.lib", "Liberty timing model", "{corner}, func",
     "make handoff (flow/handoff_views.tcl, {corner} session on {level}_{corner}.spef)", SRAM),
    (r"(\w+)_(SS|TT|FF)\.spef", "SPEF", "{corner}", None,
     "the extraction that the sign-off run timed, from the kit's one set of RC rules, which serves every corner"),
    (r"(\w+)_(func|shift)\.sdc", "constraints, plain", "{corner}", "make handoff (scripts/handoff_sdc.tcl)", ""),
    (r"(\w+)_budgets\.txt", "port budgets", "func and shift", "make handoff (scripts/handoff_budgets.py)", ""),
]
sums = {}


def sha256(path):
    path = os.path.realpath(path)
    if path in sums:
        return sums[path]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    sums[path] = digest.hexdigest()
    return sums[path]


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


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))


# each level's sign-off run: it must have read the DEF handed off here, since the SPEF files
# are its extraction; a GDS that it did not read is named as not signed off
runs = {}
statements = []
for level, (layout, signoff) in levels.items():
    report = os.path.join(signoff, "report.json")
    if not os.path.exists(report):
        sys.exit(f"handoff_manifest: no sign-off report {report} for {level}")
    with open(report) as handle:
        data = json.load(handle)
    runs[level] = data.get("verdict", "?")
    read = {kind: data.get("inputs", {}).get(os.path.relpath(os.path.join(layout, f"final.{kind}"))) for kind in ("def", "gds")}
    handed = {kind: sha256(os.path.join(handoff, level, f"{level}.{kind}")) for kind in ("def", "gds")}
    if read["def"] != handed["def"]:
        sys.exit(f"handoff_manifest: {level}.def is not the DEF that the sign-off run of {report} read, "
                 "so the SPEF files of that run belong to another layout")
    statement = (f"{level}: layout {layout}, sign-off run {signoff} of {stamp(report)} UTC, verdict {runs[level]}. "
                 f"The run read the DEF handed off here and timed the SPEF of each corner.")
    if read["gds"] != handed["gds"]:
        statement += " The GDS is not the one that the run read, so it is not signed off."
    statements.append(statement)

rows = []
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
            origin = handle.read().split()
        level = match.group(1)
        if level not in levels:
            sys.exit(f"handoff_manifest: {relative} is of no level handed off")
        layout, signoff = levels[level]
        corner = match.group(2) if match.lastindex and match.lastindex > 1 else ""
        checksum = sha256(os.path.join(folder, name))

        # a copy must still be its source, and a SPEF must come from the level's own run
        if origin[0] == "copy":
            source = origin[1]
            if not os.path.exists(source) or sha256(source) != checksum:
                sys.exit(f"handoff_manifest: {relative} is no longer a copy of {source}; make handoff again")
            if name.endswith(".spef"):
                if os.path.normpath(source) != os.path.normpath(os.path.join(signoff, "parasitics", f"{corner}.spef")):
                    sys.exit(f"handoff_manifest: {relative} comes from {source}, not from the sign-off run of {signoff}")
                commit = f"sign-off run of {stamp(os.path.join(signoff, 'report.json'))} UTC"
            else:
                commit = f"layout of {stamp(source)} UTC"
            origin_text = f"copy of {source}"
        elif command:
            commit = origin[0]
            origin_text = command.format(level=level, corner=corner)
        else:
            sys.exit(f"handoff_manifest: {relative} should be a copy, but its record reads {' '.join(origin)}")
        if name.endswith(".lef"):
            note = lef_note(level)
        rows.append([relative, view, setting.format(corner=corner) if setting else "--", origin_text, commit,
                     runs[level], checksum, note])

print("Hand-off of the memory bandwidth regulator")
print("==========================================")
print()
print("Generated by 'make handoff' (scripts/handoff_manifest.py) together with the files listed")
print("below. Do not edit. Files of the layout and the SPEF files are copies, whose sources are")
print("named with the time they were written, since the build folder keeps no commit for them.")
print("'Commit' of a file made by the hand-off is that of the work tree when it was made, with")
print("'+changes' where the tree differed from it. 'Sign-off' is the verdict of the level's run,")
print("and 'SHA-256' the file's checksum.")
print()
for line in statements:
    print(line)
print()
header = ["File", "View", "Corner or mode", "From", "Commit", "Sign-off", "SHA-256", "Note"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header) - 1)]
rule = " ".join("=" * width for width in widths) + " " + "=" * 20
print(rule)
print(" ".join(cell.ljust(width) for cell, width in zip(header, widths + [0])).rstrip())
print(rule)
for row in rows:
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths + [0])).rstrip())
print(rule)
