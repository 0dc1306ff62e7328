#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

PASS, FAULT, BROKEN = 0, 1, 2

# Cells that a chain may pass through: input pin, output pin, inverts, kind.
# Scan flops are counted, buffers and inverters are wire, latches are lockups.
CHAIN_CELLS = [
    (re.compile(r"^SDF"), "SI", "QN", True, "flop"),
    (re.compile(r"^(BUF|HB\d)"), "A", "Y", False, "wire"),
    (re.compile(r"^(CK)?INV"), "A", "Y", True, "wire"),
    (re.compile(r"^(DLL|DHL)"), "D", "Q", False, "latch"),
]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    """The check cannot run on its inputs."""


def log(message):
    print(f"scan shift: {message}", flush=True)


# Netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text, path):
        self.items = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = " ".join(self.items[max(0, self.position - 8):self.position + 4])
            raise CheckError(f"{self.path}: cannot parse near '{context}' (expected {expected})")
        self.position += 1
        return token


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    msb = int(tokens.take())
    tokens.take(":")
    lsb = int(tokens.take())
    tokens.take("]")
    return msb, lsb


def read_net(tokens, module):
    """Return the bits of one connection, most significant first."""
    token = tokens.peek()
    if token == "{":
        tokens.take("{")
        bits = []
        while tokens.peek() != "}":
            bits.extend(read_net(tokens, module))
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take("}")
        return bits
    if "'" in token:
        tokens.take()
        size, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            binary = digits
        elif base == "h":
            binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
        else:
            binary = format(int(digits), "b")
        binary = binary.rjust(width, "0")[-width:]
        return [f"1'b{bit}" for bit in binary]
    name = plain(tokens.take())
    if tokens.peek() == "[":
        tokens.take("[")
        first = int(tokens.take())
        if tokens.peek() == ":":
            tokens.take(":")
            last = int(tokens.take())
            tokens.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        tokens.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def read_netlist(path):
    """Read a structural netlist into its modules."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    tokens = Tokens(text, path)
    modules = {}
    while tokens.peek() is not None:
        token = tokens.take()
        if token.startswith("`"):
            continue
        if token != "module":
            raise CheckError(f"{path}: unexpected '{token}' outside a module")
        module = Module(plain(tokens.take()))
        modules[module.name] = module

        # port list
        if tokens.peek() == "(":
            tokens.take("(")
            while tokens.peek() != ")":
                tokens.take()
            tokens.take(")")
        tokens.take(";")

        while tokens.peek() != "endmodule":
            keyword = tokens.take()
            if keyword in ("input", "output", "inout", "wire"):
                span = read_range(tokens)
                while True:
                    name = plain(tokens.take())
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
                    if tokens.peek() != ",":
                        break
                    tokens.take(",")
                tokens.take(";")
            elif keyword == "assign":
                target = read_net(tokens, module)
                tokens.take("=")
                source = read_net(tokens, module)
                tokens.take(";")
                if len(target) == len(source):
                    module.assigns.extend(zip(source, target))
            else:
                master = plain(keyword)
                if tokens.peek() == "#":
                    tokens.take("#")
                    tokens.take("(")
                    depth = 1
                    while depth:
                        token = tokens.take()
                        depth += {"(": 1, ")": -1}.get(token, 0)
                name = plain(tokens.take())
                tokens.take("(")
                pins = {}
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = plain(tokens.take())
                    tokens.take("(")
                    pins[pin] = read_net(tokens, module) if tokens.peek() != ")" else []
                    tokens.take(")")
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances.append((master, name, pins))
        tokens.take("endmodule")
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


# Chain tracing

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.latches = 0
        self.blocks = []
        self.error = None
        self.length = 0
        self.inverted = False


class Tracer:
    def __init__(self, module, blocks, scan_in, scan_out):
        self.module = module
        self.blocks = blocks
        self.scan_out_bits = set(module.bits(scan_out))
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.loads = {}
        for number, (master, name, pins) in enumerate(module.instances):
            for pin, kind in self.chain_inputs(master, pins):
                for position, net in enumerate(pins[pin]):
                    self.loads.setdefault(net, []).append((number, pin, position, kind))
        for number, (source, target) in enumerate(module.assigns):
            self.loads.setdefault(source, []).append((-1 - number, "assign", 0, "assign"))

    def chain_inputs(self, master, pins):
        if master in self.blocks:
            return [(self.scan_in, "block")] if self.scan_in in pins else []
        for pattern, in_pin, _, _, kind in CHAIN_CELLS:
            if pattern.match(master) and in_pin in pins:
                return [(in_pin, kind)]
        return []

    def pin_bit(self, master, pin, position, pins):
        """Return the bit index of a block pin from its place in the connection."""
        width = len(pins[pin])
        block = self.blocks[master]
        msb, lsb = block.ranges.get(pin, (width - 1, 0))
        return msb - position if msb >= lsb else msb + position

    def reach(self, net):
        """Follow NET through buffers and inverters to the chain elements it feeds."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_out_bits:
                found.append(("port", net, inversions))
            for number, pin, position, kind in self.loads.get(net, []):
                if kind == "assign":
                    stack.append((self.module.assigns[-1 - number][1], inversions))
                    continue
                master, name, pins = self.module.instances[number]
                if kind == "wire":
                    for pattern, in_pin, out_pin, inverts, _ in CHAIN_CELLS:
                        if pattern.match(master):
                            for output in pins.get(out_pin, []):
                                stack.append((output, inversions + inverts))
                            break
                else:
                    found.append((kind, number, inversions, pin, position))
        return found

    def trace(self, index):
        chain = Chain(index)
        start = f"{self.scan_in}[{index}]" if self.scan_in in self.module.ranges else self.scan_in
        end = f"{self.scan_out}[{index}]" if self.scan_out in self.module.ranges else self.scan_out
        net = start
        visited = set()
        while True:
            found = self.reach(net)
            if not found:
                chain.error = f"broken after {len(chain.flops)} flops: net {net} feeds no scan element"
                return chain
            if len(found) > 1:
                chain.error = f"forks after {len(chain.flops)} flops: net {net} feeds {len(found)} scan elements"
                return chain
            kind, target, inversions, *rest = found[0]
            chain.inversions += inversions
            if kind == "port":
                if target != end:
                    chain.error = f"ends on {target} instead of {end}"
                return chain
            if target in visited:
                chain.error = f"loops back to {self.module.instances[target][1]}"
                return chain
            visited.add(target)
            master, name, pins = self.module.instances[target]
            if kind == "block":
                pin, position = rest
                bit = self.pin_bit(master, pin, position, pins)
                chain.blocks.append((name, master, bit))
                outputs = pins.get(self.scan_out, [])
                width = len(outputs)
                msb, lsb = self.blocks[master].ranges.get(self.scan_out, (width - 1, 0))
                offset = msb - bit if msb >= lsb else bit - msb
                if not 0 <= offset < width:
                    chain.error = f"{name} has no {self.scan_out}[{bit}]"
                    return chain
                net = outputs[offset]
                continue
            for pattern, _, out_pin, inverts, _ in CHAIN_CELLS:
                if pattern.match(master):
                    break
            if kind == "flop":
                chain.flops.append(name)
            else:
                chain.latches += 1
            chain.inversions += inverts
            outputs = pins.get(out_pin, [])
            if not outputs:
                chain.error = f"{name} has no {out_pin} connection"
                return chain
            net = outputs[0]


