#!/usr/bin/env python3
# Sign-off inputs not built yet

import argparse
import glob
import os
import sys
import tomllib
from pathlib import Path

LAYOUT_STAGES = ("2_floorplan", "3_place", "4_cts", "5_route", "6_final")


def expand(text, variables):
    for name, value in variables.items():
        text = text.replace(f"${name}", value)
    return os.path.expandvars(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--results", help="layout results folder, whose stage databases are listed too")
    args = parser.parse_args()

    config = tomllib.loads(Path(args.config).read_text())
    variables = dict(config.get("vars", {}))
    variables.update(define.split("=", 1) for define in args.defines)

    # List the built files that the configuration reads
    inputs = list(config.get("files", {}).items())
    for macro in config.get("macro", []):
        for key in ("lef", "gds"):
            if key in macro:
                inputs.append((f"{macro['name']} {key}", macro[key]))
        for corner, path in macro.get("lib", {}).items():
            inputs.append((f"{macro['name']} {corner} lib", path))

    # Report each as built or not
    name = expand(config.get("name", Path(args.config).stem), variables)
    missing = 0
    if args.results:
        for stage in LAYOUT_STAGES:
            path = Path(args.results) / f"{stage}.odb"
            state = "built" if path.exists() else "not built yet"
            print(f"{name}: {state:<14} {'layout stage ' + stage:<24} {path}")
    for label, pattern in inputs:
        path = expand(pattern, variables)
        if glob.glob(path):
            print(f"{name}: {'built':<14} {label:<24} {path}")
        else:
            print(f"{name}: {'not built yet':<14} {label:<24} {path}")
            missing += 1
    print(f"{name}: {missing} of {len(inputs)} sign-off inputs not built yet")
    return 0


if __name__ == "__main__":
    sys.exit(main())
