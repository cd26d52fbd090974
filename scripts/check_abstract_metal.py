"""Compare the metal of a level's LEF abstract with that of its GDS.

Every metal shape drawn in the GDS must lie under a pin or an obstruction of
the LEF on its layer, and every pin shape must lie on drawn metal. On the
strap layer, a drawn shape that touches a pin must be a pin over its whole
extent, so that the supply straps are pins over their whole length.
"""

import argparse
import sys

import klayout.db as db


def read_layer_map(path):
    layers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(","):
            layers[fields[0]] = (int(fields[2]), int(fields[3]))
    return layers


def read_lef(path, macro):
    pins = {}
    obstructions = {}
    section = None
    layer = None
    inside = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "PIN":
            section = ("pin", words[1])
        elif words[0] == "OBS":
            section = ("obs", None)
        elif words[0] == "END" and len(words) == 2 and words[1] == macro:
            inside = False
        elif words[0] == "END" and section and (section[0] == "obs" or words[1:2] == [section[1]]):
            section = None
            layer = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            if layer is None or len(words) != 6 or words[5] != ";":
                sys.exit(f"{path}:{number}: unread RECT line")
            rect = [float(value) for value in words[1:5]]
            target = pins if section[0] == "pin" else obstructions
            target.setdefault(layer, []).append((section[1], rect))
        elif words[0] in ("POLYGON", "PATH", "VIA") and section:
            sys.exit(f"{path}:{number}: {words[0]} shapes are not read")
    return pins, obstructions


def region(shapes, dbu):
    result = db.Region()
    for _, (left, bottom, right, top) in shapes:
        result.insert(db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top / dbu)))
    return result.merged()


def describe(shapes, dbu, count=5):
    boxes = [polygon.bbox() for polygon in shapes.each()][:count]
    return ", ".join(f"({box.left * dbu:g} {box.bottom * dbu:g} {box.right * dbu:g} {box.top * dbu:g})" for box in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"])
    parser.add_argument("--strap-layer", default="TopMetal1")
    arguments = parser.parse_args()

    layer_map = read_layer_map(arguments.layer_map)
    pins, obstructions = read_lef(arguments.lef, arguments.top)
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.top)
    if cell is None:
        sys.exit(f"{arguments.gds}: no cell {arguments.top}")
    dbu = layout.dbu
    store = db.DeepShapeStore()

    failed = False
    for name in arguments.layers:
        if name not in layer_map:
            sys.exit(f"{arguments.layer_map}: no drawing layer for {name}")
        index = layout.find_layer(*layer_map[name])
        metal = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index), store).merged()
        pin_region = region(pins.get(name, []), dbu)
        obstruction_region = region(obstructions.get(name, []), dbu)
        faults = []

        uncovered = metal - (pin_region + obstruction_region)
        if not uncovered.is_empty():
            faults.append(f"{uncovered.count()} drawn shapes neither pin nor obstruction, "
                          f"{uncovered.area() * dbu * dbu:.1f} um2: {describe(uncovered, dbu)}")
        floating = pin_region - metal
        if not floating.is_empty():
            faults.append(f"{floating.count()} pin shapes on no drawn metal: {describe(floating, dbu)}")
        if name == arguments.strap_layer:
            partial = metal.interacting(pin_region) - pin_region
            if not partial.is_empty():
                faults.append(f"{partial.count()} parts of pinned straps not a pin, "
                              f"{partial.area() * dbu * dbu:.1f} um2: {describe(partial, dbu)}")

        nets = sorted({net for net, _ in pins.get(name, [])})
        print(f"{name}: drawn {metal.area() * dbu * dbu:.1f} um2 in {metal.count()} shapes, "
              f"pins {pin_region.area() * dbu * dbu:.1f} um2 ({' '.join(nets) if nets else 'none'}), "
              f"obstructed {obstruction_region.area() * dbu * dbu:.1f} um2: "
              + ("FAIL" if faults else "pass"))
        for fault in faults:
            print(f"  {fault}")
        failed = failed or bool(faults)

    print(f"{arguments.top} abstract metal: {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