def scan_flops(module):
    return [name for master, name, _ in module.instances if CHAIN_CELLS[0][0].match(master)]


def trace_level(module, blocks, scan_in, scan_out, expected_chains, block_chains):
    """Trace every chain of MODULE, counting the chains of its blocks in."""
    tracer = Tracer(module, blocks, scan_in, scan_out)
    width = len(module.bits(scan_in))
    if width != expected_chains or len(module.bits(scan_out)) != expected_chains:
        raise CheckError(f"{module.name} has {width} {scan_in} bits, expected {expected_chains}")
    chains = [tracer.trace(index) for index in range(expected_chains)]
    problems = []

    # add the blocks' chains
    used_blocks = {}
    for chain in chains:
        chain.length = len(chain.flops)
        for position, (name, master, bit) in enumerate(chain.blocks):
            key = (name, bit)
            used_blocks[key] = used_blocks.get(key, 0) + 1
            inner = block_chains[master][bit]
            if inner.error:
                chain.error = chain.error or f"passes {name} chain {bit}, which is broken"
            chain.length += inner.length
            chain.inversions += inner.inversions
        chain.inverted = chain.inversions % 2 == 1
        lockups_needed = max(0, len(chain.blocks) - 1)
        if chain.latches < lockups_needed and not chain.error:
            chain.error = f"passes {len(chain.blocks)} blocks with only {chain.latches} lockup latches"

    # every scan flop on exactly one chain
    on_chains = {}
    for chain in chains:
        for name in chain.flops:
            on_chains[name] = on_chains.get(name, 0) + 1
    # Spare flops stay off the chains until a change puts them to use.
    all_flops = [name for name in scan_flops(module) if not name.startswith("spare_")]
    spares = len(scan_flops(module)) - len(all_flops)
    if spares:
        print(f"scan shift: {spares} spare flops of {module.name} left off the chains", flush=True)
    missing = [name for name in all_flops if name not in on_chains]
    twice = [name for name, count in on_chains.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} of {len(all_flops)} scan flops of {module.name} are on no chain, "
                        f"such as {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops of {module.name} are on several chains")

    # every chain of every block passed exactly once
    for master, name, pins in module.instances:
        if master in blocks:
            for bit in range(len(block_chains[master])):
                count = used_blocks.get((name, bit), 0)
                if count != 1:
                    problems.append(f"{name} chain {bit} is passed {count} times")
    return chains, problems


