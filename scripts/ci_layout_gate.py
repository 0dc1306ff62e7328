#!/usr/bin/env python3
# Routed layout gate

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# stage logs of the flow, in the order the flow writes them
STAGE_LOGS = ("2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
              "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized",
              "3_5_place_dp", "3_6_place_repair_timing", "4_1_cts", "5_1_grt", "5_2_route",
              "5_3_fillcell", "6_1_fill", "6_report")

WORST_SLACK = re.compile(r"^worst slack (max|min) (\S+)\s*$")
CORNER = re.compile(r"^corner (\S+)\s*$")
GROUP_ROW = re.compile(r"^(\S.*?)\s+(-?\d+(?:\.\d+)?|INF|-INF)\s*$")
ROUTER = re.compile(r"^routing: (\d+) violations left by the router\s*$")
ROUTER_PASS = re.compile(r"Number of violations = (\d+)")


class Gate:
    def __init__(self, level, revision, pending_path):
        self.names = (level, f"{level}-{revision}")
        self.pending_path = pending_path
        self.pending = read_pending(pending_path)
        self.failed = 0

    def listed(self, check):
        for key in self.pending:
            parts = key.split(":")
            if len(parts) < 2 or parts[1] != check:
                continue
            if any(fnmatch.fnmatchcase(name, parts[0]) for name in self.names):
                return key
        return None

    def judge(self, label, ok, detail, check=None):
        if ok:
            print(f"gate: PASS  {label}: {detail}", flush=True)
            return
        key = self.listed(check) if check else None
        if key:
            print(f"gate: OPEN  {label}: {detail}, listed in {self.pending_path} as {key}", flush=True)
            return
        print(f"gate: FAIL  {label}: {detail}", flush=True)
        self.failed += 1


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.append(words[0])
    return keys


def slack_value(text):
    if text in ("INF", "-INF"):
        return float(text.replace("INF", "inf"))
    return float(text)


def read_report(path):
    worst = {}
    corners = {}
    violations = None
    corner = None
    for line in path.read_text(errors="replace").splitlines():
        match = WORST_SLACK.match(line)
        if match:
            worst[match.group(1)] = slack_value(match.group(2))
            corner = None
            continue
        match = CORNER.match(line)
        if match:
            corner = match.group(1)
            corners[corner] = []
            continue
        match = ROUTER.match(line)
        if match:
            violations = int(match.group(1))
            corner = None
            continue

        # Read the group table that follows each corner line, up to the
        # first blank line after its rows.
        if corner is None:
            continue
        match = GROUP_ROW.match(line)
        if match and match.group(1) != "Group":
            corners[corner].append((match.group(1), slack_value(match.group(2))))
        elif not line.strip() and corners[corner]:
            corner = None
    return worst, corners, violations


def check_stage_logs(gate, folder, router_count, report_time):
    # Scan the stage logs for errors and the router's last count
    for stage in STAGE_LOGS:
        path = folder / f"{stage}.log"
        if not path.exists():
            continue
        if report_time is not None and path.stat().st_mtime > report_time:
            gate.judge(f"stage log {stage}", False, "written after the final report, which is then stale")
        text = path.read_text(errors="replace")
        errors = [line for line in text.splitlines() if line.startswith("[ERROR")]
        if "Design has unrouted nets" in text:
            errors.append("Design has unrouted nets")
        gate.judge(f"stage log {stage}", not errors, errors[0] if errors else "no error")
        if stage == "5_2_route":
            counts = ROUTER_PASS.findall(text)
            if not counts:
                gate.judge("router's last pass", False, f"no violation count in {path}")
            elif router_count is not None:
                last = int(counts[-1])
                gate.judge("router's last pass", last == router_count,
                           f"{last} violations, the final report reads {router_count}")

    if not (folder / "5_2_route.log").exists():
        gate.judge("stage log 5_2_route", False, f"missing in {folder}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="configuration name, such as rast_lane")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--report", required=True, type=Path, help="the flow's final report log")
    parser.add_argument("--logs", type=Path, help="folder of the flow's stage logs")
    parser.add_argument("--database", type=Path, help="routed database that the report must not predate")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    gate = Gate(args.level, args.revision, args.pending)
    print(f"gate: {args.level}-{args.revision} from {args.report}", flush=True)

    # Check that the report is there and current
    if not args.report.exists():
        gate.judge("final report", False, f"{args.report} is missing")
        return finish(gate)
    if args.database:
        if not args.database.exists():
            gate.judge("routed database", False, f"{args.database} is missing")
        elif args.report.stat().st_mtime < args.database.stat().st_mtime:
            gate.judge("final report", False, f"older than {args.database}")

    # Judge slack, overall and at each corner
    worst, corners, violations = read_report(args.report)
    for kind, label in (("max", "worst setup slack"), ("min", "worst hold slack")):
        if kind not in worst:
            gate.judge(label, False, "not found in the report")
        else:
            gate.judge(label, worst[kind] >= 0, f"{worst[kind]:g} ps", "slack")
    if not corners or not all(corners.values()):
        gate.judge("slack at each corner", False, "no corner table in the report")
    for corner, rows in sorted(corners.items()):
        if rows:
            group, slack = min(rows, key=lambda row: row[1])
            gate.judge(f"worst slack at corner {corner}", slack >= 0, f"{slack:g} ps ({group})", "slack")

    # Judge the router's violations
    if violations is None:
        gate.judge("router violations", False, "no routing line in the report")
    else:
        gate.judge("router violations", violations == 0, str(violations), "routing")

    # A stage run again after the report makes the report stale, which only
    # matters for a real flow run, so the check goes with --database.
    if args.logs:
        report_time = args.report.stat().st_mtime if args.database else None
        check_stage_logs(gate, args.logs, violations, report_time)
    return finish(gate)


def finish(gate):
    if gate.failed:
        print(f"gate: FAIL, {gate.failed} failed", flush=True)
        return 1
    print("gate: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
