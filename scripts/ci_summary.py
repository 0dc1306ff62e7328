#!/usr/bin/env python3
# CI summary

import argparse
import json
import sys
import time
from pathlib import Path


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    return f"{minutes}m{seconds:02d}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("steps", nargs="+")
    parser.add_argument("--since", type=float, help="start of the run, in seconds since the epoch")
    args = parser.parse_args()

    # Collect each step's result
    folder = Path(args.folder)
    passed = 0
    failed = 0
    rows = []
    for step in args.steps:
        path = folder / f"{step}.result"
        if path.exists():
            result = json.loads(path.read_text())
        else:
            result = {"status": "failed", "seconds": 0.0, "reason": "no result: the step did not run"}
        if result["status"] == "passed":
            passed += 1
        else:
            failed += 1
        rows.append((step, result))

    # Print the table
    width = max(len(step) for step in args.steps)
    print(f"ci: results in {folder}")
    for step, result in rows:
        line = f"ci:   {step:<{width}}  {result['status']:<6}  {duration(result['seconds']):>7}"
        if result["reason"]:
            line += f"  {result['reason']}"
        print(line)
    if args.since:
        print(f"ci: wall time {duration(time.time() - args.since)}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
