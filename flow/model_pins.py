#!/usr/bin/env python3
"""Input pin capacitances of a Liberty model, fitted to the hand-off
driving cell on the routed block's port nets."""

import argparse
import re
from bisect import bisect_left


def pin_block(text, name):
    start = text.index(f'pin("{name}") {{')
    return start, text.index("max_transition", start)


def set_capacitance(text, name, rise, fall):
    start, end = pin_block(text, name)
    block = text[start:end]
    block = re.sub(r"(\n\s+)capacitance : [\d.eE+-]+;", rf"\g<1>capacitance : {max(rise, fall):.4f};", block)
    for edge, value in (("rise", rise), ("fall", fall)):
        block = re.sub(rf"{edge}_capacitance : [\d.eE+-]+;", f"{edge}_capacitance : {value:.6f};", block)
        block = re.sub(rf"{edge}_capacitance_range \([^)]*\)", f"{edge}_capacitance_range ({value:.6f}, {value:.6f})", block)
    return text[:start] + block + text[end:]


def input_pins(text):
    return re.findall(r'pin\("([^"]+)"\) \{\s*direction : input;', text)


def read_table(path):
    rows = {}
    for line in open(path):
        name, edge, step, at_port, latest, slew = line.rstrip("\n").split("\t")
        rows.setdefault((name, edge), []).append(
            (None if step == "-" else float(step), float(latest) - float(at_port), float(slew)))
    return rows


def interpolate(points, x):
    xs = [p[0] for p in points]
    i = min(max(bisect_left(xs, x), 1), len(points) - 1)
    (x0, y0), (x1, y1) = points[i - 1], points[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def fit(drive, ramp, lumped):
    # Delay from the port to the outputs of the cells behind it against the
    # transition at the port, and the driving cell's delay and transition
    # against a lumped load. The fitted load gives the latest arrival there
    # that the driving cell gives on the routed net. A port whose arrival
    # does not move with the load keeps the net's capacitance.
    goal = drive[0][1]
    wire = [(slew, delay) for slew, delay, _ in ramp]
    total = [(load, delay + interpolate(wire, slew)) for load, delay, slew in lumped]
    if not total[0][1] < goal < total[-1][1]:
        return None
    return interpolate([(y, x) for x, y in total], goal)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["zero", "fit"])
    parser.add_argument("model")
    parser.add_argument("out")
    parser.add_argument("--drive")
    parser.add_argument("--ramp")
    parser.add_argument("--lumped")
    parser.add_argument("--report")
    args = parser.parse_args()
    text = open(args.model).read()
    names = input_pins(text)
    if args.action == "zero":
        for name in names:
            text = set_capacitance(text, name, 0.0, 0.0)
        open(args.out, "w").write(text)
        return

    drive, ramp, lumped = (read_table(path) for path in (args.drive, args.ramp, args.lumped))
    lines = []
    for name in names:
        start, end = pin_block(text, name)
        old = {edge: float(re.search(rf"{edge}_capacitance : ([\d.eE+-]+);", text[start:end]).group(1))
               for edge in ("rise", "fall")}
        new = dict(old)
        for edge in ("rise", "fall"):
            key = (name, edge)
            if key in drive and key in ramp and key in lumped:
                value = fit(drive[key], ramp[key], lumped[key])
                if value is not None:
                    new[edge] = value
        text = set_capacitance(text, name, new["rise"], new["fall"])
        lines.append(f"{name}\t{old['rise']:.6f}\t{new['rise']:.6f}\t{old['fall']:.6f}\t{new['fall']:.6f}")
    open(args.out, "w").write(text)
    if args.report:
        open(args.report, "w").write("pin\tnet_rise\tfitted_rise\tnet_fall\tfitted_fall\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
