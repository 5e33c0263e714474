#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from xcheck import cell_models, flavour_wrappers

HARNESS = {"mbr_top": "tb/checks/scan_shift_top.sv", "mbr_slice": "tb/checks/scan_shift_slice.sv"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
HOPS = 32


def verdict(name, passed, text):
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


def plain(name):
    return name.replace("\\", "")


class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.sinks = defaultdict(list)
        self.aliases = defaultdict(list)

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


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


def expression(module, tokens, position):
    # one operand of a port connection, as a list of net bits, most significant first
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = expression(module, tokens, position)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
            elif tokens[position] == "}":
                return bits, position + 1
            else:
                raise ValueError(f"unexpected {tokens[position]} in a concatenation")
    if "'" in token:
        size = int(token.split("'")[0] or 1)
        return [None] * size, position + 1
    if re.match(r"^\d+$", token):
        return [None], position + 1
    name = plain(token)
    if tokens[position + 1] == "[":
        if tokens[position + 3] == "]":
            return [f"{name}[{tokens[position + 2]}]"], position + 4
        if tokens[position + 3] == ":" and tokens[position + 5] == "]":
            msb, lsb = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 6
        raise ValueError(f"unparsed select on {name}")
    return module.bits(name), position + 1


def read_netlists(paths):
    modules = {}
    for path in paths:
        module = None
        for tokens in statements(Path(path).read_text()):
            head = tokens[0]
            if head == "module":
                ports = [plain(token) for token in tokens[3:-2] if token != ","] if tokens[2] == "(" else []
                module = modules[tokens[1]] = Module(tokens[1], ports)
            elif head == "endmodule":
                module = None
            elif module is None:
                raise ValueError(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
            elif head in DECLARATIONS:
                position = 1
                width = None
                if tokens[1] == "[":
                    width = (int(tokens[2]), int(tokens[4]))
                    position = 6
                for token in tokens[position:-1]:
                    if token == ",":
                        continue
                    name = plain(token)
                    if width:
                        module.width[name] = width
                    if head in ("input", "output", "inout"):
                        module.direction[name] = head
            elif head == "assign":
                equals = tokens.index("=")
                left, _ = expression(module, tokens, 1)
                right, _ = expression(module, tokens, equals + 1)
                for target, source in zip(left, right):
                    if source is not None:
                        module.aliases[source].append(target)
            elif head.startswith("`"):
                continue
            else:
                master = head
                position = 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        if depth == 0:
                            break
                    position += 1
                instance = plain(tokens[position])
                position += 1
                if tokens[position] != "(":
                    raise ValueError(f"{path}: unparsed statement: {' '.join(tokens[:6])}")
                position += 1
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError(f"{path}: connection by order in {instance}")
                    pin = plain(tokens[position + 1])
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = expression(module, tokens, position)
                    pins[pin] = bits
                    position += 1
                module.instances[instance] = (master, pins)
    for module in modules.values():
        for instance, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for index, bit in enumerate(reversed(bits)):
                    if bit is not None:
                        module.sinks[bit].append((master, instance, pin, index, pins))
    return modules


def pin_bits(modules, master, pin):
    return modules[master].bits(pin) if master in modules else [pin]


def next_links(modules, module, net, inversions=0, hops=0):
    # scan inputs, block scan inputs and the module's scan outputs that a net reaches
    # through buffers and inverters
    if hops > HOPS:
        return []
    found = []
    for master, instance, pin, index, pins in module.sinks.get(net, []):
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", master, instance, inversions))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and pins.get("Y"):
            step = 1 if INVERTER.match(master) else 0
            found += next_links(modules, module, pins["Y"][0], inversions + step, hops + 1)
        elif master in modules and pin.startswith("scan_in") and modules[master].direction.get(pin) == "input":
            entry = modules[master].bits(pin)[::-1][index]
            found.append(("block", master, instance, inversions, entry, pins))
    for target in module.aliases.get(net, []):
        found += next_links(modules, module, target, inversions, hops + 1)
    if net.split("[")[0].startswith("scan_out") and module.direction.get(net.split("[")[0]) == "output":
        found.append(("out", net, inversions))
    return found


def trace(modules, module, net, path, flops, seen, depth=0):
    # follows a chain from a net to the module's scan output; returns that output and the inversions
    inversions = 0
    while True:
        links = next_links(modules, module, net)
        if not links:
            last = flops[-1][1] if flops else f"{path or module.name} input {net}"
            raise ValueError(f"the chain ends after {last}")
        if len(links) > 1:
            raise ValueError(f"{net} in {path or module.name} reaches {len(links)} scan inputs")
        link = links[0]
        inversions += link[3] if link[0] != "out" else link[2]
        if link[0] == "out":
            return link[1], inversions
        if link[0] == "flop":
            _, master, instance, _ = link
            name = f"{path}/{instance}" if path else instance
            if name in seen:
                raise ValueError(f"the chain loops at {name}")
            seen.add(name)
            flops.append((path, name))
            pins = module.instances[instance][1]
            output = "QN" if pins.get("QN") else "Q"
            if not pins.get(output):
                raise ValueError(f"{name} has no output connected")
            inversions += 1 if output == "QN" else 0
            net = pins[output][0]
            continue
        _, master, instance, _, entry, pins = link
        if depth > 8:
            raise ValueError("blocks nested deeper than 8 levels")
        inner = f"{path}/{instance}" if path else instance
        exit_bit, inner_inversions = trace(modules, modules[master], entry, inner, flops, seen, depth + 1)
        inversions += inner_inversions
        port, _, bit = exit_bit.partition("[")
        bits = pin_bits(modules, master, port)[::-1]
        position = bits.index(exit_bit) if bit else 0
        outside = pins.get(port, [])[::-1]
        if position >= len(outside) or outside[position] is None:
            raise ValueError(f"{inner} {exit_bit} is not connected")
        net = outside[position]


def read_chain_list(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            words = line.split()
            current = int(words[1])
            chains[current] = {"count": int(words[3]), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(plain(line.strip()))
        elif line.strip():
            raise ValueError(f"{path}: unparsed line {line.strip()}")
    for number, chain in chains.items():
        if chain["count"] != len(chain["flops"]):
            raise ValueError(f"{path}: chain {number} gives {chain['count']} flops and lists {len(chain['flops'])}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(HARNESS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", default=[], metavar="[INSTANCE=]FILE")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    name = f"scan_shift {args.level} " + " ".join(args.netlist)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    simulator = shlex.split(os.environ.get("SIM_RUN", ""))
    if not simulator:
        verdict(name, False, "SIM_RUN names no simulator")

    try:
        modules = read_netlists(args.netlist)
        lists = {}
        for item in args.chains:
            instance, _, path = item.rpartition("=")
            lists[instance] = read_chain_list(path)
    except (OSError, ValueError, IndexError) as error:
        verdict(name, False, f"input unreadable: {error}")
    if args.level not in modules:
        verdict(name, False, f"no module {args.level} in the netlists")
    top = modules[args.level]
    count = len(top.bits("scan_in"))
    if count != len(top.bits("scan_out")) or "scan_in" not in top.width:
        verdict(name, False, "scan_in and scan_out are not buses of one width")

    # length and polarity of each chain from the netlist, and against the chain lists
    expected = {}
    problems = []
    for chain in range(count):
        flops = []
        try:
            exit_bit, inversions = trace(modules, top, f"scan_in[{chain}]", "", flops, set())
            if exit_bit != f"scan_out[{chain}]":
                raise ValueError(f"the chain comes out at {exit_bit}")
        except ValueError as error:
            problems.append(f"chain {chain}: {error}")
            own = lists.get("", {}).get(chain)
            expected[chain] = (own["count"], own["count"] % 2) if own else None
            continue
        expected[chain] = (len(flops), inversions % 2)
        segments = defaultdict(list)
        for path, flop in flops:
            segments[path].append(flop[len(path) + 1:] if path else flop)
        for path, names in segments.items():
            if path not in lists:
                continue
            entry = chain if path == "" else None
            if entry is None:
                candidates = [number for number, listed in lists[path].items() if listed["flops"] == names]
                if not candidates:
                    problems.append(f"chain {chain}: the flops in {path} follow no chain of its list")
                continue
            listed = lists[path].get(entry)
            if listed is not None and listed["flops"] != names:
                problems.append(f"chain {chain}: the netlist's order differs from the chain list")
        print(f"  chain {chain}: {len(flops)} flops, {inversions} inversions, "
              f"{'inverted' if inversions % 2 else 'true'} at scan_out[{chain}]")
    for problem in problems:
        print(f"  {problem}")
    missing = [chain for chain, value in expected.items() if value is None]
    if missing:
        verdict(name, False, f"no length to test for chain {' '.join(map(str, missing))}")
    (out / "chains.txt").write_text("".join(f"{chain} {length} {parity}\n" for chain, (length, parity) in expected.items()))

    # the shift itself
    try:
        models = cell_models(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        flavour_wrappers(models, out / "flavours.v")
    except (OSError, ValueError) as error:
        verdict(name, False, f"cell models unreadable: {error}")
    inputs = [HARNESS[args.level]] + args.netlist + sorted(glob.glob("tb/macros/*.v")) + models + [str(out / "flavours.v")]
    command = (simulator + shlex.split(os.environ.get("SIM_GATE_FLAGS", "")) + ["+incdir+tb/checks"] + inputs
               + ["--top", Path(HARNESS[args.level]).stem, "--seed", "1", f"+chains={out / 'chains.txt'}"])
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
    for line in re.findall(r"^.*SCAN chain .*$", text, re.M):
        print("  " + line.strip())
    result = re.search(r"SCAN RESULT chains=(\d+) failed=(\d+) cycles=(\d+)", text)
    if not result:
        verdict(name, False, f"no result line (exit {status}), see {log}")
    failed = int(result[2])
    if status != 0 or failed or problems or int(result[1]) != count:
        verdict(name, False, f"{failed} of {count} chains failed the shift, {len(problems)} netlist faults, exit {status}")
    lengths = ", ".join(str(expected[chain][0]) for chain in range(count))
    verdict(name, True, f"{count} chains of {lengths} flops shift through in {result[3]} cycles")


if __name__ == "__main__":
    main()
