#!/usr/bin/env python3
# CI step runner

import argparse
import json
import subprocess
import sys
import time
from pathlib import Path

PASSING_VERDICTS = ("PASS", "OPEN", "PARTIAL")
TAIL_LINES = 15


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    return f"{minutes}m{seconds:02d}s"


def read_result(folder, name):
    path = folder / f"{name}.result"
    if not path.exists():
        return None
    return json.loads(path.read_text())


def unmet_need(folder, need):
    step, _, needed_file = need.partition("=")
    result = read_result(folder, step)
    if result is None:
        return f"{step} did not run"
    if result["status"] == "passed":
        return None

    # A failed step may still have written what this one reads, for example
    # a placed DEF ahead of a check that failed inside the same target.
    if needed_file:
        path = Path(needed_file)
        if path.exists() and path.stat().st_mtime >= result["started"]:
            print(f"ci: {step} failed but wrote {needed_file}, which is used", flush=True)
            return None
    return f"{step} failed"


def judge_report(folder, started):
    report = Path(folder) / "report.json"
    if not report.exists():
        return f"no sign-off report in {folder}"
    if report.stat().st_mtime < started:
        return f"the sign-off report in {folder} is older than this run"
    verdict = json.loads(report.read_text()).get("verdict")
    if verdict not in PASSING_VERDICTS:
        return f"SIGNOFF {verdict}"
    print(f"ci: sign-off verdict {verdict} in {report}", flush=True)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="folder for the log and result")
    parser.add_argument("--needs", action="append", default=[], metavar="STEP[=FILE]")
    parser.add_argument("--report", help="sign-off output folder whose verdict decides")
    arguments = sys.argv[1:]
    if "--" not in arguments:
        parser.error("the command follows --")
    split = arguments.index("--")
    args = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    folder = Path(args.dir)
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / f"{args.name}.log"
    started = time.time()

    # Check the steps this one reads from
    reason = None
    for need in args.needs:
        reason = unmet_need(folder, need)
        if reason:
            reason = f"not run, because {reason}"
            log_path.write_text(reason + "\n")
            break

    # Run the command
    if reason is None:
        print(f"ci: {args.name} started at {time.strftime('%H:%M:%S')}: {' '.join(command)}", flush=True)
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n\n")
            log.flush()
            try:
                status = subprocess.run(command, stdin=subprocess.DEVNULL, stdout=log,
                                        stderr=subprocess.STDOUT, close_fds=False).returncode
            except OSError as error:
                log.write(f"{error}\n")
                status = 127
        if status != 0:
            reason = f"exit status {status}"
        if args.report:
            reason = judge_report(args.report, started) or reason

    # Record the result
    seconds = time.time() - started
    result = {"name": args.name, "status": "failed" if reason else "passed",
              "started": started, "seconds": seconds, "reason": reason or "",
              "log": str(log_path)}
    (folder / f"{args.name}.result").write_text(json.dumps(result, indent=1) + "\n")
    if reason is None:
        print(f"ci: {args.name} passed in {duration(seconds)}", flush=True)
        return 0

    print(f"ci: {args.name} FAILED in {duration(seconds)} ({reason}), log {log_path}:", flush=True)
    for line in log_path.read_text(errors="replace").splitlines()[-TAIL_LINES:]:
        print(f"ci:   {line}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
