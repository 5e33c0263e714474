#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

HARNESS = {"mbr_top": "tb/checks/xcheck_top.sv", "mbr_slice": "tb/checks/xcheck_slice.sv"}


def verdict(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def cell_models(flow_home):
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    files = sorted(glob.glob(str(folder / "asap7sc7p5t_*.v")))
    if not files:
        raise FileNotFoundError(f"no cell models in {folder}")
    return files + [str(folder / "empty.v")]


def flavour_wrappers(models, path):
    # the kit models its RVT cells only; the other flavours share their logic
    lines = []
    for model in models:
        text = Path(model).read_text()
        for name, ports, body in re.findall(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;(.*?)endmodule", text, re.S | re.M):
            declarations = re.findall(r"^\s*((?:input|output|inout)\s+[^;]*;)", body, re.M)
            pins = [pin.strip() for pin in ports.split(",") if pin.strip()]
            for flavour in ("L", "SL"):
                lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(pins)});")
                lines.extend(f"  {declaration}" for declaration in declarations)
                connections = ", ".join(f".{pin}({pin})" for pin in pins)
                lines.append(f"  {name}_ASAP7_75t_R rvt ({connections});")
                lines.append("endmodule")
    if not lines:
        raise ValueError("no RVT cell found in the cell models")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(HARNESS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE")
    parser.add_argument("--window-ns", type=float, default=3000.0)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    source = "netlist " + " ".join(args.netlist) if args.netlist else "rtl"
    if args.replace:
        source += " with " + " ".join(item.split("=", 1)[1] for item in args.replace)
    name = f"xcheck {args.level} {source}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        verdict(name, False, "SIM_RUN names no simulator")
    gate_flags = shlex.split(os.environ.get("SIM_GATE_FLAGS", ""))

    try:
        models = cell_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        flavour_wrappers(models, out / "flavours.v")
    except (OSError, ValueError) as error:
        verdict(name, False, f"cell models unreadable: {error}")

    if args.netlist:
        design = args.netlist
        extra = gate_flags
    else:
        files = json.loads(Path(f"designs/{args.level}.json").read_text())["files"]
        replaced = dict(item.split("=", 1) for item in args.replace)
        unknown = set(replaced) - set(files)
        if unknown:
            verdict(name, False, f"replaced files not in the design: {' '.join(sorted(unknown))}")
        design = [replaced.get(file, file) for file in files]
        extra = []
    macros = sorted(glob.glob("tb/macros/*.v"))
    inputs = [HARNESS[args.level]] + design + macros + models + [str(out / "flavours.v")]
    missing = [file for file in inputs if not Path(file).is_file()]
    if missing:
        verdict(name, False, f"missing {' '.join(missing)}")

    top = Path(HARNESS[args.level]).stem
    command = simulator + extra + inputs + ["--top", top, "--seed", "1", f"+window_ns={args.window_ns}"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    log = out / "sim.log"
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        verdict(name, False, f"simulation ran past {args.timeout} s, see {log}")
    except OSError as error:
        verdict(name, False, f"simulator did not start: {error}")

    text = log.read_text(errors="replace")
    for line in re.findall(r"^.*XCHECK (?:X|released) .*$", text, re.M):
        print("  " + line.strip())
    result = re.search(r"XCHECK RESULT samples=(\d+) unknown_outputs=(\d+)", text)
    if not result:
        verdict(name, False, f"no result line (exit {status}), see {log}")
    samples, unknown = int(result[1]), int(result[2])
    if status != 0 or unknown or samples == 0:
        verdict(name, False, f"{unknown} control outputs X or Z, {samples} samples, exit {status}, see {log}")
    verdict(name, True, f"no control output X or Z in {samples} samples over {args.window_ns:g} ns after reset")


if __name__ == "__main__":
    main()
