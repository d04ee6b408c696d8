import re
import sys

import pya

M4_END_SPACE = 0.040  # um, M4.S.2 of the kit's deck


def fail(message):
    print(f"sram_cells: FAILED: {message}")
    sys.exit(1)


def gds_layer(name):
    if not re.fullmatch(r"M[1-9]", name):
        fail(f"no GDS layer known for LEF layer {name}")
    return {"M1": 19, "M2": 20}.get(name, 10 * int(name[1:]))


# LEF PINS
def read_lef(path):
    text = open(path).read()
    name = re.search(r"^MACRO (\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups())
    signal, supply = [], []
    for pin in re.finditer(r"^\s*PIN (\S+)\s(.*?)^\s*END \1\s", text, re.S | re.M):
        kind = supply if re.search(r"USE (POWER|GROUND)", pin.group(2)) else signal
        for layer, body in re.findall(r"LAYER (\S+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            kind += [(gds_layer(layer), pya.DBox(*map(float, corners)))
                     for corners in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)]
    if not signal or not supply:
        fail(f"{path} gives no signal or no supply pin shapes")
    return name, pya.DBox(0, 0, width, height), signal, supply


# STAND-IN SHAPES
# Signal pins are drawn as the LEF gives them. Routed wires end on them, and a supply rail at its full LEF length
# would stand closer than M4.S.2 to those ends, so each rail is cut back to that spacing from the signal pins. The
# cut depends on the LEF alone, so every instance at either level gets the same cell.
def stand_in(signal, supply):
    rails = []
    for layer, rail in supply:
        left, right = rail.left, rail.right
        for pin_layer, pin in signal:
            if pin_layer != layer:
                continue
            if pin.center().x < rail.center().x:
                left = max(left, pin.right + M4_END_SPACE)
            else:
                right = min(right, pin.left - M4_END_SPACE)
        if right - left < rail.width() / 2:
            fail(f"a supply rail at y {rail.bottom:.3f} um keeps less than half its length")
        rails.append((layer, pya.DBox(left, rail.bottom, right, rail.top)))
    return signal + rails


macros = {}
for path in lefs.split():
    name, outline, signal, supply = read_lef(path)
    macros[name] = (outline, supply, stand_in(signal, supply))

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# DRAWING
# Each SRAM cell is emptied first. At the top it already holds the shapes that came with the slice's GDS, and the
# same shapes are drawn again.
cells = {}
for name, (outline, supply, shapes) in macros.items():
    if not layout.has_cell(name):
        fail(f"{gds} holds no cell {name}")
    if any(re.fullmatch(re.escape(name) + r"\$\d+", cell.name) for cell in layout.each_cell()):
        fail(f"{gds} holds a second cell for {name}, so the merge did not take one cell of that name")
    cell = layout.cell(name)
    if cell.child_instances():
        fail(f"{name} holds instances, so it is not a stand-in")
    cell.clear()
    for layer, box in shapes:
        cell.shapes(layout.layer(layer, 0)).insert(box)
    cells[cell.cell_index()] = name

# INSTANCE CHECK
# Every via pad that the grid puts on a rail of any instance must lie within the drawn rails, or it stands alone
# as a bare pad.
search = top.begin_instances_rec()
search.targets = list(cells)
placed = {name: 0 for name in macros}
for found in search.each():
    name = cells[found.inst_cell().cell_index()]
    outline, supply, shapes = macros[name]
    place = found.trans() * found.inst_trans()
    inside = pya.Region(outline.to_itype(layout.dbu).transformed(place))
    for layer in {layer for layer, _ in supply}:
        rails = pya.Region([box.to_itype(layout.dbu) for each, box in supply if each == layer]).transformed(place)
        drawn = pya.Region([box.to_itype(layout.dbu) for each, box in shapes if each == layer]).transformed(place)
        wires = top.begin_shapes_rec_touching(layout.layer(layer, 0), inside.bbox())
        wires.unselect_cells(list(cells))
        bare = ((pya.Region(wires) & inside).interacting(rails) - drawn)
        if not bare.is_empty():
            spot = bare.bbox().to_dtype(layout.dbu).center()
            fail(f"metal on layer {layer} over a rail of {name} at {spot} um is not covered by the drawn rails")
    placed[name] += 1

for name, (outline, supply, shapes) in macros.items():
    if not placed[name]:
        fail(f"{name} is not placed in {top.name}")
    print(f"sram_cells: {name}: {len(shapes)} shapes, {len(supply)} supply rails, {placed[name]} instances checked")

layout.write(gds)
