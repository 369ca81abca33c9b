#!/usr/bin/env python3
"""Hand-off reports: hold repair by cause, models against the block, and
the figures of the integration notes."""

import argparse
import re
import sys
from collections import defaultdict

CORNERS = ["slow", "typ", "fast"]
CAUSES = [
    ("shift", "shift"),
    ("crossing", "crossing"),
    ("sram", "SRAM pins"),
    ("io", "I/O"),
]
AREA_BUDGET = 0.08
WINDOW = 0.4
CLOSE_NS = 0.005


def read_figures(paths):
    figures = {}
    for path in paths:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 4:
                mode, corner, name, value = fields
                figures[(mode, corner, name)] = value
    return figures


def slack_cells(figures, mode, name):
    cells = []
    for corner in CORNERS:
        value = figures.get((mode, corner, name), "")
        cells.append(f"{float(value):+8.3f}" if value not in ("", "-") else f"{'-':>8}")
    return " ".join(cells)


def hold_groups(figures, name, fields):
    groups = []
    for (mode, corner, figure), value in figures.items():
        if (mode, corner) == ("func", "slow") and re.fullmatch(rf"{name}_\d+", figure):
            parts = value.split("|")
            if len(parts) != fields + 2:
                sys.exit(f"hold report: {figure} has {len(parts)} fields, not {fields + 2}: {value}")
            groups.append((*parts[:fields], int(parts[fields]), float(parts[fields + 1])))
    return groups


def hold(out, paths):
    figures = read_figures(paths)

    def figure(name):
        key = ("func", "slow", name)
        if key not in figures:
            sys.exit(f"hold report: no figure {name} from the func session at slow")
        return figures[key]

    causes = [cause for cause, _ in CAUSES] + ["functional"]
    area = {cause: float(figure(f"hold_area_{cause}")) for cause in causes}
    count = {cause: int(figure(f"hold_count_{cause}")) for cause in causes}
    named_area = {cause: float(figure(f"hold_named_area_{cause}")) for cause in causes + ["none"]}
    named_count = {cause: int(figure(f"hold_named_count_{cause}")) for cause in causes + ["none"]}
    cells = int(figure("hold_cells"))
    cell_area = float(figure("standard_cell_area"))
    total = sum(area.values())
    for label, counts in (("traced causes", count), ("names", named_count)):
        if sum(counts.values()) != cells:
            sys.exit(f"hold report: the {label} hold {sum(counts.values())} cells of {cells}")
    if abs(sum(named_area.values()) - total) > 0.01:
        sys.exit(f"hold report: {sum(named_area.values()):.4f} um2 by name against {total:.4f} um2 by traced cause")
    served = hold_groups(figures, "hold_paths", 2)
    differing = hold_groups(figures, "hold_differs", 3)
    if sum(group[2] for group in served) != cells:
        sys.exit(f"hold report: the path groups hold {sum(group[2] for group in served)} cells of {cells}")

    risks = {
        "shift": [("shift", "hold_lockup", "between the four trees, launched by the lockup latches"),
                  ("shift", "hold_all", "every path in shift mode")],
        "crossing": [("func", "hold_core_ctl", "core_clk to ctl_clk, the 2:1 paths"),
                     ("func", "hold_ctl_core", "ctl_clk to core_clk, the 2:1 paths")],
        "sram": [("func", "hold_sram", "SRAM input pins, func"),
                 ("shift", "hold_sram", "SRAM input pins, shift")],
        "io": [("func", "hold_link_inputs", "link inputs lrx_data and lrx_frame")],
    }
    labels = dict(CAUSES, functional="no cause (paths within one clock)", none="no cause in the name")
    short = dict(CAUSES, functional="no cause", none="none")
    width = 64

    def row(label, cells_traced, area_traced, cells_named, area_named):
        traced = (f"{cells_traced:>6} {area_traced:>11.4f} {100 * area_traced / cell_area:>9.3f}"
                  if cells_traced is not None else f"{'':>6} {'':>11} {'':>9}")
        return f"{label:<{width}} {traced} {cells_named:>6} {area_named:>11.4f}"

    lines = [
        "Hold repair of the routed block by cause",
        "",
        "The main columns count each hold cell under its traced cause, the paths that",
        "its loads and fan-in reach, which is what the cell serves. The last two",
        "columns count the same cells by the cause in their name, which the repair",
        "took from the worst path through the cell when it was inserted. Areas are in",
        "um2, shares of the standard-cell area without fill. Under each cause stand",
        "the hold risks of the plan with their worst hold slack (ns) at each corner,",
        "uncertainty and derates included.",
        "",
        f"{'cause (traced)':<{width}} {'cells':>6} {'area_um2':>11} {'share_pct':>9} {'named':>6} {'named_um2':>11}",
        f"{'  hold risk':<{width}} {'slow':>8} {'typ':>8} {'fast':>8}",
    ]
    for cause, label in CAUSES:
        lines.append(row(label, count[cause], area[cause], named_count[cause], named_area[cause]))
        for mode, name, text in risks[cause]:
            lines.append(f"{'  ' + text:<{width}} {slack_cells(figures, mode, name)}")
    lines.append(row(labels["functional"], count["functional"], area["functional"],
                     named_count["functional"], named_area["functional"]))
    lines.append(row(labels["none"], None, None, named_count["none"], named_area["none"]))
    lines.append(row("total", cells, total, sum(named_count.values()), sum(named_area.values())))
    lines.append(f"{'budget':<{width}} {'':>6} {AREA_BUDGET * cell_area:>11.4f} {100 * AREA_BUDGET:>9.3f}")

    lines += ["", "Paths that the hold cells serve, by traced cause", "",
              f"{'cause (traced)':<14} {'cells':>6} {'area_um2':>11}  paths"]
    order = {cause: number for number, cause in enumerate(causes)}
    for cause, text, cells_served, area_served in sorted(served, key=lambda group: (order[group[0]], -group[2], group[1])):
        lines.append(f"{short[cause]:<14} {cells_served:>6} {area_served:>11.4f}  {text}")

    lines += ["", "Cells whose name gives another cause than the trace, or none", ""]
    if differing:
        lines.append(f"{'name':<10} {'cause (traced)':<14} {'cells':>6} {'area_um2':>11}  paths")
        for named, cause, text, cells_differing, area_differing in sorted(
                differing, key=lambda group: (group[0], order[group[1]], -group[3])):
            lines.append(f"{short[named]:<10} {short[cause]:<14} {cells_differing:>6} {area_differing:>11.4f}  {text}")
    else:
        lines.append("none")

    lines += [
        "",
        f"standard cells without fill {cell_area:.4f} um2",
        f"worst hold slack, func (ns): {slack_cells(figures, 'func', 'hold_all')}",
        f"worst hold slack, shift (ns): {slack_cells(figures, 'shift', 'hold_all')}",
        f"hold cells without a cause in their name, traced: {figure('hold_traced')}",
        f"named cells whose traced cause differs (the traced cause counts): {figure('hold_disagree')}",
        "verdict: " + ("PASS" if total <= AREA_BUDGET * cell_area else "FAIL")
        + f" {100 * total / cell_area:.2f}% of the standard-cell area against the budget of {100 * AREA_BUDGET:.0f}%",
    ]
    open(out, "w").write("\n".join(lines) + "\n")


