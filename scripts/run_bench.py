#!/usr/bin/env python3
# Testbench runs of a design file

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PASS = 0
FAIL = 1
BROKEN = 2

class BenchError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser(description="Run a design's testbench once for each of its runs.")
    parser.add_argument("--design", required=True, help="design file that names the RTL, the bench and its runs")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl-from", metavar="OLD=NEW",
                        help="read every RTL file whose path starts with OLD from NEW instead")
    parser.add_argument("--run", action="append", metavar="PLUSARGS",
                        help="a run to make in place of the design's own runs")
    parser.add_argument("--expect-mismatch", action="store_true",
                        help="pass only if every run fails with a mismatch line")
    parser.add_argument("--mismatch", default=r"\bexpected\b.*\bgot\b",
                        help="regular expression of a line that reports a mismatched value")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    args = parser.parse_args()

    started = time.time()
    try:
        verdict = run(args)
    except BenchError as error:
        print(f"bench {args.design}: cannot run: {error}", flush=True)
        verdict = BROKEN
    print(f"bench {args.design}: {time.time() - started:.0f} s", flush=True)
    return verdict


def read_design(args):
    try:
        design = json.loads(Path(args.design).read_text())
        bench = design["bench"]
        files = list(design["files"])
        bench_files = list(bench["files"])
        top = bench["top"]
        runs = args.run or list(bench["plusargs"])
        data = list(bench.get("data") or [])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise BenchError(f"{args.design} cannot be read: {error}")

    # Take the RTL from another folder
    if args.rtl_from:
        old, separator, new = args.rtl_from.partition("=")
        if not separator or not old:
            raise BenchError(f"--rtl-from {args.rtl_from} is not OLD=NEW")
        moved = [new + path[len(old):] if path.startswith(old) else path for path in files]
        if moved == files:
            raise BenchError(f"no RTL file of {args.design} starts with {old}")
        files = moved

    for path in files + bench_files:
        if not Path(path).is_file():
            raise BenchError(f"missing file {path}")
    for path in data:
        if not Path(path).is_dir():
            raise BenchError(f"missing data folder {path}")
    if not runs:
        raise BenchError(f"{args.design} lists no run")
    return top, files + bench_files, runs


def run(args):
    top, files, runs = read_design(args)
    try:
        mismatch = re.compile(args.mismatch)
    except re.error as error:
        raise BenchError(f"--mismatch {args.mismatch}: {error}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / "files.f"
    file_list.write_text("".join(str(Path(path).resolve()) + "\n" for path in files))
    print(f"bench {args.design}: {top}, {len(files)} files, {len(runs)} runs", flush=True)

    passed = 0
    failed = 0
    broken = 0
    for plusargs in runs:
        # Name the run by its plusargs, leaving out paths
        name = ",".join(word.lstrip("+") for word in plusargs.split() if "/" not in word) or "run"
        log = work / (re.sub(r"[^\w.=,-]", "_", name) + ".log")
        command = shlex.split(args.simulator.format(files=file_list, top=top)) + plusargs.split()
        began = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output = result.stdout
            status = result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output = f"{error}\n"
            status = None
        log.write_text(output)
        seconds = time.time() - began

        # Judge the run by its exit status and its closing line
        lines = [line for line in output.splitlines() if line.strip()]
        bench_passed = (status == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
                        and not any("BENCH FAIL" in line for line in lines))
        mismatches = [line for line in lines if mismatch.search(line)]

        if status is None:
            verdict = "did not finish"
            broken += 1
        elif args.expect_mismatch and bench_passed:
            verdict = "PASS, but it must fail"
            failed += 1
        elif args.expect_mismatch and not mismatches:
            verdict = f"failed with no mismatched value (status {status})"
            broken += 1
        elif args.expect_mismatch:
            verdict = f"failed with {len(mismatches)} mismatch lines, as it must"
            passed += 1
        elif bench_passed:
            verdict = "PASS"
            passed += 1
        else:
            verdict = f"FAIL (status {status})"
            failed += 1
        print(f"bench {name}: {verdict}, {seconds:.1f} s, log {log}", flush=True)

        # Show why a run failed
        shown = [line for line in lines if "BENCH FAIL" in line or (args.expect_mismatch and mismatch.search(line))]
        if verdict != "PASS" and (shown or lines):
            for line in (shown or lines[-5:])[:40]:
                print(f"    {line}")

    print(f"{passed} passed, {failed + broken} failed", flush=True)
    if broken:
        return BROKEN
    return FAIL if failed else PASS


if __name__ == "__main__":
    sys.exit(main())