# Simulation set-up

def cell_library(kit_dir, masters, out_dir):
    """Write the kit's cell models for every threshold flavour that MASTERS use."""
    kit = Path(kit_dir)
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"cell models missing: {source}")
    flavours = {FLAVOUR.search(master).group(1) for master in masters if FLAVOUR.search(master)}
    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    files = []
    defined = set()

    # Rename the RVT models for the other flavours, since the kit ships only RVT.
    for flavour in sorted(flavours):
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = out / f"{source.stem}_{flavour}.v"
            target.write_text(text)
            files.append(str(target))
            defined.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    return files, defined


def check_models(modules, top, defined, blocks):
    used = {master for module in modules for master, _, _ in module.instances}
    missing = sorted(used - defined - set(blocks) - {top})
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing[:8])}")


def write_wrapper(path, module, clocks, scan_enable, scan_in, scan_out, holds, chains):
    lines = [f"// Scan shift wrapper of {module.name}", "",
             "module scan_shift_dut (",
             "  input  logic shift_clock,",
             f"  input  logic [{chains - 1}:0] chain_in,",
             f"  output logic [{chains - 1}:0] chain_out",
             ");", "", f"  {module.name} dut ("]
    connections = []
    for name, direction in module.ports.items():
        if name in clocks:
            value = "shift_clock"
        elif name == scan_enable:
            value = "1'b1"
        elif name == scan_in:
            value = "chain_in"
        elif name == scan_out:
            value = "chain_out"
        elif name in holds:
            value = f"'{holds[name]}" if name in module.ranges else f"1'b{holds[name]}"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_setup(path, chains, cycles):
    Path(path).write_text(
        "// Scan shift settings\n\n"
        "package scan_shift_setup;\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int CYCLES = {cycles};\n"
        "endpackage\n")