def models(out, paths):
    slacks = {}
    for path in paths:
        for line in open(path):
            side, mode, corner, port, check, slack = line.rstrip("\n").split("\t")
            slacks[(side, mode, corner, port, check)] = slack
    keys = sorted({key[1:] for key in slacks}, key=lambda key: (key[0], key[1] != "slow", key[2], key[3]))
    lines = [
        "Liberty models against the routed block",
        "",
        "Worst slack (ns) of each port in the model and in the block's netlist with",
        "parasitics, with the same hand-off SDC at the same corner. Inputs show setup",
        "and hold, outputs the late and early clock-to-output checks. A difference",
        f"over {1000 * CLOSE_NS:.0f} ps is marked.",
        "",
        f"{'mode':<6} {'corner':<6} {'port':<14} {'check':<6} {'block':>9} {'model':>9} {'model-block':>11}",
    ]
    off = 0
    worst = 0.0
    for mode, corner, port, check in keys:
        block = slacks.get(("block", mode, corner, port, check), "-")
        model = slacks.get(("model", mode, corner, port, check), "-")
        if "-" in (block, model):
            difference, mark = "-", " missing"
            off += 1
        else:
            delta = float(model) - float(block)
            difference = f"{delta:+.4f}"
            mark = " off" if abs(delta) > CLOSE_NS else ""
            off += bool(mark)
            worst = max(worst, abs(delta))
        lines.append(f"{mode:<6} {corner:<6} {port:<14} {check:<6} {block:>9} {model:>9} {difference:>11}{mark}")
    lines += ["", f"largest difference {1000 * worst:.1f} ps, {off} of {len(keys)} checks over {1000 * CLOSE_NS:.0f} ps"]
    open(out, "w").write("\n".join(lines) + "\n")


def def_sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    def section(name):
        start = text.index(f"\n{name} ")
        return text[start:text.index(f"\nEND {name}", start)]

    return text, units, section


