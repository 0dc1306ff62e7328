#!/usr/bin/env python3
# Netlist against RTL with eqcheck

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PASS, FAULT, BROKEN = 0, 1, 2


class CheckError(Exception):
    """The check cannot run on its inputs."""


def log(message):
    print(f"equivalence: {message}", flush=True)


def run_logged(command, log_path, cwd=None, timeout=None):
    with open(log_path, "w") as log_file:
        try:
            result = subprocess.run(command, stdout=log_file, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not on the PATH")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran past {timeout} s, see {log_path}")
    return result.returncode


def module_span(text, name):
    match = re.search(rf"^\s*module\s+\\?{re.escape(name)}\b", text, re.M)
    if not match:
        raise CheckError(f"the netlist has no module {name}")
    end = text.find("endmodule", match.end())
    if end < 0:
        raise CheckError(f"module {name} has no end")
    return match.start(), end


def box_width(boxes, module, port):
    """Return the width of PORT of black box MODULE in the reference's box file."""
    match = re.search(rf"module\s+{re.escape(module)}\s*\(.*?endmodule", boxes, re.S)
    if not match:
        raise CheckError(f"the reference has no black box {module}")
    declaration = re.search(rf"input\s+(?:\[(\d+):(\d+)\]\s+)?{re.escape(port)}\s*;", match.group(0))
    if not declaration:
        raise CheckError(f"black box {module} has no input {port}")
    if declaration.group(1) is None:
        return 1
    return abs(int(declaration.group(1)) - int(declaration.group(2))) + 1


def strip_scan(source, target, top, scan_out, scan_in, blackboxes, boxes):
    """Copy the netlist without its scan outputs and with the blocks' scan inputs tied low, as in the RTL."""
    text = Path(source).read_text()
    start, end = module_span(text, top)
    module = text[start:end]
    header_end = module.index(";")
    header, body = module[:header_end], module[header_end:]
    header, removed = re.subn(rf",\s*\\?{scan_out}\b(?=\s*[,)])|\\?{scan_out}\s*,\s*", "", header, count=1)
    body = re.sub(rf"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?{scan_out}\s*;",
                  lambda m: f"{m.group(1)}wire {m.group(2) or ''}{scan_out};", body, count=1, flags=re.M)
    tied = 0
    for box in blackboxes:
        width = box_width(boxes, box, scan_in)
        pattern = re.compile(rf"(^\s*\\?{re.escape(box)}\s+\S+\s*\()(.*?)(\)\s*;)", re.M | re.S)

        def tie(match):
            nonlocal tied
            pins = re.sub(rf"\.{scan_in}\s*\((?:[^()]|\([^()]*\))*\)", f".{scan_in}({{{width}{{1'b0}}}})",
                          match.group(2), count=1)
            tied += pins != match.group(2)
            return match.group(1) + pins + match.group(3)

        body = pattern.sub(tie, body)
    Path(target).write_text(text[:start] + header + body + text[end:])
    return removed, tied


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, macros last")
    parser.add_argument("--job", required=True, help="the level's job settings")
    parser.add_argument("--hints", help="synthesis stages folder")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--work", required=True)
    parser.add_argument("--synthesis", default="gatesyn", help="the synthesis executable, which writes the reference")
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
    print(f"equivalence {args.top}: {'PASS' if verdict == PASS else 'FAIL'}", flush=True)
    return verdict


def run(args):
    for path in [args.netlist, args.job, *args.rtl, *args.lib]:
        if not Path(path).is_file():
            raise CheckError(f"missing file {path}")
    if args.hints and not Path(args.hints).is_dir():
        raise CheckError(f"missing hints folder {args.hints}")

    # eqcheck refuses paths through links and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # reference
    log(f"writing the reference of {args.top} from {len(args.rtl)} RTL files")
    command = [args.synthesis, "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
               "--findings", str(inputs / "findings.txt"), "--remove-port", args.scan_out]
    for lib in args.lib:
        command += ["--lib", os.path.realpath(lib)]
    for box in args.blackbox:
        command += ["--blackbox", box]
    command += [os.path.realpath(path) for path in args.rtl]
    status = run_logged(command, work / "reference.log", timeout=900)
    if status != 0 or not (inputs / "ref.v").is_file():
        raise CheckError(f"the reference was not written (exit {status}), see {work / 'reference.log'}")
    findings = (inputs / "findings.txt").read_text().splitlines()
    kinds = sorted({line.split()[0] for line in findings if line.strip()})
    log(f"reference findings: {', '.join(kinds)}")
    if "stop" in kinds:
        raise CheckError("the reference writer stopped, see its findings")
    for line in findings:
        if line.split()[:1] in (["z"], ["latch"], ["async"], ["undriven"]):
            log(f"finding: {line}")

    # netlist without scan outputs
    boxes = (inputs / "ref.v.boxes").read_text() if (inputs / "ref.v.boxes").is_file() else ""
    removed, tied = strip_scan(args.netlist, inputs / "netlist.v", args.top, args.scan_out, args.scan_in,
                               args.blackbox, boxes)
    log(f"netlist copy: {args.scan_out} {'removed' if removed else 'absent'}, "
        f"{args.scan_in} of {tied} black boxes tied low")

    # job
    settings = Path(args.job).read_text().rstrip("\n")
    libraries = ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib)
    job = [settings,
           f"verilog_design1_top: '{args.top}'",
           f"verilog_design2_top: '{args.top}'",
           "input_paths:",
           "  - ['in/ref.v', 'in/ref.v.boxes']",
           "  - ['in/netlist.v', 'in/ref.v.boxes']",
           f"liberty_files: [{libraries}]",
           f"threads: {args.threads}",
           f"budget_wall_s: {args.budget}",
           "report_json: report.json",
           "log_file: eqcheck.log"]
    if args.hints:
        job.append(f"hints: ['{os.path.realpath(args.hints)}']")
    (work / "job.yml").write_text("\n".join(job) + "\n")

    # prove
    log(f"proving {args.netlist} against the RTL, {args.threads} threads, log in {work / 'run.log'}")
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
            elif re.search(r"Verdict:|diagnosis:|Found difference|error", text, re.I):
                print(f"  {text[text.find('[eqcheck]') + 10 if '[eqcheck]' in text else 0:][:400]}", flush=True)
            if "Verdict:" in text:
                verdict_line = text
        status = process.wait()
    if status == 0 and "EQUIVALENT (exit 0)" in verdict_line:
        log(f"{args.top} is equivalent to its RTL")
        return PASS
    if status == 1:
        log(f"{args.top} differs from its RTL, see {work / 'eqcheck.log'}")
        return FAULT
    meaning = {2: "no answer", 3: "the netlist was refused", 4: "the job, a library or the reference was refused",
               5: "the tool could not run"}.get(status, "an unexpected end")
    raise CheckError(f"eqcheck exited with {status} ({meaning})")


if __name__ == "__main__":
    sys.exit(main())
