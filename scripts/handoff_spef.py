import hashlib
import json
import os
import shutil
import sys

if len(sys.argv) != 6:
    sys.exit("usage: handoff_spef.py LEVEL CORNER LAYOUT SIGNOFF OUT")
level, corner, layout, signoff, out = sys.argv[1:]


def fail(text):
    print(f"handoff_spef: FAIL {level} {corner}: {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the run must have read this layout's DEF, by the path that its report names
report = os.path.join(signoff, "report.json")
if not os.path.exists(report):
    fail(f"no sign-off report {report}")
with open(report) as handle:
    data = json.load(handle)
layout_def = os.path.relpath(os.path.join(layout, "final.def"))
if not os.path.exists(layout_def):
    fail(f"no layout DEF {layout_def}")
read = data.get("inputs", {}).get(layout_def)
if read is None:
    fail(f"the sign-off run of {report} read no {layout_def}")
if read != sha256(layout_def):
    fail(f"{layout_def} is not the DEF that the sign-off run of {report} read, so its parasitics belong to another layout")

# the corner was extracted and timed in that run
checks = data.get("checks", {})
extracted = [item["name"] for item in checks.get("parasitics", {}).get("items", [])]
timed = [item["name"] for item in checks.get("slack", {}).get("items", []) if item["name"].endswith(f"/{corner}")]
if corner not in extracted or not timed:
    fail(f"the sign-off run of {report} did not extract and time the {corner} corner")
spef = os.path.join(signoff, "parasitics", f"{corner}.spef")
if not os.path.exists(spef):
    fail(f"the sign-off run of {report} left no {spef}")
with open(spef) as handle:
    header = [handle.readline() for _ in range(2)]
if header[1].split() != ["*DESIGN", f'"{level}"']:
    fail(f"{spef} is not of {level}: {header[1].strip()}")

shutil.copyfile(spef, out)
print(f"handoff_spef: {out} is {spef}, timed by the sign-off run that read {layout_def}, verdict {data.get('verdict', '?')}")
