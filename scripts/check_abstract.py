#!/usr/bin/env python3
# Abstract LEF read-back

import pathlib
import sys

DESIGN = "t2_estimator"
DIE = (5121.60, 1024.38)

# Half the LEF's database unit of 1 nm
TOLERANCE = 0.0005

# Edge and layer of each pin-order file
EDGES = {
    "fft_order.txt": ("north", "Metal4"),
    "est_order.txt": ("south", "Metal4"),
    "west_order.txt": ("west", "Metal3"),
    "east_order.txt": ("east", "Metal3"),
}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"

# Statements that carry nothing that the checks read
IGNORED = {
    "top": {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"},
    "macro": {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ"},
    "pin": {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
            "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
            "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMODEL", "ANTENNAMAXAREACAR",
            "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"},
    "port": {"CLASS"},
    "obs": set(),
}


class Abstract:
    def __init__(self):
        self.macros = []
        self.size = None
        self.pins = {}
        self.obstructions = {}
        self.unparsed = []


def shape_box(words):
    """Bounding box of a RECT or POLYGON statement, without its MASK."""
    if len(words) > 1 and words[1] == "MASK":
        words = words[:1] + words[3:]
    values = [float(word) for word in words[1:]]
    if words[0] == "RECT" and len(values) != 4:
        raise ValueError("RECT needs four numbers")
    if words[0] == "POLYGON" and (len(values) < 6 or len(values) % 2):
        raise ValueError("POLYGON needs pairs of numbers")
    xs, ys = values[0::2], values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lef(path):
    abstract = Abstract()
    state, pin, layer = "top", None, None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        try:
            if keyword in IGNORED.get(state, ()):
                continue
            if state == "top":
                if keyword == "UNITS":
                    state = "units"
                elif keyword == "MACRO":
                    abstract.macros.append(words[1])
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "done"
                else:
                    raise ValueError("unexpected statement")
            elif state == "units":
                if words == ["END", "UNITS"]:
                    state = "top"
                elif keyword != "DATABASE" or words[1] != "MICRONS":
                    raise ValueError("unexpected statement in UNITS")
            elif state == "macro":
                if keyword == "SIZE":
                    if len(words) != 4 or words[2] != "BY":
                        raise ValueError("SIZE needs 'x BY y'")
                    abstract.size = (float(words[1]), float(words[3]))
                elif keyword == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                    if pin["name"] in abstract.pins:
                        raise ValueError("pin given twice")
                    abstract.pins[pin["name"]] = pin
                    state = "pin"
                elif keyword == "OBS":
                    state, layer = "obs", None
                elif keyword == "END" and words[1:] == abstract.macros[-1:]:
                    state = "top"
                else:
                    raise ValueError("unexpected statement in MACRO")
            elif state == "pin":
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword == "PORT":
                    state, layer = "port", None
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    state = "macro"
                else:
                    raise ValueError("unexpected statement in PIN")
            elif state in ("port", "obs"):
                if keyword == "LAYER":
                    layer = words[1]
                elif keyword in ("RECT", "POLYGON"):
                    if layer is None:
                        raise ValueError("shape before any LAYER")
                    box = shape_box(words)
                    if state == "port":
                        pin["shapes"].append((layer, box))
                    else:
                        abstract.obstructions.setdefault(layer, []).append(box)
                elif keyword == "VIA":
                    raise ValueError("VIA shapes are not read")
                elif words == ["END"]:
                    state = "pin" if state == "port" else "macro"
                else:
                    raise ValueError("unexpected statement in %s" % state.upper())
            else:
                raise ValueError("statement after END LIBRARY")
        except (ValueError, IndexError) as error:
            abstract.unparsed.append("line %d: %s (%s)" % (number, raw.strip(), error))
    if state not in ("top", "done"):
        abstract.unparsed.append("file ends inside a %s" % state.upper())
    return abstract


def read_orders(pins_dir):
    orders = {}
    for name in EDGES:
        names = []
        for raw in (pins_dir / name).read_text().splitlines():
            line = raw.split("#", 1)[0].strip()
            if line:
                names.append(line)
        orders[name] = names
    return orders


def on_edge(box, edge):
    x0, y0, x1, y1 = box
    width, height = DIE
    touches = {
        "north": abs(y1 - height) <= TOLERANCE,
        "south": abs(y0) <= TOLERANCE,
        "west": abs(x0) <= TOLERANCE,
        "east": abs(x1 - width) <= TOLERANCE,
    }
    return touches[edge]


def inside_die(box):
    x0, y0, x1, y1 = box
    return x0 >= -TOLERANCE and y0 >= -TOLERANCE and x1 <= DIE[0] + TOLERANCE and y1 <= DIE[1] + TOLERANCE


def main():
    root = pathlib.Path(__file__).resolve().parent.parent
    if len(sys.argv) not in (2, 3):
        print("usage: check_abstract.py LEF [PIN_ORDER_DIR]")
        return 1
    lef_path = pathlib.Path(sys.argv[1])
    pins_dir = pathlib.Path(sys.argv[2]) if len(sys.argv) == 3 else root / "flow" / "pins"
    results = []

    def result(name, ok, detail):
        ok = bool(ok)
        results.append(ok)
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))

    # Read the abstract and the pin orders
    print("Reading %s" % lef_path)
    try:
        abstract = read_lef(lef_path)
        orders = read_orders(pins_dir)
    except OSError as error:
        result("read", False, str(error))
        return 1
    result("parse", not abstract.unparsed and abstract.macros == [DESIGN],
           "macros %s, %d unparsed" % (abstract.macros, len(abstract.unparsed)))
    for line in abstract.unparsed[:20]:
        print("  unparsed %s" % line)

    # Compare the outline with the die
    size = abstract.size
    result("size", size is not None and abs(size[0] - DIE[0]) <= TOLERANCE and abs(size[1] - DIE[1]) <= TOLERANCE,
           "SIZE %s, die %.2f x %.2f um" % ("missing" if size is None else "%.3f x %.3f" % size, *DIE))

    # Match the signal pins with the pin-order files
    ordered = [name for names in orders.values() for name in names]
    signals = [name for name, pin in abstract.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    missing = sorted(set(ordered) - set(signals))
    extra = sorted(set(signals) - set(ordered))
    twice = sorted({name for name in ordered if ordered.count(name) > 1})
    result("pin set", not missing and not extra and not twice,
           "%d signal pins, %d in the order files, missing %s, extra %s, listed twice %s"
           % (len(signals), len(ordered), missing[:10], extra[:10], twice[:10]))

    # Hold each pin to its edge and layer, and each edge to its order
    for file_name, names in orders.items():
        edge, layer = EDGES[file_name]
        wrong = []
        places = []
        for name in names:
            shapes = abstract.pins.get(name, {}).get("shapes", [])
            if not shapes:
                continue
            for shape_layer, box in shapes:
                if shape_layer != layer or not on_edge(box, edge) or not inside_die(box):
                    wrong.append("%s %s (%.3f %.3f %.3f %.3f)" % (name, shape_layer, *box))
            x0, y0, x1, y1 = shapes[0][1]
            places.append((x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2)
        result("%s edge" % edge, not wrong and places,
               "%d pins on %s at the %s edge, %d off it %s" % (len(places), layer, edge, len(wrong), wrong[:5]))
        out_of_order = [names[index + 1] for index in range(len(places) - 1) if places[index + 1] <= places[index]]
        result("%s order" % edge, not out_of_order,
               "%s, %d out of order %s" % (file_name, len(out_of_order), out_of_order[:5]))

    # Check the supplies
    for name, use in SUPPLIES.items():
        pin = abstract.pins.get(name)
        if pin is None:
            result("supply %s" % name, False, "no PIN %s" % name)
            continue
        layers = sorted({shape_layer for shape_layer, box in pin["shapes"]})
        outside = [box for shape_layer, box in pin["shapes"] if not inside_die(box)]
        result("supply %s" % name, pin["use"] == use and layers == [SUPPLY_LAYER] and not outside,
               "USE %s, %d shapes on %s, %d outside the die"
               % (pin["use"], len(pin["shapes"]), layers, len(outside)))

    # Check the obstructions
    for layer in OBSTRUCTED:
        boxes = abstract.obstructions.get(layer, [])
        outside = [box for box in boxes if not inside_die(box)]
        result("obstruction %s" % layer, boxes and not outside,
               "%d shapes, %d outside the die" % (len(boxes), len(outside)))

    # Leave the chip's layers free
    used = []
    for layer in CHIP_LAYERS:
        count = len(abstract.obstructions.get(layer, []))
        count += sum(1 for pin in abstract.pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer)
        if count:
            used.append("%s %d" % (layer, count))
    result("chip layers", not used, "shapes on %s: %s" % (" and ".join(CHIP_LAYERS), used or "none"))

    failed = results.count(False)
    print("%s: %d checks, %d failed" % ("ABSTRACT PASS" if failed == 0 else "ABSTRACT FAIL", len(results), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
