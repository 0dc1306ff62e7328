#!/usr/bin/env python3
# Start gate of the sign-off runs

import argparse
import fcntl
import json
import os
import sys
import time
from pathlib import Path

CLOCK_SLACK_S = 60
REPEAT_S = 300


def duration(seconds):
    sign = "-" if seconds < 0 else ""
    minutes, seconds = divmod(int(round(abs(seconds))), 60)
    return f"{sign}{minutes}m{seconds:02d}s"


def process_start(pid):
    # start time in clock ticks since boot, which a reused process number does not share
    try:
        with open(f"/proc/{pid}/stat") as handle:
            return int(handle.read().rsplit(")", 1)[1].split()[19])
    except (OSError, IndexError, ValueError):
        return None


class Gate:
    def __init__(self, args):
        self.args = args
        self.folder = Path(args.dir)
        self.console = None
        if args.console_fd is not None:
            try:
                self.console = os.fdopen(args.console_fd, "w", closefd=False)
            except OSError:
                print(f"gate: descriptor {args.console_fd} is not open, so the waits are noted here alone", flush=True)

    def say(self, text, console=False):
        print(f"gate: {text}", flush=True)
        if console and self.console:
            print(f"ci: {text}", file=self.console, flush=True)

    def fail(self, text):
        self.say(f"{self.args.name} FAILED at the gate: {text}", console=True)
        return 1

    def running_tops(self, now):
        # Read every top run that has passed the gate, and drop those whose process is gone.
        tops = []
        for path in sorted(self.folder.glob("*.json")):
            try:
                entry = json.loads(path.read_text())
                name, pid, pid_start, started = entry["name"], entry["pid"], entry["pid_start"], entry["started"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise RuntimeError(f"{path} cannot be read ({error}); remove it once no top run is going")
            if name == self.args.name:
                continue
            if process_start(pid) != pid_start:
                self.say(f"{name} has ended or was killed (its process {pid} is gone), so its entry {path} is removed")
                path.unlink(missing_ok=True)
                continue
            if started > now + CLOCK_SLACK_S:
                raise RuntimeError(f"{path} says that {name} started {duration(started - now)} from now; "
                                   f"the clock has moved, so remove {self.folder} once no top run is going")
            tops.append((name, pid, started))
        return tops

    def register(self, now):
        entry = {"name": self.args.name, "pid": self.args.holder, "pid_start": process_start(self.args.holder),
                 "started": now, "time": time.strftime("%H:%M:%S", time.localtime(now))}
        path = self.folder / f"{self.args.name}.json"
        partial = path.with_suffix(".new")
        partial.write_text(json.dumps(entry) + "\n")
        partial.replace(path)

    def run(self):
        args = self.args
        apart = args.apart * 60
        began = time.time()
        deadline = began + args.wait * 60

        # Check the settings and the process that will run sign-off
        if args.wait < args.apart:
            return self.fail(f"a wait of {args.wait} min is shorter than the {args.apart} min kept between top runs")
        if process_start(args.holder) is None:
            return self.fail(f"process {args.holder}, which is to run sign-off, is not running")
        self.folder.mkdir(parents=True, exist_ok=True)

        # Wait until every top run that is going has been going long enough
        said = None
        said_at = 0.0
        with open(self.folder / "lock", "a") as lock:
            while True:
                now = time.time()
                try:
                    fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
                except BlockingIOError:
                    if now > deadline:
                        return self.fail(f"{self.folder}/lock was held by another process for {args.wait} min")
                    time.sleep(1)
                    continue
                try:
                    blocking = [(name, pid, started) for name, pid, started in self.running_tops(now)
                                if now - started < apart]
                    if not blocking:
                        if args.top:
                            self.register(now)
                        waited = f" after waiting {duration(now - began)}" if now - began >= 1 else ""
                        self.say(f"{args.name} starts{waited}: no top run that is going started in the last {duration(apart)}")
                        return 0
                except RuntimeError as error:
                    return self.fail(str(error))
                finally:
                    fcntl.flock(lock, fcntl.LOCK_UN)

                # Report the wait, and give up at the deadline
                reasons = ", ".join(f"{name} (process {pid}) started {duration(now - started)} ago"
                                    for name, pid, started in blocking)
                if now > deadline:
                    return self.fail(f"gave up after {duration(now - began)}, with {reasons}. A top run holds "
                                     f"the others back for {duration(apart)} alone, so other top runs kept passing "
                                     f"first or the clock moved back; see the entries in {self.folder}")
                remaining = max(apart - (now - started) for _, _, started in blocking)
                names = [name for name, _, _ in blocking]
                if names != said or now - said_at >= REPEAT_S:
                    self.say(f"{args.name} waits at the gate: {reasons}, and a run starts only once every top run "
                             f"has been going {duration(apart)}; about {duration(remaining)} to go", console=True)
                    said = names
                    said_at = now
                time.sleep(min(args.poll, max(remaining, 0.1), max(deadline - now, 0.1)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the gate's entries and lock")
    parser.add_argument("--name", required=True, help="step of the sign-off run")
    parser.add_argument("--holder", type=int, required=True, help="process that runs sign-off after the gate")
    parser.add_argument("--top", action="store_true", help="the run is a top run, and holds back the runs after it")
    parser.add_argument("--apart", type=float, required=True, help="minutes from a top run's start to the next start")
    parser.add_argument("--wait", type=float, required=True, help="minutes after which the gate gives up")
    parser.add_argument("--poll", type=float, default=20.0, help="seconds between looks at the entries")
    parser.add_argument("--console-fd", type=int, help="open file descriptor for the waiting notes")
    args = parser.parse_args()
    return Gate(args).run()


if __name__ == "__main__":
    sys.exit(main())
