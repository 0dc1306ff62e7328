#!/usr/bin/env python3
# Tile-rate bench runs

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCHES = {
    "lane": ("rast_lane_rate_tb", "tb/rast_lane_rate_tb.sv"),
    "top": ("rast_top_rate_tb", "tb/rast_top_rate_tb.sv"),
}
PERIODS = {"lane": "tile", "top": "tile column"}
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)\s*$")


# The tree's RTL with its package first, its SRAM model, then the bench
def source_files(source, bench):
    rtl = Path(source) / "rtl"
    package = rtl / "rast_pkg.sv"
    macro = rtl / "macros" / "fakeregfile_128x64.sv"
    for path in (package, macro):
        if not path.is_file():
            raise FileNotFoundError(f"{path} is missing")
    others = sorted(path for path in rtl.glob("*.sv") if path != package)
    return [package] + others + [macro, Path(BENCHES[bench][1])]


# Give the verdict and whether it counts as a pass
def judge(status, figures, lines, expect_slow, listed, unit):
    needed = ("tile_period_cycles", "tile_bound_cycles", "words_checked", "word_mismatches",
              "rate_misses", "other_failures")
    missing = [name for name in needed if name not in figures]
    if status is None:
        return "did not finish", False
    if missing:
        return f"no figure {', '.join(missing)} (status {status})", False
    above = figures["tile_period_cycles"] > figures["tile_bound_cycles"]
    slow = above or figures["rate_misses"] > 0
    rendered = figures["word_mismatches"] == 0 and figures["other_failures"] == 0
    passed = status == 0 and lines and lines[-1].strip() == "BENCH PASS"
    period = "%.1f cycles a %s against a bound of %.0f (%.1f%%)" % (
        figures["tile_period_cycles"], unit, figures["tile_bound_cycles"],
        100.0 * figures["tile_period_cycles"] / max(figures["tile_bound_cycles"], 1.0))

    # A listed miss that meets the rate is stale and must leave the list
    if listed:
        if slow and rendered and status != 0 and figures["words_checked"] > 0:
            return f"LISTED MISS, {period}, every word right", True
        if passed and not slow and rendered:
            return f"meets the rate at {period}, so its listing as a miss is stale", False
        counts = (figures["rate_misses"], figures["word_mismatches"], figures["other_failures"])
        return "fails otherwise (status %s, %.0f rate misses, %.0f words differ, %.0f other)" % (
            status, *counts), False
    if expect_slow:
        if above and rendered and status != 0:
            return "misses the rate with every word right, as it must", True
        if passed:
            return "PASS, but it must miss the rate", False
        counts = (figures["rate_misses"], figures["word_mismatches"], figures["other_failures"])
        return "fails otherwise (status %s, %.0f rate misses, %.0f words differ, %.0f other)" % (
            status, *counts), False
    if passed and not slow and rendered:
        return "PASS", True
    return f"FAIL (status {status})", False


def main():
    parser = argparse.ArgumentParser(description="Run the tile-rate benches on one source tree.")
    parser.add_argument("--simulator", required=True,
                        help="simulator command, {files} standing for the file list and {top} for the top")
    parser.add_argument("--source", required=True, help="source tree with rtl/ and rtl/macros/")
    parser.add_argument("--cases", required=True, help="folder of the generated cases")
    parser.add_argument("--work", required=True, help="folder for the file lists and logs")
    parser.add_argument("--expect-slow", action="store_true",
                        help="pass only if every run misses the rate while rendering every word right")
    parser.add_argument("--slow", action="append", default=[], metavar="RUN",
                        help="a run that must miss the rate while rendering every word right")
    parser.add_argument("--miss", action="append", default=[], metavar="RUN",
                        help="a listed miss: a run that should meet the rate but must still miss it "
                             "while rendering every word right")
    parser.add_argument("--lane-plusargs", default="", help="plusargs of every lane run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run")
    parser.add_argument("runs", nargs="+", help="cases by folder name, lane_* or top_*")
    args = parser.parse_args()

    # A flag that names no run would check nothing
    unknown = sorted(set(args.slow + args.miss) - set(args.runs))
    both = sorted(set(args.miss) & (set(args.slow) | (set(args.runs) if args.expect_slow else set())))
    if unknown or both:
        print("rate: cannot run: " + "; ".join(
            [f"{run} is flagged but not among the runs" for run in unknown]
            + [f"{run} is both a listed miss and a slow run" for run in both]), flush=True)
        return 2

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lists = {}
    try:
        for bench in BENCHES:
            lists[bench] = work / f"{bench}.f"
            paths = source_files(args.source, bench)
            lists[bench].write_text("".join(f"{path.resolve()}\n" for path in paths))
    except FileNotFoundError as error:
        print(f"rate: cannot run: {error}", flush=True)
        return 2

    print(f"rate: {len(args.runs)} runs on {args.source}", flush=True)
    rows = []
    failed = 0
    misses = []
    for run in args.runs:
        bench = run.split("_", 1)[0]
        case = Path(args.cases) / run
        log = work / f"{run}.log"
        if bench not in BENCHES or not (case / "size.hex").is_file():
            print(f"rate {run}: cannot run: no bench or no case {case}", flush=True)
            failed += 1
            continue

        # Run the bench and keep its log
        command = shlex.split(args.simulator.format(files=lists[bench], top=BENCHES[bench][0]))
        command.append(f"+case={case.resolve()}")
        if bench == "lane":
            command += args.lane_plusargs.split()
        slow = args.expect_slow or run in args.slow
        listed = run in args.miss
        note = ", it must miss the rate" if slow else ", a listed miss" if listed else ""
        print(f"rate {run}: running{note}", flush=True)
        began = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
            output, status = result.stdout, result.returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            output, status = f"{error}\n", None
        log.write_text(output)

        lines = [line for line in output.splitlines() if line.strip()]
        figures = {}
        for line in lines:
            match = FIGURE.match(line)
            if match:
                figures[match.group(1)] = float(match.group(2))
        verdict, good = judge(status, figures, lines, slow, listed, PERIODS[bench])
        failed += not good
        if listed and good:
            misses.append(run)
        print(f"rate {run}: {verdict}, {time.time() - began:.1f} s, log {log}", flush=True)
        if not good:
            shown = [line for line in lines if line.startswith(("BENCH FAIL", "MISMATCH", "RATE MISS"))]
            for line in shown[:10] or lines[-5:]:
                print(f"    {line}", flush=True)
        count = case / "span_count.txt"
        rows.append((run, count.read_text().strip() if count.is_file() else "-", figures, verdict))

    # Table of figures, with the largest span count of a tile and layer in each case
    heading = ("run", "spans", "period", "longest", "bound", "words", "differ")
    width = max([16] + [len(run) for run in args.runs])
    print(f"{heading[0]:{width}} " + " ".join(f"{name:>8}" for name in heading[1:]) + "  verdict", flush=True)
    for run, count, figures, verdict in rows:
        cells = [figures.get(name) for name in ("tile_period_cycles", "longest_tile_cycles",
                                                "tile_bound_cycles", "words_checked", "word_mismatches")]
        text = [count] + ["-" if value is None else (f"{value:.1f}" if k == 0 else f"{value:.0f}")
                          for k, value in enumerate(cells)]
        print(f"{run:{width}} " + " ".join(f"{cell:>8}" for cell in text) + f"  {verdict}", flush=True)
    summary = f"{len(args.runs) - failed} passed, {failed} failed"
    if misses:
        summary += f", {len(misses)} of the passes listed misses ({', '.join(misses)})"
    print(summary, flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
