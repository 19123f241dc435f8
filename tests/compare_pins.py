import argparse
import sys


class LefError(Exception):
    pass


def read_macro(path):
    """Name, size and pins of the one macro in an abstract LEF. Each pin is its direction, its use
    and its shapes as (layer, rectangle) in microns, sorted."""
    name, size, pins = None, None, {}
    pin, layer = None, None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "MACRO":
                if name is not None:
                    raise LefError(f"{path}:{number}: a second macro, {fields[1]}")
                name = fields[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(fields[1]), float(fields[3]))
            elif keyword == "PIN":
                pin = fields[1]
                if pin in pins:
                    raise LefError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = fields[1]
            elif keyword == "USE":
                pins[pin]["use"] = fields[1]
            elif keyword == "LAYER":
                layer = fields[1]
            elif keyword == "RECT":
                if layer is None:
                    raise LefError(f"{path}:{number}: a rectangle of pin {pin} before any layer")
                rectangle = tuple(round(float(value), 4) for value in fields[-4:])
                pins[pin]["shapes"].append((layer, rectangle))
            elif keyword in ("POLYGON", "VIA"):
                raise LefError(f"{path}:{number}: pin {pin} has a {keyword}, which this check does not read")
            elif keyword == "END" and fields[1:] == [pin]:
                pins[pin]["shapes"].sort()
                pin, layer = None, None
    if name is None or size is None:
        raise LefError(f"{path}: no macro with a size")
    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if not pins:
        raise LefError(f"{path}: macro {name} has no pins")
    return name, size, pins


def difference(base, grade):
    """What differs between two pins of one name, or None."""
    for key in ("direction", "use"):
        if base[key] != grade[key]:
            return f"{key} {grade[key]}, the base's {base[key]}"
    base_layers = sorted({layer for layer, _ in base["shapes"]})
    grade_layers = sorted({layer for layer, _ in grade["shapes"]})
    if base_layers != grade_layers:
        return f"layer {' '.join(grade_layers)}, the base's {' '.join(base_layers)}"
    if len(base["shapes"]) != len(grade["shapes"]):
        return f"{len(grade['shapes'])} shapes, the base's {len(base['shapes'])}"

    def extent(rectangle):
        return round(rectangle[2] - rectangle[0], 4), round(rectangle[3] - rectangle[1], 4)

    for (layer, base_box), (_, grade_box) in zip(base["shapes"], grade["shapes"]):
        if base_box == grade_box:
            continue
        if extent(base_box) != extent(grade_box):
            return (f"shape {extent(grade_box)[0]} x {extent(grade_box)[1]} on {layer}, "
                    f"the base's {extent(base_box)[0]} x {extent(base_box)[1]}")
        return (f"place ({grade_box[0]}, {grade_box[1]}) on {layer}, the base's ({base_box[0]}, {base_box[1]}), "
                f"moved by ({grade_box[0] - base_box[0]:+.3f}, {grade_box[1] - base_box[1]:+.3f}) um")
    return None


def main():
    parser = argparse.ArgumentParser(description="compare a speed grade's abstract with the base's, pin by pin")
    parser.add_argument("base", help="the base's LEF of the level")
    parser.add_argument("grade", help="the grade's LEF of the same level")
    args = parser.parse_args()

    try:
        base_name, base_size, base_pins = read_macro(args.base)
        grade_name, grade_size, grade_pins = read_macro(args.grade)
    except (OSError, ValueError, IndexError, LefError) as error:
        print(f"FAIL unreadable: {error}")
        return 1

    failures = 0
    if grade_name != base_name:
        print(f"FAIL macro: {grade_name}, the base's {base_name}")
        failures += 1
    if grade_size != base_size:
        print(f"FAIL size: {grade_size[0]} x {grade_size[1]} um, the base's {base_size[0]} x {base_size[1]}")
        failures += 1
    for name in sorted(set(base_pins) | set(grade_pins)):
        if name not in grade_pins:
            print(f"FAIL {name}: missing from the grade")
        elif name not in base_pins:
            print(f"FAIL {name}: not in the base")
        else:
            fault = difference(base_pins[name], grade_pins[name])
            if fault is None:
                continue
            print(f"FAIL {name}: {fault}")
        failures += 1

    shapes = sum(len(pin["shapes"]) for pin in grade_pins.values())
    print(f"pins: {base_name} {grade_size[0]} x {grade_size[1]} um, {len(grade_pins)} pins with {shapes} shapes "
          f"in {args.grade} against {len(base_pins)} in {args.base}, {failures} differ")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
