"""Writes the design file of another grade: design.json's sources, bench
and macros, with core_clk and ctl_clk at the periods of that grade's
limits. design_125.json is made by

    python3 flow/design_grade.py design.json signoff/psync_125.limits.toml design_125.json
"""

import json
import sys
import tomllib

source, limits_file, target = sys.argv[1:4]
with open(source) as file:
    design = json.load(file)
with open(limits_file, "rb") as file:
    limits = tomllib.load(file)

periods = {}
for clock in limits["timing"]["clock"]:
    for name in clock["name"]:
        if name in ("core_clk", "ctl_clk") and name not in periods:
            periods[name] = clock["period_ns"]
if set(periods) != {"core_clk", "ctl_clk"}:
    sys.exit(f"design_grade: {limits_file} gives no period for core_clk or ctl_clk")
if periods["ctl_clk"] != 2.0 * periods["core_clk"]:
    sys.exit(f"design_grade: {limits_file} puts ctl_clk at {periods['ctl_clk']} ns, not twice core_clk")
if design["clocks"][0]["port"] != "core_clk":
    sys.exit(f"design_grade: the first clock of {source} is not core_clk, so the bench would not run at its period")

found = set()
for clock in design["clocks"]:
    if clock["port"] in periods:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
        found.add(clock["port"])
if found != set(periods):
    sys.exit(f"design_grade: {source} lacks the clocks {sorted(set(periods) - found)}")

with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
