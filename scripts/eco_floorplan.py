#!/usr/bin/env python3
# Lane ECO floorplan check

import argparse
import sys

import check_floorplan as floorplan


class RoutedResults(floorplan.Results):
    """Results of the lane checks on a routed layout. Its utilization is shown
    and not judged, because repair after placement resizes netlist cells and
    the figure then no longer measures the placed netlist."""

    def check(self, name, ok, detail=""):
        if name == "utilization":
            print(f"note  utilization of the routed layout, not judged: {detail}", flush=True)
            return
        super().check(name, ok, detail)


def cells(design, macros):
    """Placed cells by name, fill left out, as cell_area counts them."""
    return {name: component["master"] for name, component in design["components"].items()
            if component["master"] in macros
            and not component["master"].startswith(("FILLER", "DECAP"))}


def check_utilization(args, results, settings, macros, eco, frozen, placed):
    revision = args.revision.upper()
    width = float(settings[f"RAST_LANE_WIDTH_{revision}"])
    height = float(settings["RAST_LANE_HEIGHT"])
    area = width * height - float(settings["RAST_NOTCH_WIDTH"]) * float(settings["RAST_NOTCH_HEIGHT"])
    target = float(settings[f"RAST_UTILIZATION_{revision}"])

    # the release as placed, with the ECO's change in cell area on top
    placed_share = 100 * floorplan.cell_area(placed, macros, ("NETLIST", "DIST", "USER")) / area
    change = floorplan.cell_area(eco, macros) - floorplan.cell_area(frozen, macros)
    share = placed_share + 100 * change / area
    eco_cells = cells(eco, macros)
    frozen_cells = cells(frozen, macros)
    added = len(eco_cells.keys() - frozen_cells.keys())
    removed = len(frozen_cells.keys() - eco_cells.keys())
    resized = sum(1 for name in eco_cells.keys() & frozen_cells.keys() if eco_cells[name] != frozen_cells[name])
    print(f"ECO cells: {added} added, {removed} removed, {resized} resized, {change:+.2f} um2", flush=True)
    results.check("utilization with the ECO", abs(share - target) <= args.utilization_tolerance,
                  f"{share:.2f}% of {area:,.1f} um2 ({placed_share:.2f}% as placed in the release,"
                  f" {100 * change / area:+.3f} points from the ECO), target {target:g}%"
                  f" +- {args.utilization_tolerance:g}")


def main():
    parser = argparse.ArgumentParser(description="Hold a routed lane ECO to the floorplan targets of the lane.")
    parser.add_argument("--revision", choices=("a", "b"), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the ECO lane")
    parser.add_argument("--frozen-def", required=True, help="routed DEF of the released lane")
    parser.add_argument("--frozen-placed", required=True, help="placed DEF of the released lane")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", nargs="+", required=True, help="flow configuration make files")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0,
                        help="allowed distance from the utilization target, in points")
    args = parser.parse_args()

    results = RoutedResults()
    print(f"ECO floorplan check: lane revision {args.revision.upper()}, {args.def_file}", flush=True)
    try:
        settings = {}
        for path in args.settings:
            floorplan.read_make(path, settings)
        macros = {}
        vias = {}
        for path in args.lef:
            floorplan.read_lef(path, macros, vias)
        designs = []
        for path in (args.def_file, args.frozen_def, args.frozen_placed):
            design = floorplan.read_def(path, vias)
            if design["die"] is None:
                raise ValueError(f"{path} has no DIEAREA")
            print(f"read {path}: {len(design['components'])} components, {len(design['pins'])} pins", flush=True)
            designs.append(design)
        eco, frozen, placed = designs
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"ECO floorplan check: cannot read the inputs ({type(error).__name__}: {error})", flush=True)
        return 2

    # every lane target on the routed ECO, then its utilization
    try:
        floorplan.check_lane(args, results, settings, eco, macros, vias)
        check_utilization(args, results, settings, macros, eco, frozen, placed)
    except (KeyError, ValueError, IndexError, ZeroDivisionError) as error:
        results.check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"ECO floorplan: {results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
