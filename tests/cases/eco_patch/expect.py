#!/usr/bin/env python3
# Expected patch of the small block

import json
import sys

patch = json.load(open(sys.argv[1]))
problems = []
if patch["changed"] != ["first_reg$_DFF_P_", "second_reg$_DFF_P_"]:
    problems.append(f"changed registers {patch['changed']}")
if patch["summary"]["cells_added"] != 2:
    problems.append(f"{patch['summary']['cells_added']} cells added instead of 2")
opened = [(entry["inst"], entry["pin"]) for entry in patch["connect"] if entry["previous"] is None]
if opened != [("u_add", "SN")]:
    problems.append(f"open outputs connected: {opened}")
if patch["remove_cells"] != ["u_both"] or patch["remove_nets"] != ["both"]:
    problems.append(f"removed {patch['remove_cells']} and {patch['remove_nets']}")
for problem in problems:
    print(f"check-eco-patch: unexpected patch: {problem}")
sys.exit(1 if problems else 0)