def interface_of(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("tone", "lrx", "ltx", "wgt", "host", "scan"):
        if base.startswith(prefix + "_"):
            return prefix
    return "clocks, resets, modes"


def integration(out, args):
    lines = ["Integration figures of the routed block", ""]

    # Clock trees
    lines += ["Clock trees, func mode, extracted, no derates (ns). Skew and insertion count",
              "registers, latches and SRAM clock pins, not clock gates.", "",
              f"{'domain':<7} {'corner':<6} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}"]
    for corner in CORNERS:
        rows = defaultdict(list)
        for line in open(f"{args.checks}/clock_trees_{corner}.rpt").read().splitlines()[1:]:
            fields = line.split()
            if len(fields) == 6 and fields[2] != "gate" and fields[4] != "-":
                rows[fields[0]].append((int(fields[3]), float(fields[4]), float(fields[5])))
        for domain in ("core", "ctl", "smp", "lrx"):
            sinks = sum(row[0] for row in rows[domain])
            low = min(row[1] for row in rows[domain])
            high = max(row[2] for row in rows[domain])
            lines.append(f"{domain:<7} {corner:<6} {sinks:>6} {low:>9.3f} {high:>9.3f} {high - low:>7.3f}")

    # core_clk and ctl_clk pin skew
    # Setup on these paths follows the core period, so each grade has its own table.
    lines += ["", "Paths between core_clk and ctl_clk, func mode, worst slack (ns), and the skew",
              "between the two clock pins that they leave room for (ctl_clk later is positive),",
              "for each grade with its own hand-off SDCs."]
    for grade, *paths in args.grade:
        figures = read_figures(paths)
        core_period = float(figures[("func", "slow", "core_period")])
        ctl_period = float(figures[("func", "slow", "ctl_period")])
        lines += ["", f"grade {grade}, core_clk {core_period} ns, ctl_clk {ctl_period} ns", "",
                  f"{'corner':<6} {'setup c>t':>10} {'hold c>t':>9} {'setup t>c':>10} {'hold t>c':>9} "
                  f"{'ctl later':>10} {'ctl earlier':>12}"]
        later_all, earlier_all = [], []
        for corner in CORNERS:
            value = {name: float(figures[("func", corner, name)])
                     for name in ("setup_core_ctl", "hold_core_ctl", "setup_ctl_core", "hold_ctl_core")}
            later = min(value["hold_core_ctl"], value["setup_ctl_core"])
            earlier = min(value["setup_core_ctl"], value["hold_ctl_core"])
            later_all.append(later)
            earlier_all.append(earlier)
            lines.append(f"{corner:<6} {value['setup_core_ctl']:>10.3f} {value['hold_core_ctl']:>9.3f} "
                         f"{value['setup_ctl_core']:>10.3f} {value['hold_ctl_core']:>9.3f} {later:>10.3f} {earlier:>12.3f}")
        lines.append(f"tolerated pin skew at {grade} over every corner: ctl_clk up to {min(later_all):.3f} ns later "
                     f"and up to {min(earlier_all):.3f} ns earlier than core_clk")

    # Transmit window
    lines += ["", "Link transmit pins against ltx_clk, func mode, extracted, no derates (ns).",
              "Skew is data minus clock, negative where the data leads.", "",
              f"{'corner':<6} {'least skew':>11} {'most skew':>10} {'left before':>12} {'left after':>11}"]
    for corner in CORNERS:
        skews = []
        for line in open(f"{args.checks}/transmit_skew_{corner}.rpt").read().splitlines()[1:]:
            fields = line.split()
            if len(fields) == 5:
                rise, fall, clock = map(float, fields[2:5])
                skews += [rise - clock, fall - clock]
        least, most = min(skews), max(skews)
        lines.append(f"{corner:<6} {least:>+11.3f} {most:>+10.3f} {WINDOW + least:>12.3f} {WINDOW - most:>11.3f}")
    lines.append(f"'left before' is what the chip's pad routing may add to the clock path over the data "
                 f"paths, 'left after' the other way, within the {WINDOW} ns window")

    # Supply landing points
    sources = open(args.sources).read()
    committed = open(args.signoff_sources).read()
    lines += ["", "Supply: the chip's TopMetal2 straps that the IR-drop analysis assumes", ""]
    for net in ("VDD", "VSS"):
        block = re.search(rf"sources\.{net} = \[(.*?)\n\]", sources, re.S).group(1)
        points = [tuple(map(float, point)) for point in re.findall(r'\["TopMetal1", ([\d.]+), ([\d.]+)\]', block)]
        columns = sorted({x for x, _ in points})
        rows = sorted({y for _, y in points})
        pitch = sorted({round(b - a, 2) for a, b in zip(rows, rows[1:])})
        column_pitch = sorted({round(b - a, 2) for a, b in zip(columns, columns[1:])})
        lines.append(f"{net}: TopMetal2 straps at y = {rows[0]:.2f} to {rows[-1]:.2f} um, pitch {pitch} um; "
                     f"{len(points)} landing points on {len(columns)} TopMetal1 straps from x = {columns[0]:.2f} "
                     f"to {columns[-1]:.2f} um, pitch {column_pitch} um")
    lines.append("feed points of the routed DEF " + ("equal" if sources.split("\n", 3)[3] == committed.split("\n", 3)[3]
                                                      else "DIFFER FROM") + " those in the sign-off configuration")

    # Outline, notch and abstract
    text, units, section = def_sections(args.def_file)
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    notch = None
    for match in re.finditer(r"- PLACEMENT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section("BLOCKAGES")):
        notch = [int(v) / units for v in match.groups()]
    nx1, ny1, nx2, ny2 = notch

    def inside(x, y):
        return nx1 < x < nx2 and ny1 <= y < ny2

    cells_in = sum(1 for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section("COMPONENTS"))
                   if inside(int(x) / units, int(y) / units))
    wires_in = sum(1 for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", section("NETS"))
                   if inside(int(x) / units, int(y) / units))
    strap_in = sum(1 for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", section("SPECIALNETS"))
                   if inside(int(x) / units, int(y) / units))
    lines += ["", f"Outline: bounding box {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, notch from "
              f"({nx1:.2f}, {ny1:.2f}) to ({nx2:.2f}, {ny2:.2f}), {nx2 - nx1:.2f} x {ny2 - ny1:.2f} um",
              f"in the notch: {cells_in} cells, {wires_in} signal wire points, {strap_in} supply shape points"]

    lef = open(args.lef).read()
    obstructions = lef[lef.index("\n  OBS\n"):lef.index("\n  END\n", lef.index("\n  OBS\n"))]
    blocked = defaultdict(list)
    layer = None
    for line in obstructions.splitlines():
        match = re.match(r"\s+LAYER (\S+) ;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s+RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
        if match:
            blocked[layer].append(tuple(float(v) for v in match.groups()))
    over_notch = [name for name, boxes in blocked.items()
                  if any(x1 < nx2 and x2 > nx1 and y1 < ny2 and y2 > ny1 and not (x2 <= nx1 or y1 >= ny2)
                         for x1, y1, x2, y2 in boxes)]
    lines += [f"abstract obstructions on {', '.join(blocked)}, each over the L alone; "
              f"layers blocked over the notch: {', '.join(over_notch) or 'none'}",
              f"not blocked over the block: {', '.join(name for name in ('Activ', 'GatPoly', 'TopMetal2') if name not in blocked)}"]

    # Pins by edge
    pins = []
    for match in re.finditer(r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+).*?\n\s+\+ PORT\n\s+\+ LAYER (\S+) "
                             r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n\s+\+ (?:FIXED|PLACED) \( (\d+) (\d+) \)",
                             section("PINS")):
        name, direction, layer, _, _, _, _, x, y = match.groups()
        if name in ("VDD", "VSS"):
            continue
        x, y = int(x) / units, int(y) / units
        if y >= die[3] - 1:
            edge, along = "top", x
        elif x <= die[0] + 1:
            edge, along = "left", y
        elif abs(x - nx1) < 1 and y < ny2:
            edge, along = "notch west", y
        elif abs(y - ny2) < 1 and x > nx1:
            edge, along = "notch top", x
        else:
            edge, along = "other", x
        pins.append((interface_of(name), edge, along, layer))
    groups = defaultdict(list)
    for interface, edge, along, layer in pins:
        groups[(interface, edge, layer)].append(along)
    lines += ["", f"Pins by edge ({len(pins)} signal pins, coordinates along the edge in um)", "",
              f"{'interface':<22} {'edge':<11} {'pins':>5} {'from':>9} {'to':>9}  layer"]
    for (interface, edge, layer), values in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]))):
        lines.append(f"{interface:<22} {edge:<11} {len(values):>5} {min(values):>9.2f} {max(values):>9.2f}  {layer}")
    open(out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", choices=["hold", "models", "integration"])
    parser.add_argument("out")
    parser.add_argument("figures", nargs="*")
    parser.add_argument("--grade", nargs="+", action="append", default=[],
                        help="a grade's name and its figures, for the integration report")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef")
    parser.add_argument("--sources")
    parser.add_argument("--signoff-sources")
    parser.add_argument("--checks")
    args = parser.parse_args()
    if args.report == "integration" and not args.grade:
        parser.error("the integration report needs the figures of at least one grade")
    if args.report != "integration" and not args.figures:
        parser.error(f"the {args.report} report needs figures")
    if args.report == "hold":
        hold(args.out, args.figures)
    elif args.report == "models":
        models(args.out, args.figures)
    else:
        integration(args.out, args)


if __name__ == "__main__":
    main()
