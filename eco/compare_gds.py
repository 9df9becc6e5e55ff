# Layer-by-layer comparison of two GDS files of one block, for a metal-only ECO
# Run as: klayout -zz -r compare_gds.py -rd start=GDS -rd eco=GDS -rd out=TXT

import collections
import os
import sys

import pya

# Metal stack of the kit: M1 and V1 up to V9 and M9, by GDS layer number
metal_layers = {19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4",
                  50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
                  85: "V8", 90: "M9", 95: "V9"}
base_names = {1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active",
              12: "Nselect", 13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 88: "SDT",
              97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY", 101: "TEXT", 110: "SRAMVT",
              235: "Die Area"}
datatypes = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 251: "pin"}


def load(path):
    if not os.path.exists(path):
        print(f"FAIL no file {path}")
        sys.exit(1)
    layout = pya.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        print(f"FAIL no top cell in {path}")
        sys.exit(1)
    return layout


def layer_name(key):
    layer, datatype = key
    name = metal_layers.get(layer) or base_names.get(layer, "unknown")
    return f"{layer}/{datatype} {name} {datatypes.get(datatype, '')}".rstrip()


def layer_keys(layout):
    return {index: (info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def own_shapes(layout, cell, keys):
    """A cell's own shapes by layer, as sorted text, for an exact comparison."""
    shapes = {}
    for index, key in keys.items():
        items = sorted(shape.to_s() for shape in cell.shapes(index).each())
        if items:
            shapes[key] = items
    return shapes


def placements(layout, cell):
    result = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        result[(name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))] += 1
    return result


start_layout = load(start)  # noqa: F821 (set by -rd)
eco_layout = load(eco)  # noqa: F821 (set by -rd)
layouts = (start_layout, eco_layout)
keys = [layer_keys(layout) for layout in layouts]
all_keys = sorted(set(keys[0].values()) | set(keys[1].values()))
differs = collections.defaultdict(list)

# Cells below the top
# Where both sides place an equal cell in the same way, the two cancel. Each
# layer's difference is the XOR of the top's own shapes together with the
# shapes of the placements that one side alone has. Where that leaves a
# difference, both files' whole content is compared again inside its box,
# so that shapes of the shared cells under it count too. The base layers are
# every layer below M1 (wells, fins, gates, implants, local interconnect and
# V0), and none may differ.
names = [{cell.name: cell for cell in layout.each_cell() if cell.cell_index() != layout.top_cell().cell_index()}
         for layout in layouts]
changed_cells = set()
for name in sorted(set(names[0]) & set(names[1])):
    cells = (names[0][name], names[1][name])
    shapes = [own_shapes(layout, cell, layer_keys(layout)) for layout, cell in zip(layouts, cells)]
    if shapes[0] != shapes[1] or placements(layouts[0], cells[0]) != placements(layouts[1], cells[1]):
        changed_cells.add(name)
        for key in set(shapes[0]) | set(shapes[1]):
            if shapes[0].get(key) != shapes[1].get(key):
                differs[key].append(f"cell {name}")

# Placements in the top: those of one side only, and any of a changed cell
tops = [layout.top_cell() for layout in layouts]
counts = [placements(layout, top) for layout, top in zip(layouts, tops)]
one_side = [counts[0] - counts[1], counts[1] - counts[0]]
changed_placements = [set(key for key in side) | {key for key in counts[number] if key[0] in changed_cells}
                      for number, side in enumerate(one_side)]

regions = []
for number, (layout, top) in enumerate(zip(layouts, tops)):
    by_layer = {}
    for index, key in keys[number].items():
        region = pya.Region(top.shapes(index))
        by_layer[key] = region
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        entry = (name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
        if entry not in changed_placements[number]:
            continue
        for index, key in keys[number].items():
            iterator = layout.cell(instance.cell_index).begin_shapes_rec(index)
            local = pya.Region(iterator)
            if local.is_empty():
                continue
            for transform in instance.cell_inst.each_cplx_trans():
                by_layer[key] += local.transformed(transform)
    regions.append(by_layer)

lines = []
base_differs = []
for key in all_keys:
    first = regions[0].get(key, pya.Region())
    second = regions[1].get(key, pya.Region())
    difference = first ^ second
    if not difference.is_empty():
        index = [layout.find_layer(*key) for layout in layouts]
        exact = pya.Region()
        for box in {polygon.bbox().enlarged(1, 1) for polygon in difference.merged().each()}:
            sides = [pya.Region() if number is None else
                     pya.Region(top.begin_shapes_rec_touching(number, box)) & pya.Region(box)
                     for number, top in zip(index, tops)]
            exact += sides[0] ^ sides[1]
        difference = exact.merged()
    count = difference.count()
    area = difference.area() * start_layout.dbu * start_layout.dbu
    if count or differs.get(key):
        is_base = key[0] not in metal_layers
        lines.append(f"{layer_name(key):26} {'base' if is_base else 'metal':8} DIFFERS {count:7} shapes "
                     f"{area:10.4f} um2 {' '.join(differs.get(key, []))}".rstrip())
        if is_base:
            base_differs.append(layer_name(key))
    else:
        lines.append(f"{layer_name(key):26} {'base' if key[0] not in metal_layers else 'metal':8} same")

changed = [line[:26].rstrip() for line in lines if " DIFFERS " in line]
lines.append(f"cells only in one file: {len(set(names[0]) ^ set(names[1]))}, changed cells: {len(changed_cells)}, "
             f"placements only in the start: {sum(one_side[0].values())}, only in the ECO: {sum(one_side[1].values())}")
lines.append(f"layers compared: {len(all_keys)}, differing: {len(changed)}")
lines.append("differing layers: " + (", ".join(changed) if changed else "none"))
lines.append(("FAIL base layers differ: " + ", ".join(base_differs)) if base_differs else "PASS no base layer differs")
with open(out, "w") as report:  # noqa: F821 (set by -rd)
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if base_differs else 0)
