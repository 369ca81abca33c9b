#!/usr/bin/env python3
"""Compares the mutant probe runs and prints their counts."""

import argparse
import collections
import pathlib
import sys

# Fields of the trace word, most significant first
FIELDS = [("scan_out", 8), ("ltx_data", 4), ("ltx_frame", 1), ("wgt_data", 32), ("wgt_elem", 5),
          ("wgt_beam", 3), ("wgt_last", 1), ("wgt_valid", 1), ("host_awready", 1), ("host_wready", 1),
          ("host_bvalid", 1), ("host_bresp", 2), ("host_arready", 1), ("host_rvalid", 1),
          ("host_rdata", 32), ("host_rresp", 2), ("host_irq", 1)]
WIDTH = sum(width for _, width in FIELDS)

COUNTS = ["core_cycles", "resets_core", "resets_ctl", "resets_smp", "resets_lrx", "host_timeouts", "status_resets",
          "scan_cases", "scan_seen", "reader_takes", "reader_moves", "history_reads", "history_refusals"]


def fields(word):
    value = int(word, 16)
    result = {}
    position = WIDTH
    for name, width in FIELDS:
        position -= width
        result[name] = (value >> position) & ((1 << width) - 1)
    return result


class Run:
    def __init__(self, folder, name):
        self.name = name
        self.layer, self.design, self.probe, size, self.start = name.split("-")
        self.size = int(size[1:])
        self.trace = []
        self.summary = {}
        self.error = None
        path = folder / f"{name}.log"
        if not path.exists():
            path = folder / f"{name}.log.failed"
        if not path.exists():
            self.error = "no log"
            return
        exit_code = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if line.startswith("T ") and len(words) == 3:
                self.add(int(words[1]), words[2])
            elif line.startswith("SUMMARY "):
                words = line.split()[1:]
                self.summary = dict(zip(words[0::2], words[1::2]))
            elif line.startswith("ERROR"):
                self.error = self.error or line
            elif line.startswith("exit "):
                exit_code = int(line.split()[1])
        if exit_code == 124:
            self.error = "timed out"
        elif exit_code is None:
            self.error = self.error or "no exit status"
        elif exit_code != 0:
            self.error = self.error or f"exit status {exit_code}"
        if not self.summary:
            self.error = self.error or "no summary line"

    # Only the last value of a time step counts, and a value equal to the
    # one before is no change: the netlist passes through other values
    # within a step that the RTL never shows.
    def add(self, time, word):
        if self.trace and self.trace[-1][0] == time:
            self.trace.pop()
        if self.trace and self.trace[-1][1] == word:
            return
        self.trace.append((time, word))

    def count(self, key):
        return int(self.summary.get(key, 0))


def value_at(trace, index, time):
    if index < len(trace) and trace[index][0] == time:
        return trace[index][1]
    return trace[index - 1][1] if index > 0 else None


def first_difference(reference, other):
    for index in range(max(len(reference.trace), len(other.trace))):
        expected_entry = reference.trace[index] if index < len(reference.trace) else None
        seen_entry = other.trace[index] if index < len(other.trace) else None
        if expected_entry == seen_entry:
            continue
        at = min(entry[0] for entry in (expected_entry, seen_entry) if entry)
        expected = value_at(reference.trace, index, at)
        seen = value_at(other.trace, index, at)
        if expected is None or seen is None:
            return f"at {at / 1000:.3f} ns: the first change"
        changed = [name for name, value in fields(expected).items() if fields(seen)[name] != value]
        detail = ", ".join(f"{name} {fields(seen)[name]:x} for {fields(expected)[name]:x}" for name in changed)
        return f"at {at / 1000:.3f} ns: {detail}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    runs = {name: Run(arguments.folder, name) for name in arguments.runs}
    failures = 0
    comparisons = 0

    for name, run in sorted(runs.items()):
        if run.error:
            print(f"ERROR {name}: {run.error}")
            failures += 1

    # Each mutant beside the original on the same layer, and the netlist
    # beside the RTL from the starts that mean the same state in both
    pairs = []
    for name, run in sorted(runs.items()):
        if run.design != "original":
            pairs.append((f"{run.layer}-original-{run.probe}-n{run.size}-{run.start}", name))
        elif run.layer == "netlist" and not run.start.startswith("random"):
            pairs.append((f"rtl-original-{run.probe}-n{run.size}-{run.start}", name))
    for reference_name, name in pairs:
        if reference_name not in runs:
            continue
        reference, run = runs[reference_name], runs[name]
        if reference.error or run.error:
            continue
        comparisons += 1
        difference = first_difference(reference, run)
        label = f"{name} against {reference_name}"
        if difference:
            print(f"DIFFER {label} {difference}")
            failures += 1
        else:
            print(f"same {label}, {len(run.trace)} changes")

    # Counts by design and layer
    totals = collections.defaultdict(collections.Counter)
    margins = {}
    for run in runs.values():
        if run.error:
            continue
        key = (run.design, run.layer)
        totals[key]["runs"] += 1
        totals[key]["changes"] += len(run.trace)
        for count in COUNTS:
            totals[key][count] += run.count(count)
        if run.probe == "history":
            margins[key] = min(margins.get(key, 1000), run.count("take_margin"))
    print()
    print("design layer runs " + " ".join(["changes"] + COUNTS) + " take_margin")
    for key in sorted(totals):
        row = totals[key]
        values = [row["runs"], row["changes"]] + [row[count] for count in COUNTS]
        print(" ".join(key) + " " + " ".join(str(value) for value in values) + f" {margins.get(key, '-')}")
    print()

    if failures:
        print(f"FAIL mutant probes: {failures} of {len(runs)} runs and {comparisons} comparisons failed or differed")
        return 1
    if comparisons == 0:
        print("FAIL mutant probes: nothing was compared")
        return 1
    print(f"PASS mutant probes: {comparisons} comparisons of {len(runs)} runs, no output differed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
