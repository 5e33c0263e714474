#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = ("SS", "FF")


def verdict(passed, text):
    print(f"flat_timing: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def pairs(items, what):
    found = {}
    for item in items:
        key, separator, value = item.partition("=")
        if not separator or not key or not value:
            verdict(False, f"{what} {item} is not KEY=FILE")
        found[key] = value
    return found


def block_instances(netlist, modules):
    text = Path(netlist).read_text()
    found = []
    for module in modules:
        found += [(module, name.lstrip("\\")) for name in re.findall(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", text, re.M)]
    return found


def session(command, environment, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return folder, None, f"ran past {timeout} s"
    except OSError as error:
        return folder, None, f"did not start: {error}"
    return folder, status, log.read_text(errors="replace")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--block-netlist", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--block-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--sdc-after", action="append", default=[], metavar="FILE",
                        help="constraints read after each mode's own, for cells that only the flat netlist holds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--estimated", action="store_true", help="accept parasitics that were not extracted")
    parser.add_argument("--clock-slew-ps", type=float, required=True,
                        help="largest slew at a register or macro clock pin, at every corner")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    sta = shlex.split(os.environ.get("STA", "sta"))
    blocks = pairs(args.block_netlist, "block netlist")
    modes = pairs(args.sdc, "mode")
    spefs = pairs(args.spef, "parasitics")
    block_spefs = pairs(args.block_spef, "block parasitics")
    libraries = {corner: os.environ.get(f"LIBS_{corner}", "").split() for corner in CORNERS}
    macros = os.environ.get("MACRO_LIBS", "").split()

    # every input is there and of the kind asked for
    files = [args.netlist, *blocks.values(), *modes.values(), *args.sdc_after, *macros]
    for corner in CORNERS:
        if corner not in spefs:
            verdict(False, f"no parasitics of {args.top} for {corner}")
        if blocks and corner not in block_spefs:
            verdict(False, f"no parasitics of the blocks for {corner}")
        if not libraries[corner]:
            verdict(False, f"LIBS_{corner} names no library")
        files += [spefs[corner], *([block_spefs[corner]] if blocks else []), *libraries[corner]]
    missing = sorted({file for file in files if not Path(file).is_file()})
    if missing:
        verdict(False, f"missing {' '.join(missing)}")
    nets = {}
    for file in {*spefs.values(), *block_spefs.values()}:
        text = Path(file).read_text(errors="replace")
        estimated = text.startswith("// parasitics estimated from placement")
        nets[file] = len(re.findall(r"^\*D_NET ", text, re.M))
        if nets[file] == 0:
            verdict(False, f"{file} holds no net")
        if not args.estimated and estimated:
            verdict(False, f"{file} holds estimated parasitics, which only a trial run with --estimated accepts")
    instances = block_instances(args.netlist, blocks)
    if blocks and not instances:
        verdict(False, f"{args.netlist} holds no instance of {' '.join(blocks)}")
    for module, instance in instances:
        print(f"  {instance}: {module} from {blocks[module]}")

    # one session for each mode and corner
    out = Path(args.out)
    script = str(Path(__file__).with_suffix(".tcl"))
    jobs = []
    for mode, sdc in modes.items():
        for corner in CORNERS:
            entries = [f"={spefs[corner]}"] + [f"{instance}={block_spefs[corner]}" for _, instance in instances]
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUT=str(out / f"{mode}_{corner}"),
                               FLAT_LIBS=" ".join(libraries[corner]), FLAT_MACRO_LIBS=" ".join(macros),
                               FLAT_NETLISTS=" ".join([*blocks.values(), args.netlist]), FLAT_TOP=args.top,
                               FLAT_SPEFS=" ".join(entries), FLAT_SDC=sdc,
                               FLAT_SDC_AFTER=" ".join(args.sdc_after))
            jobs.append((mode, corner, sta + ["-no_init", "-no_splash", "-exit", script], environment))
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: (job[0], job[1], *session(job[2], job[3], out / f"{job[0]}_{job[1]}", args.timeout)), jobs))

    failures = []
    worst = {"setup": None, "hold": None}
    for mode, corner, folder, status, text in results:
        where = f"{mode} {corner}"
        if status is None:
            failures.append(f"{where}: the timer {text}")
            continue
        # the kit's libraries carry warnings of their own; from the netlists on, none may stand
        libraries_read = text.find("FLAT libraries read")
        unread = [found for found in re.finditer(r"^(Error|Warning)\b.*$", text, re.M)
                  if found[1] == "Error" or found.start() > libraries_read]
        unread = [found[0] for found in unread]
        if status != 0 or unread:
            failures.append(f"{where}: exit {status}, {len(unread)} errors or warnings, first: "
                            + (unread[0] if unread else "none") + f" (see {folder / 'sta.log'})")
            continue
        annotation = re.search(r"^FLAT annotation unannotated loaded (\d+) unloaded (\d+)", text, re.M)
        if libraries_read < 0 or not re.search(r"^FLAT linked \d+ instances", text, re.M) or not annotation:
            failures.append(f"{where}: the timer stopped early (see {folder / 'sta.log'})")
            continue
        report = (folder / "annotation.rpt").read_text(errors="replace")
        partial = re.search(r"Found (\d+) partially unannotated drivers", report)
        if not partial or int(partial[1]) or int(annotation[1]):
            failures.append(f"{where}: {annotation[1]} loaded drivers without parasitics, "
                            f"{partial[1] if partial else 'unknown'} partly without (see {folder / 'annotation.rpt'})")
        for kind in worst:
            found = re.search(rf"^FLAT {kind} {mode} {corner} worst slack (?:max |min )?(-?[\d.]+)\s*$", text, re.M)
            if not found:
                failures.append(f"{where}: no {kind} slack (nothing constrained, or an unread report)")
                continue
            slack = float(found[1])
            print(f"  {kind:5} {mode:6} {corner}  {slack:10.4f} ps")
            if worst[kind] is None or slack < worst[kind][0]:
                worst[kind] = (slack, where)
            if slack < 0:
                failures.append(f"{where}: {kind} slack {slack:.4f} ps (see {folder / (kind + '.rpt')})")

        found = re.search(rf"^FLAT clock_slew {mode} {corner} (\d+) pins worst (-?[\d.]+) at (\S+)\s*$", text, re.M)
        if not found or int(found[1]) == 0:
            failures.append(f"{where}: no clock pin slew (no register clock pin found, or an unread report)")
            continue
        slew = float(found[2])
        print(f"  clock slew {mode:6} {corner}  {slew:8.1f} ps at {found[3]} ({found[1]} pins)")
        if slew > args.clock_slew_ps:
            failures.append(f"{where}: clock pin slew {slew:.1f} ps at {found[3]}, above {args.clock_slew_ps:g} ps")

    for failure in failures:
        print(f"  {failure}")
    annotated = sum(nets.values())
    trial = " with estimated parasitics (trial)" if args.estimated else ""
    if failures:
        verdict(False, f"{args.top}{trial}: {len(failures)} faults in {len(results)} sessions")
    verdict(True, f"{args.top}{trial}: worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
                  f"worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]}), "
                  f"{len(instances)} blocks, {annotated} nets in {len(nets)} parasitics files")


if __name__ == "__main__":
    main()
