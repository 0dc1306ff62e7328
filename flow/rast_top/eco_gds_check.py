#!/usr/bin/env python3
# ECO top GDS check

import argparse
import sys
from collections import Counter

import klayout.db as kdb

TOP_CELL = "rast_top"
LANE_CELL = "rast_lane"
SHOWN = 10


def placements(cell):
    """Every instance of a cell as text: child, transformation and array."""
    found = Counter()
    for inst in cell.each_inst():
        text = f"{inst.cell.name} {inst.dcplx_trans}"
        if inst.is_regular_array():
            text += f" array {inst.na} x {inst.nb} by {inst.da} {inst.db}"
        found[text] += 1
    return found


def shape_differences(name, cell, other, layout, other_layout):
    """Layers on which the shapes of two cells differ, with the area of their XOR."""
    differences = []
    infos = {layout.get_info(index): index for index in layout.layer_indexes()}
    other_infos = {other_layout.get_info(index): index for index in other_layout.layer_indexes()}
    for info in sorted(set(infos) | set(other_infos), key=str):
        shapes = cell.shapes(infos[info]) if info in infos else None
        other_shapes = other.shapes(other_infos[info]) if info in other_infos else None
        region = kdb.Region(shapes) if shapes is not None else kdb.Region()
        other_region = kdb.Region(other_shapes) if other_shapes is not None else kdb.Region()
        texts = Counter(str(s.text) for s in shapes.each() if s.is_text()) if shapes is not None else Counter()
        other_texts = (Counter(str(s.text) for s in other_shapes.each() if s.is_text())
                       if other_shapes is not None else Counter())
        xor = region ^ other_region
        if not xor.is_empty() or texts != other_texts:
            differences.append(f"{name}: layer {info} differs, XOR area {xor.area() * layout.dbu ** 2:.4f} um2,"
                               f" {sum(texts.values())} against {sum(other_texts.values())} labels")
    return differences


def top_cells(layout):
    """Cells that the top reaches without passing through a lane."""
    top = layout.cell(TOP_CELL)
    reached = set()
    pending = [index for index in top.each_child_cell() if layout.cell(index).name != LANE_CELL]
    while pending:
        index = pending.pop()
        if index in reached:
            continue
        reached.add(index)
        pending.extend(layout.cell(index).each_child_cell())
    return {layout.cell(index).name for index in reached}


def main():
    parser = argparse.ArgumentParser(description="Check that an ECO's merged top GDS equals the released one "
                                                 "everywhere outside the lanes.")
    parser.add_argument("eco_gds", help="merged GDS of the top with the ECO lanes")
    parser.add_argument("frozen_gds", help="merged GDS of the released top")
    args = parser.parse_args()

    try:
        layouts = []
        for path in (args.eco_gds, args.frozen_gds):
            print(f"eco gds: reading {path}", flush=True)
            layout = kdb.Layout()
            layout.read(path)
            layouts.append(layout)
    except RuntimeError as error:
        print(f"eco gds: cannot read the inputs ({error})")
        return 2
    eco, frozen = layouts

    failures = []
    names = [[cell.name for cell in layout.top_cells()] for layout in layouts]
    if names[0] != [TOP_CELL] or names[1] != [TOP_CELL]:
        print(f"eco gds: top cells are {names[0]} and {names[1]}, not {TOP_CELL} alone")
        return 2
    if abs(eco.dbu - frozen.dbu) > 1e-12:
        failures.append(f"database units {eco.dbu} and {frozen.dbu}")

    # the top's own instances, the lanes among them, and its own shapes
    print("eco gds: comparing the top's instances and shapes", flush=True)
    eco_top = eco.cell(TOP_CELL)
    frozen_top = frozen.cell(TOP_CELL)
    eco_places = placements(eco_top)
    frozen_places = placements(frozen_top)
    for text in sorted((eco_places - frozen_places).keys())[:SHOWN]:
        failures.append(f"{TOP_CELL}: instance {text} only in the ECO")
    for text in sorted((frozen_places - eco_places).keys())[:SHOWN]:
        failures.append(f"{TOP_CELL}: instance {text} only in the release")
    failures += shape_differences(TOP_CELL, eco_top, frozen_top, eco, frozen)

    # cells that the top places outside the lanes
    eco_cells = top_cells(eco)
    frozen_cells = top_cells(frozen)
    print(f"eco gds: comparing {len(eco_cells)} cells placed by the top", flush=True)
    for name in sorted(eco_cells ^ frozen_cells):
        failures.append(f"cell {name} placed by the top in {'the ECO' if name in eco_cells else 'the release'} only")
    for name in sorted(eco_cells & frozen_cells):
        failures += shape_differences(name, eco.cell(name), frozen.cell(name), eco, frozen)

    lanes = sum(count for text, count in eco_places.items() if text.startswith(f"{LANE_CELL} "))
    shapes = sum(eco_top.shapes(index).size() for index in eco.layer_indexes())
    print(f"eco gds: {sum(eco_places.values())} instances in {TOP_CELL}, {lanes} of them {LANE_CELL},"
          f" {shapes} shapes of its own")
    for failure in failures[:3 * SHOWN]:
        print(f"eco gds: {failure}")
    if failures:
        print(f"eco gds: {args.eco_gds} differs from the release outside {LANE_CELL}, {len(failures)} problems")
        return 1
    print(f"eco gds: {args.eco_gds} equals the release outside {LANE_CELL}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
