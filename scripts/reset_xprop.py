#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import re
import shlex
import sys
import time
from pathlib import Path

from scan_shift import BROKEN, FAULT, PASS, CheckError, cell_library, check_models, read_netlist, simulate

SUMMARY = re.compile(r"checked (\d+) cycles, (\d+) with an unknown control output")


def main():
    parser = argparse.ArgumentParser(description="Run a reset testbench in four states and judge its outputs.")
    parser.add_argument("--name", required=True, help="name of the run in the report")
    parser.add_argument("--testbench", required=True)
    parser.add_argument("--bench-top", required=True, help="top module of the testbench")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL files, in compile order")
    parser.add_argument("--netlist", help="netlist of the level, in place of the RTL")
    parser.add_argument("--top", help="module of the level in the netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block's own netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cell-models", help="folder of the kit's RVT cell models, for a netlist")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    started = time.time()
    try:
        verdict = run(args)
    except CheckError as error:
        print(f"reset {args.name}: cannot run: {error}")
        verdict = BROKEN
    print(f"reset {args.name}: {time.time() - started:.0f} s")
    print(f"reset {args.name}: {'PASS' if verdict == PASS else 'FAIL'}", flush=True)
    return verdict


def run(args):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.testbench, *args.rtl, *args.model]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")

    # gather the design
    files = [str(Path(path).resolve()) for path in args.model + args.rtl]
    if args.netlist:
        if not args.cell_models or not args.top:
            raise CheckError("a netlist run needs --top and --cell-models")
        print(f"reset {args.name}: reading {args.netlist}", flush=True)
        modules = [read_netlist(args.netlist).get(args.top)]
        if modules[0] is None:
            raise CheckError(f"{args.netlist} has no module {args.top}")
        block_files = []
        blocks = []
        for entry in args.block:
            name, _, path = entry.partition("=")
            block = read_netlist(path).get(name)
            if block is None:
                raise CheckError(f"{path} has no module {name}")
            modules.append(block)
            blocks.append(name)
            block_files.append(str(Path(path).resolve()))
        masters = {master for module in modules for master, _, _ in module.instances}
        cells, defined = cell_library(args.cell_models, masters, work / "cells")
        for model in args.model:
            defined.update(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
        check_models(modules, args.top, defined, blocks)
        files = cells + files + block_files + [str(Path(args.netlist).resolve())]
    elif not args.rtl:
        raise CheckError("give the RTL files or a netlist")
    files.append(str(Path(args.testbench).resolve()))
    file_list = work / "files.f"
    file_list.write_text("\n".join(files) + "\n")

    # simulate
    command = [word.format(files=file_list, top=args.bench_top) for word in shlex.split(args.simulator)]
    log_path = work / "simulation.log"
    print(f"reset {args.name}: simulating {args.bench_top}, log in {log_path}", flush=True)
    status, lines = simulate(command, log_path, args.timeout,
                             lambda line: line.startswith(f"{args.bench_top}:") or "error" in line.lower())

    # judge
    done = f"{args.bench_top}: done" in lines
    summary = [SUMMARY.search(line) for line in lines if SUMMARY.search(line)]
    if not done or not summary:
        raise CheckError(f"the simulation ended with exit code {status} before the testbench was done")
    checked, unknown = int(summary[-1].group(1)), int(summary[-1].group(2))
    if checked == 0:
        raise CheckError("the testbench checked no cycle")
    if unknown:
        print(f"reset {args.name}: a control output was unknown in {unknown} of {checked} cycles")
        return FAULT
    if status != 0:
        raise CheckError(f"the simulator exited with {status}, see {log_path}")
    print(f"reset {args.name}: every control output known in all {checked} cycles")
    return PASS


if __name__ == "__main__":
    sys.exit(main())
