"""Layer-by-layer comparison of two GDS files of the block, for the mask
order of a metal-only change.

usage: compare_masks.py BEFORE.gds AFTER.gds LAYER_MAP REPORT

A layer is identical when the top cell holds the same shapes on it, the
same instances of cells that draw on it stand at the same places, and
each of those cells draws the same shapes on it. Anything else is counted
as a difference.
"""

import hashlib
import sys
from collections import Counter

import klayout.db as db

before_path, after_path, map_path, report_path = sys.argv[1:5]

# Layer names from the kit's map, drawing purpose first
names = {}
for line in open(map_path):
    fields = line.split()
    if len(fields) < 4 or fields[0].startswith("#") or fields[0] == "NAME":
        continue
    key = (int(fields[2]), int(fields[3]))
    names.setdefault(key, fields[0])
signal_layers = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                 "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}


def shape_key(shape):
    if shape.is_box():
        return ("box", str(shape.box))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", str(shape.text))
    return ("polygon", str(shape.polygon))


class View:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.cell_sums = {}

    def cell_sum(self, cell_index, layer):
        key = (cell_index, layer)
        if key not in self.cell_sums:
            digest = hashlib.sha256()
            iterator = self.layout.cell(cell_index).begin_shapes_rec(layer)
            keys = []
            while not iterator.at_end():
                shape = iterator.shape()
                keys.append(str(iterator.trans()) + repr(shape_key(shape)))
                iterator.next()
            for item in sorted(keys):
                digest.update(item.encode())
            self.cell_sums[key] = digest.hexdigest()
        return self.cell_sums[key]

    def top_shapes(self, layer):
        return Counter(shape_key(shape) for shape in self.top.shapes(layer).each())

    def instances(self, layer):
        found = Counter()
        for instance in self.top.each_inst():
            cell = self.layout.cell(instance.cell_index)
            if cell.bbox_per_layer(layer).empty():
                continue
            found[(cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b), instance.na, instance.nb,
                   self.cell_sum(instance.cell_index, layer))] += 1
        return found


before = View(before_path)
after = View(after_path)
rows = []
for key in sorted(set(before.layers) | set(after.layers)):
    name = names.get(key, f"{key[0]}/{key[1]}")
    kind = "signal" if name in signal_layers else "base"
    if key not in before.layers or key not in after.layers:
        rows.append((name, key, kind, "only in " + ("release 1.6" if key not in before.layers else "release 1.5"), 0, 0))
        continue
    shapes_before = before.top_shapes(before.layers[key])
    shapes_after = after.top_shapes(after.layers[key])
    instances_before = before.instances(before.layers[key])
    instances_after = after.instances(after.layers[key])
    shapes = sum(((shapes_before - shapes_after) + (shapes_after - shapes_before)).values())
    instances = sum(((instances_before - instances_after) + (instances_after - instances_before)).values())
    verdict = "identical" if shapes == 0 and instances == 0 else "differs"
    rows.append((name, key, kind, verdict, shapes, instances))

with open(report_path, "w") as report:
    report.write(f"Masks of {after_path} against {before_path}, layer by layer\n")
    report.write(f"{'layer':<12} {'gds':>7}  {'kind':<6}  {'verdict':<18} {'top shapes':>10} {'instances':>10}\n")
    for name, key, kind, verdict, shapes, instances in rows:
        report.write(f"{name:<12} {key[0]:>3}/{key[1]:<3}  {kind:<6}  {verdict:<18} {shapes:>10} {instances:>10}\n")
    differing = sorted({name for name, key, kind, verdict, shapes, instances in rows if verdict != "identical"})
    base_differing = sorted({name for name, key, kind, verdict, shapes, instances in rows
                             if verdict != "identical" and kind == "base"})
    unchanged = sorted({name for name, key, kind, verdict, shapes, instances in rows if kind == "signal"}
                       - set(differing))
    report.write(f"layers that differ: {' '.join(differing) if differing else 'none'}\n")
    report.write(f"base layers that differ: {' '.join(base_differing) if base_differing else 'none'}\n")
    report.write(f"signal layers unchanged: {' '.join(unchanged) if unchanged else 'none'}\n")
if base_differing:
    sys.exit(f"FAIL masks: base layers differ: {' '.join(base_differing)}")
