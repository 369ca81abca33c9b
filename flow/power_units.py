"""Power of the routed block by unit and by class, from the sign-off run's
power of each instance and the routed DEF.

Clock tree cells carry no unit in their names, so each one is traced
through the tree to the end sinks below it. A tree cell whose sinks all
belong to one unit is counted as that unit's share of the tree, and the
rest as the domain's shared tree.

usage: power_units.py INSTANCES.tsv ROUTED.def REPORT
"""

import collections
import re
import sys

instances_tsv, def_path, report_path = sys.argv[1:4]

DOMAINS = ("core", "ctl", "smp", "lrx")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
FLOP = re.compile(r"^sg13g2_(s?df|dl)")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|slgcp|lgcp)")

# Instances and their power
power = {}
cells = {}
with open(instances_tsv) as file:
    header = file.readline().rstrip("\n").split("\t")
    for line in file:
        fields = dict(zip(header, line.rstrip("\n").split("\t")))
        name = fields["instance"].replace("\\", "")
        power[name] = float(fields["total_w"]) * 1e3
        cells[name] = fields["cell"]

# Nets of the routed DEF, as driver and loads
loads_of = collections.defaultdict(list)
with open(def_path) as file:
    text = file.read()
nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
for statement in nets.split(";"):
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
    driver = None
    loads = []
    for inst, pin in pins:
        inst = inst.replace("\\", "")
        if inst == "PIN":
            continue
        if pin in OUTPUTS:
            driver = inst
        else:
            loads.append(inst)
    if driver:
        loads_of[driver].extend(loads)


def unit_of(name):
    parts = name.split(".")
    if not name.startswith("u_"):
        return "top level"
    if parts[0] == "u_correlator" and len(parts) > 2 and parts[1].startswith("u_accumulator"):
        return "u_correlator." + parts[1]
    return parts[0]


def is_tree(name):
    return TREE_CELL.match(cells.get(name, "")) is not None


# Clock trees from each domain's root mux
tree_domain = {}
tree_units = {}


def sinks_below(name, domain, seen):
    """Units of the end sinks below a tree cell."""
    if name in tree_units:
        return tree_units[name]
    seen.add(name)
    tree_domain[name] = domain
    units = set()
    for load in loads_of.get(name, []):
        if load in seen:
            continue
        if is_tree(load):
            units |= sinks_below(load, domain, seen)
        else:
            units.add(unit_of(load))
    tree_units[name] = units
    return units


sys.setrecursionlimit(100000)
for domain in DOMAINS:
    root = f"u_{domain}_clock_mux.u_mux"
    if root not in cells:
        sys.exit(f"power_units: no root {root} in {instances_tsv}")
    sinks_below(root, domain, set())

# Sums
by_unit = collections.defaultdict(float)
by_class = collections.defaultdict(float)
count_unit = collections.Counter()
total = 0.0
for name, value in power.items():
    cell = cells[name]
    total += value
    if name in tree_domain or name.endswith("_clock_mux.u_mux"):
        units = tree_units[name] - {"top level"}
        domain = tree_domain.get(name, name[2:].split("_clock_mux")[0])
        if len(units) == 1 and not name.endswith("_clock_mux.u_mux"):
            unit = f"{next(iter(units))} (its {domain} tree)"
        else:
            unit = f"{domain} tree, shared"
        klass = "clock tree"
    elif cell.startswith("RM_"):
        unit = unit_of(name)
        klass = "SRAM"
    elif FLOP.match(cell):
        unit = unit_of(name)
        klass = "flops"
    else:
        unit = unit_of(name)
        klass = "logic"
    by_unit[unit] += value
    count_unit[unit] += 1
    by_class[klass] += value

with open(report_path, "w") as report:
    report.write(f"power_mw {total:.2f}\n\n")
    report.write(f"{'class':<44} {'mW':>8}\n")
    for klass in ("flops", "clock tree", "logic", "SRAM"):
        report.write(f"{klass:<44} {by_class[klass]:8.2f}\n")
    report.write(f"\n{'unit':<44} {'cells':>7} {'mW':>8}\n")
    for unit, value in sorted(by_unit.items(), key=lambda item: -item[1]):
        report.write(f"{unit:<44} {count_unit[unit]:7d} {value:8.2f}\n")
print(open(report_path).read())
