#!/usr/bin/env python3
# Mask layers that differ between two layouts

import argparse
import json
import re
import sys
import time

import klayout.db as db

def read_names(path):
    """Layer names by (layer, datatype), from the kit's layer properties file."""
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>", open(path).read()):
        layer, datatype, name, purpose = match.groups()
        names[(int(layer), int(datatype))] = name if purpose.lower() == "drawing" else f"{name}.{purpose.lower()}"
    if not names:
        raise ValueError(f"{path} names no layer")
    return names


def is_via(cell):
    """A via cell holds shapes and no child, and its name says via."""
    return cell is not None and cell.child_cells() == 0 and "via" in cell.name.lower()


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--names", required=True, help="the kit's KLayout layer properties, for the names")
    parser.add_argument("--json", help="summary to write")
    parser.add_argument("--expect", nargs="*", default=None,
                        help="layer names that may differ; any other difference fails")
    args = parser.parse_args()

    started = time.time()
    try:
        names_by_layer = read_names(args.names)
        old, old_top = load(args.old)
        new, new_top = load(args.new)
    except (OSError, RuntimeError, ValueError) as error:
        print(f"gds layers: cannot read the layouts ({error})")
        return 2
    print(f"gds layers: {args.old} ({old_top.name}) against {args.new} ({new_top.name}),"
          f" read in {time.time() - started:.0f} s", flush=True)

    # Cells of the same name are compared shape by shape on each layer, and
    # their placements inside each parent, so that the library cells and the
    # lanes, which are shared, are not flattened.
    keys = set()
    for layout in (old, new):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    old_cells = {cell.name: cell for cell in old.each_cell()}
    new_cells = {cell.name: cell for cell in new.each_cell()}
    placement_faults = []
    moved_vias = {}
    for name in sorted(set(old_cells) | set(new_cells)):
        if name not in old_cells or name not in new_cells:
            placement_faults.append(f"cell {name} is only in the {'new' if name in new_cells else 'old'} layout")
            continue
        placements = []
        for layout, cell in ((old, old_cells[name]), (new, new_cells[name])):
            by_child = {}
            for child in cell.each_inst():
                by_child.setdefault(layout.cell(child.cell_index).name, []).append(
                    (str(child.dcplx_trans), child.na, child.nb))
            placements.append({child: sorted(entries) for child, entries in by_child.items()})
        for child in sorted(set(placements[0]) | set(placements[1])):
            if placements[0].get(child) == placements[1].get(child):
                continue
            # A via is drawn as a cell of its own, so a new or removed via
            # shows on the layers of its cell and is no placement fault.
            if is_via(old_cells.get(child) or new_cells.get(child)):
                moved_vias.setdefault(child, 0)
                moved_vias[child] += len(set(placements[0].get(child, [])) ^ set(placements[1].get(child, [])))
            else:
                placement_faults.append(f"cell {name} places {child} differently")
    for fault in placement_faults[:10]:
        print(f"  {fault}")

    rows = []
    for key in sorted(keys):
        indexes = [layout.find_layer(db.LayerInfo(*key)) for layout in (old, new)]
        area = 0.0
        polygons = 0
        labels_differ = False
        cells = []
        for name in sorted(set(old_cells) & set(new_cells)):
            regions = []
            labels = []
            for layout, cell, index in ((old, old_cells[name], indexes[0]), (new, new_cells[name], indexes[1])):
                if index is None:
                    regions.append(db.Region())
                    labels.append([])
                    continue
                regions.append(db.Region(cell.shapes(index)))
                labels.append(sorted((shape.text_string, shape.text_pos.x, shape.text_pos.y)
                                     for shape in cell.shapes(index).each(db.Shapes.STexts)))
            difference = regions[0] ^ regions[1]
            if not difference.is_empty() or labels[0] != labels[1]:
                cells.append(name)
                area += difference.area() * old.dbu * old.dbu
                polygons += difference.count()
                labels_differ = labels_differ or labels[0] != labels[1]
        for via, count in moved_vias.items():
            for layout, cells_by_name, index in ((old, old_cells, indexes[0]), (new, new_cells, indexes[1])):
                cell = cells_by_name.get(via)
                if cell is not None and index is not None and not cell.shapes(index).is_empty():
                    if f"{via} (placed)" not in cells:
                        cells.append(f"{via} (placed)")
                        polygons += count
        name = names_by_layer.get(key, f"{key[0]}/{key[1]}")
        rows.append({"layer": key[0], "datatype": key[1], "name": name, "differs": bool(cells),
                     "area_um2": round(area, 4), "polygons": polygons, "labels_differ": labels_differ,
                     "cells": cells})
        print(f"  {key[0]:3d}/{key[1]:<3d} {name:10s} {'DIFFERS' if cells else 'same':8s}"
              f" xor {area:10.4f} um2 in {polygons} polygons"
              f"{', labels differ' if labels_differ else ''}{' in ' + ' '.join(cells[:3]) if cells else ''}",
              flush=True)

    differing = [row for row in rows if row["differs"]]
    names = sorted({row["name"] for row in differing}, key=lambda name: [row["layer"] for row in differing
                                                                        if row["name"] == name][0])
    print(f"gds layers: {len(rows)} layers compared in {len(old_cells)} cells, {len(differing)} differ:"
          f" {' '.join(names) or 'none'}; {len(placement_faults)} cells place their children differently"
          f" ({time.time() - started:.0f} s)")
    if args.json:
        with open(args.json, "w") as stream:
            json.dump({"old": args.old, "new": args.new, "layers": rows, "differing": names,
                       "placement_faults": placement_faults}, stream, indent=1)
            stream.write("\n")
    if placement_faults:
        print("gds layers: FAIL, the layouts do not hold the same cells in the same places")
        return 1
    if args.expect is not None:
        unexpected = [name for name in names if name not in args.expect]
        if unexpected:
            print(f"gds layers: FAIL, layers outside {' '.join(args.expect)} differ: {' '.join(unexpected)}")
            return 1
        print(f"gds layers: PASS, only layers among {' '.join(args.expect)} differ")
    return 0


if __name__ == "__main__":
    sys.exit(main())
