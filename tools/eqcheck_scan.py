#!/usr/bin/env python3
# Netlist against a scan-inserted netlist with eqcheck

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from eqcheck_run import BROKEN, FAULT, PASS, CheckError, log, module_span


def box_module(netlist, name):
    """Return an empty module with the ports of module NAME in NETLIST."""
    text = Path(netlist).read_text()
    start, end = module_span(text, name)
    module = text[start:end]
    header = module[:module.index(";") + 1]
    ports = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", module, re.M)
    if not ports:
        raise CheckError(f"module {name} in {netlist} declares no ports")
    lines = ["(* blackbox *)", re.sub(r"^\s*module\s+\\?", "module ", header)]
    lines += [f"  {port}" for port in ports]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to a scan-inserted netlist with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="the scan-inserted netlist")
    parser.add_argument("--netlist", required=True, help="the netlist under test")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, macros last")
    parser.add_argument("--job", required=True, help="the level's job settings")
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a block kept as a box, with its ports taken from its own netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--prover", default="eqcheck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=3600, help="seconds for the proof")
    args = parser.parse_args()

    started = time.time()
    try:
        verdict = run(args)
    except CheckError as error:
        log(f"cannot run: {error}")
        verdict = BROKEN
    log(f"{time.time() - started:.0f} s")
    print(f"equivalence {args.top} against its scan-inserted netlist: {'PASS' if verdict == PASS else 'FAIL'}",
          flush=True)
    return verdict


def run(args):
    boxes = [entry.split("=", 1) for entry in args.blackbox]
    for entry in boxes:
        if len(entry) != 2:
            raise CheckError(f"--blackbox takes MODULE=NETLIST, not {entry[0]}")
    for path in [args.golden, args.netlist, args.job, *args.lib, *[netlist for _, netlist in boxes]]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # both netlists as they are, scan ports included
    shutil.copyfile(args.golden, inputs / "golden.v")
    shutil.copyfile(args.netlist, inputs / "netlist.v")
    for name, source in (("golden", args.golden), ("netlist", args.netlist)):
        module_span((inputs / f"{name}.v").read_text(), args.top)
        log(f"{name}: {source}")

    # black boxes
    golden_files = ["in/golden.v"]
    netlist_files = ["in/netlist.v"]
    if boxes:
        (inputs / "boxes.v").write_text("".join(box_module(netlist, name) for name, netlist in boxes))
        golden_files.append("in/boxes.v")
        netlist_files.append("in/boxes.v")
        log(f"black boxes: {', '.join(name for name, _ in boxes)}")

    # job
    settings = Path(args.job).read_text().rstrip("\n")
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = [settings,
           f"verilog_design1_top: '{args.top}'",
           f"verilog_design2_top: '{args.top}'",
           "input_paths:",
           f"  - [{', '.join(repr(path) for path in golden_files)}]",
           f"  - [{', '.join(repr(path) for path in netlist_files)}]",
           f"liberty_files: [{libraries}]",
           f"threads: {args.threads}",
           f"budget_wall_s: {args.budget}",
           "report_json: report.json",
           "log_file: eqcheck.log"]
    (work / "job.yml").write_text("\n".join(job) + "\n")

    # prove
    log(f"proving {args.netlist} against {args.golden}, {args.threads} threads, log in {work / 'run.log'}")
    with open(work / "run.log", "w") as log_file:
        try:
            process = subprocess.Popen([args.prover, "--config", "job.yml"], cwd=work, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except FileNotFoundError:
            raise CheckError(f"{args.prover} is not on the PATH")
        verdict_line = ""
        for line in process.stdout:
            log_file.write(line)
            text = line.rstrip()
            if "search is at work" in text:
                print(f"  {text}", flush=True)
            elif re.search(r"Verdict:|diagnosis:|Found difference|error|compare points|registers", text, re.I):
                print(f"  {text[text.find('[eqcheck]') + 10 if '[eqcheck]' in text else 0:][:400]}", flush=True)
            if "Verdict:" in text:
                verdict_line = text
        status = process.wait()
    if status == 0 and "EQUIVALENT (exit 0)" in verdict_line:
        log(f"{args.top} is equivalent to its scan-inserted netlist")
        return PASS
    if status == 1:
        log(f"{args.top} differs from its scan-inserted netlist, see {work / 'eqcheck.log'}")
        return FAULT
    meaning = {2: "no answer", 3: "the netlist was refused", 4: "the job, a library or the golden netlist was refused",
               5: "the tool could not run"}.get(status, "an unexpected end")
    raise CheckError(f"eqcheck exited with {status} ({meaning})")


if __name__ == "__main__":
    sys.exit(main())
