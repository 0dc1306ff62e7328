#!/usr/bin/env python3
# Differing points of an eqcheck report

import argparse
import json
import re
import sys
from pathlib import Path

AS_EXPECTED, OTHER, BROKEN = 0, 1, 2


def log(message):
    print(f"differences: {message}", flush=True)


def main():
    parser = argparse.ArgumentParser(
        description="Pass when an eqcheck report refutes equivalence at the expected points alone.")
    parser.add_argument("report", help="report.json of the proof")
    parser.add_argument("--expect", nargs="+", required=True, metavar="PATTERN",
                        help="golden point names, regular expressions")
    args = parser.parse_args()

    # read the report
    path = Path(args.report)
    if not path.is_file():
        log(f"cannot run: {path} is missing")
        return BROKEN
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        comparison = report["comparison"]
        differences = comparison["differences"]
        kind = comparison["difference_kind"]
    except (ValueError, KeyError, TypeError) as error:
        log(f"cannot run: {path} has no verdict or differences ({error})")
        return BROKEN
    log(f"verdict {verdict}, {comparison.get('differences_found', len(differences))} found, kind {kind or 'none'}")

    # check the verdict
    if verdict != "NOT-EQUIVALENT" or kind != "refuted":
        log("the proof refuted nothing")
        return OTHER
    if not differences:
        log("the report lists no differing point")
        return OTHER

    # check each point
    unexpected = 0
    for difference in differences:
        golden = difference.get("golden", "")
        candidate = difference.get("candidate", "")
        expected = any(re.fullmatch(pattern, golden) for pattern in args.expect)
        unexpected += not expected
        frames = difference.get("frames", "?")
        log(f"{golden} (candidate {candidate}) after {frames} frames: {'expected' if expected else 'NOT EXPECTED'}")
    if unexpected:
        log(f"{unexpected} of {len(differences)} points lie outside {' '.join(args.expect)}")
        return OTHER
    log(f"every point lies in {' '.join(args.expect)}")
    return AS_EXPECTED


if __name__ == "__main__":
    sys.exit(main())