def simulate(command, log_path, timeout, progress):
    """Run COMMAND, keep its output, and return its exit code and lines."""
    lines = []
    started = time.time()
    with open(log_path, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       text=True, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start the simulator ({command[0]}): {error.strerror}")
        timer = threading.Timer(timeout, lambda: os.killpg(process.pid, signal.SIGKILL))
        timer.start()
        try:
            for line in process.stdout:
                log_file.write(line)
                line = line.rstrip("\n")
                lines.append(line)
                if progress(line):
                    print(f"  {line}  ({time.time() - started:.0f} s)", flush=True)
            process.wait()
        finally:
            timer.cancel()
    if time.time() - started >= timeout:
        raise CheckError(f"the simulation ran past its time-out of {timeout} s, see {log_path}")
    return process.returncode, lines


# Pattern arrival

def measure(sent, seen, least_compared):
    """Return the cycles after which SENT arrives in SEEN, and whether inverted."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for lag in range(0, len(sent) - least_compared + 1):
        arrived = seen[lag:]
        if arrived == sent[:len(sent) - lag]:
            return lag, False
        if arrived == flipped[:len(sent) - lag]:
            return lag, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist of the level under test")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's own netlist, simulated in place")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--clock", action="append", required=True, help="clock input, driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE",
                        help="input held at a value (other inputs are held at 0)")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top module")
    parser.add_argument("--work", required=True, help="folder for the generated files and the log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    started = time.time()
    try:
        verdict = run(args)
    except CheckError as error:
        log(f"cannot run: {error}")
        verdict = BROKEN
    log(f"{time.time() - started:.0f} s")
    print(f"scan shift {args.top}: {'PASS' if verdict == PASS else 'FAIL'}", flush=True)
    return verdict


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # read the netlists
    log(f"reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    blocks = {}
    block_files = []
    for entry in args.block:
        name, _, path = entry.partition("=")
        log(f"reading {path}")
        block_modules = read_netlist(path)
        if name not in block_modules:
            raise CheckError(f"{path} has no module {name}")
        blocks[name] = block_modules[name]
        block_files.append(path)
    unknown = [master for master, _, _ in top.instances if master in modules and master != args.top]
    if unknown:
        raise CheckError(f"{args.netlist} is hierarchical ({unknown[0]}); give a flat netlist")

    # trace the chains
    block_chains = {}
    for name, block in blocks.items():
        width = len(block.bits(args.scan_in))
        chains, problems = trace_level(block, {}, args.scan_in, args.scan_out, width, {})
        for problem in problems:
            log(f"{name}: {problem}")
        block_chains[name] = chains
        log(f"{name}: {width} chains traced, " + ", ".join(str(chain.length) for chain in chains) + " flops")
    chains, problems = trace_level(top, blocks, args.scan_in, args.scan_out, args.chains, block_chains)
    for problem in problems:
        log(problem)
    for chain in chains:
        passes = f", through {len(chain.blocks)} blocks and {chain.latches} lockup latches" if chain.blocks else ""
        state = f"  {chain.error}" if chain.error else ""
        log(f"chain {chain.index}: {len(chain.flops)} own flops{passes}, {chain.length} in all{state}")

    # set up the simulation
    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if name not in top.ports:
            raise CheckError(f"{args.top} has no port {name}")
        holds[name] = value
    for clock in args.clock:
        if clock not in top.ports:
            raise CheckError(f"{args.top} has no clock port {clock}")
    for port in (args.scan_enable, args.scan_in, args.scan_out):
        if port not in top.ports:
            raise CheckError(f"{args.top} has no port {port}")
    masters = {master for module in [top, *blocks.values()] for master, _, _ in module.instances}
    cells, defined = cell_library(args.cell_models, masters, work / "cells")
    for model in args.model:
        if not Path(model).is_file():
            raise CheckError(f"macro model missing: {model}")
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    check_models([top, *blocks.values()], args.top, defined, blocks)
    if not Path(args.testbench).is_file():
        raise CheckError(f"testbench missing: {args.testbench}")

    longest = max([chain.length for chain in chains] + [1])
    least_compared = 200
    cycles = longest + least_compared + 16
    write_wrapper(work / "scan_shift_dut.sv", top, args.clock, args.scan_enable, args.scan_in, args.scan_out,
                  holds, args.chains)
    write_setup(work / "scan_shift_setup.sv", args.chains, cycles)
    files = cells + [str(Path(model).resolve()) for model in args.model] + \
        [str(Path(path).resolve()) for path in block_files] + [str(Path(args.netlist).resolve())] + \
        [str(work / "scan_shift_setup.sv"), str(work / "scan_shift_dut.sv"), str(Path(args.testbench).resolve())]
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    # shift
    command = [word.format(files=file_list, top="scan_shift_tb") for word in shlex.split(args.simulator)]
    log(f"shifting {cycles} cycles with scan_en high, log in {work / 'simulation.log'}")
    status, lines = simulate(command, work / "simulation.log", args.timeout,
                             lambda line: line.startswith("scan_shift_tb:"))
    if "scan_shift_tb: done" not in lines:
        tail = [line for line in lines if line and not line.startswith("shift ")][-5:]
        for line in tail:
            print(f"  {line}")
        raise CheckError(f"the simulation ended with exit code {status} before the testbench was done")
    if status != 0:
        raise CheckError(f"the simulator exited with {status}, see {work / 'simulation.log'}")

    # collect what went in and came out of each chain
    sent = [[] for _ in range(args.chains)]
    seen = [[] for _ in range(args.chains)]
    for line in lines:
        if not line.startswith("shift "):
            continue
        fields = line.split()
        if len(fields) != 4 or len(fields[2]) != args.chains or len(fields[3]) != args.chains:
            raise CheckError(f"cannot read the testbench line '{line}'")
        for index in range(args.chains):
            sent[index].append(fields[2][args.chains - 1 - index])
            seen[index].append(fields[3][args.chains - 1 - index].lower())
    if len(sent[0]) != cycles:
        raise CheckError(f"the testbench logged {len(sent[0])} of {cycles} cycles")

    # judge every chain
    failures = len(problems)
    notes = []
    print(f"{'chain':>5} {'expected':>9} {'measured':>9} {'inverted':>9}  result")
    for chain in chains:
        sent_bits = "".join(sent[chain.index])
        seen_bits = "".join(seen[chain.index])
        lag, inverted = measure(sent_bits, seen_bits, least_compared)
        ok = chain.error is None and lag == chain.length and inverted == chain.inverted
        measured = "none" if lag is None else str(lag)
        inversion = "-" if lag is None else "yes" if inverted else "no"
        expected = "-" if chain.error else str(chain.length)
        print(f"{chain.index:>5} {expected:>9} {measured:>9} {inversion:>9}  {'pass' if ok else 'FAIL'}")
        if ok:
            continue
        failures += 1
        if chain.error:
            notes.append(f"chain {chain.index} {chain.error}")
        elif lag is None:
            notes.append(f"chain {chain.index}: the pattern never arrives at {args.scan_out}[{chain.index}]")
        else:
            notes.append(f"chain {chain.index}: expected {chain.length} cycles, "
                         f"{'inverted' if chain.inverted else 'not inverted'}")
    for note in notes:
        log(note)
    log(f"{len(chains) - sum(1 for chain in chains if chain.error)} of {len(chains)} chains traced, "
        f"{failures} faults")
    return PASS if failures == 0 else FAULT


if __name__ == "__main__":
    sys.exit(main())
