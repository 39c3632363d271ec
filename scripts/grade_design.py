"""Design description of a speed grade: a copy of a design.json whose core
clock (clk) runs at the grade's period.

    python3 scripts/grade_design.py DESIGN_JSON PERIOD_NS OUT_JSON
"""

import json
import sys

source, period, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
design = json.load(open(source))
clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
if len(clocks) != 1:
    sys.exit(f"grade_design: {source} has {len(clocks)} entries for clk, not one")
clocks[0]["period_ns"] = period
clocks[0]["target_ns"] = period
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"grade_design: {target} with clk at {period:g} ns")
