import re
import sys
import traceback

import pya

ROUTING = [f"M{level}" for level in range(1, 8)]
MESH = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def rect_of(numbers, scale):
    x1, y1, x2, y2 = (round(float(number) * scale) for number in numbers)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_abstract(path):
    pins = {}
    obstructions = []
    size = None
    scale = 1000
    section = None
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "DATABASE":
            scale = int(words[2])
        elif key == "SIZE":
            size = (round(float(words[1]) * scale), round(float(words[3]) * scale))
        elif key == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": set()}
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and section == "pin" and words[1:] == [name]:
            section = None
        elif key == "END" and section == "obs" and len(words) == 1:
            section = None
        elif section == "pin" and key in ("DIRECTION", "USE"):
            pins[name][key.lower()] = words[1]
        elif section and key == "LAYER":
            layer = words[1]
        elif section and key == "RECT":
            numbers = [word for word in words[1:] if re.fullmatch(r"-?[0-9.]+", word)][-4:]
            rect = rect_of(numbers, scale)
            if section == "pin":
                pins[name]["shapes"].add((layer, rect))
            else:
                obstructions.append((layer, rect))
    return size, pins, obstructions


def statements(path, sections):
    """Each statement of the named DEF sections as a list of words, with its section."""
    section = None
    words = []
    for line in open(path):
        head = line.split(None, 1)
        if not head:
            continue
        if section is None:
            if head[0] in sections or head[0] in ("DIEAREA", "UNITS"):
                if head[0] in ("DIEAREA", "UNITS"):
                    yield head[0], line.replace(";", " ").split()
                else:
                    section = head[0]
            elif head[0] == "NETS":
                return
            continue
        if head[0] == "END" and line.split()[1:2] == [section]:
            section = None
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield section, words
                words = []
            else:
                words.append(word)


def orient(rect, at, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
    }[orientation]
    (ax, ay), (bx, by) = (turn(x, y) for x, y in corners)
    return (min(ax, bx) + at[0], min(ay, by) + at[1], max(ax, bx) + at[0], max(ay, by) + at[1])


def points(words):
    """The points of a DEF path, with '*' taken from the point before."""
    found = []
    at = 0
    while at < len(words):
        if words[at] == "(":
            end = words.index(")", at)
            values = words[at + 1:end]
            last = found[-1] if found else (0, 0)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            found.append((x, y))
            at = end
        at += 1
    return found


def read_design(path):
    scale = 1000
    die = None
    pins = {}
    stripes = {}
    for section, words in statements(path, ("PINS", "SPECIALNETS")):
        if section == "UNITS":
            scale = int(words[3])
        elif section == "DIEAREA":
            corners = points(words[1:])
            die = (corners[0][0], corners[0][1], corners[1][0], corners[1][1])
        elif section == "PINS":
            name = words[1]
            pin = {"direction": None, "use": None, "shapes": set()}
            ports = []
            shapes = []
            at = 2
            while at < len(words):
                word = words[at]
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = words[at + 1]
                elif word == "PORT":
                    if shapes:
                        ports.append(shapes)
                    shapes = []
                elif word == "LAYER":
                    corners = points(words[at + 2:at + 12])[:2]
                    shapes.append([words[at + 1], (*corners[0], *corners[1])])
                elif word in ("PLACED", "FIXED", "COVER"):
                    location = points(words[at + 1:at + 5])[0]
                    for shape in shapes:
                        shape.append((location, words[at + 5]))
                at += 1
            ports.append(shapes)
            for shape in [shape for port in ports for shape in port]:
                layer, rect, (location, orientation) = shape
                placed = orient(rect, location, orientation)
                pin["shapes"].add((layer, (placed[0] - die[0], placed[1] - die[1], placed[2] - die[0], placed[3] - die[1])))
            pins[name] = pin
        elif section == "SPECIALNETS" and words[1] in SUPPLIES:
            net = words[1]
            segment = []
            for word in words + ["NEW"]:
                if word in ("ROUTED", "FIXED", "COVER", "NEW") and len(segment) > 1:
                    layer, width = segment[0], int(segment[1])
                    path = points(segment)
                    if layer in MESH and len(path) > 1:
                        for (x1, y1), (x2, y2) in zip(path, path[1:]):
                            half = width // 2
                            if x1 == x2:
                                rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                            else:
                                rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                            stripes.setdefault(net, set()).add((layer, (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])))
                if word in ("ROUTED", "FIXED", "COVER", "NEW"):
                    segment = [None]
                elif segment == [None]:
                    segment = [word]
                elif segment:
                    segment.append(word)
    if scale != 1000:
        raise ValueError(f"{path}: {scale} units a micron, the abstract has 1000")
    return die, pins, stripes


def edge(rect, width, height):
    x1, y1, x2, y2 = rect
    sides = [side for side, touches in (("W", x1 == 0), ("E", x2 == width), ("S", y1 == 0), ("N", y2 == height)) if touches]
    return "".join(sides) or "inside"


def check_pins(size, lef_pins, def_pins):
    failures = []
    signals = sorted(name for name, pin in def_pins.items() if name not in SUPPLIES)
    lef_signals = sorted(name for name in lef_pins if name not in SUPPLIES)
    for name in sorted(set(signals) ^ set(lef_signals)):
        failures.append(f"{name} only in the {'DEF' if name in def_pins else 'LEF'}")
    tally = {}
    for name in sorted(set(signals) & set(lef_signals)):
        lef, design = lef_pins[name], def_pins[name]
        lef_edges = sorted({(edge(rect, *size), layer) for layer, rect in lef["shapes"]})
        def_edges = sorted({(edge(rect, *size), layer) for layer, rect in design["shapes"]})
        if lef["direction"] != design["direction"]:
            failures.append(f"{name} is {lef['direction']} in the LEF, {design['direction']} in the DEF")
        if lef_edges != def_edges:
            failures.append(f"{name} on {lef_edges} in the LEF, {def_edges} in the DEF")
        elif lef["shapes"] != design["shapes"]:
            failures.append(f"{name} has other shapes in the LEF than in the DEF")
        for side, layer in lef_edges:
            tally[(side, layer)] = tally.get((side, layer), 0) + 1
    summary = ", ".join(f"{side} {layer} {count}" for (side, layer), count in sorted(tally.items()))
    return failures, f"{len(lef_signals)} signal pins ({summary})", "names, directions, edges, layers and shapes as in the DEF"


def check_supplies(lef_pins, def_pins, stripes):
    failures = []
    counts = []
    for net, use in SUPPLIES.items():
        lef = lef_pins.get(net)
        if lef is None:
            failures.append(f"no {net} pin")
            continue
        if lef["use"] != use:
            failures.append(f"{net} is USE {lef['use']}, not {use}")
        off_mesh = sorted({layer for layer, rect in lef["shapes"] if layer not in MESH})
        if off_mesh:
            failures.append(f"{net} has shapes on {' '.join(off_mesh)}")
        mesh = stripes.get(net, set())
        if not mesh:
            failures.append(f"the DEF has no {net} stripes on {' or '.join(MESH)}")
        if lef["shapes"] != mesh:
            failures.append(f"{net}: {len(lef['shapes'] - mesh)} LEF shapes not in the DEF's mesh, "
                            f"{len(mesh - lef['shapes'])} mesh stripes not in the LEF")
        if net in def_pins and def_pins[net]["shapes"] != lef["shapes"]:
            failures.append(f"{net} has other shapes in the LEF than the DEF's pin")
        counts.append(f"{net} " + " ".join(f"{layer} {sum(1 for shape in lef['shapes'] if shape[0] == layer)}" for layer in MESH))
    return failures, ", ".join(counts), "the same stripes as the DEF's mesh and supply pins"


def regions(layout, cell, purposes_left_out):
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        layer, _, purpose = name.partition(".")
        if layer not in ROUTING or purpose in purposes_left_out:
            continue
        found.setdefault(layer, pya.Region()).insert(cell.begin_shapes_rec(index))
    return found


def check_obstructions(obstructions, abstract, design, lefs):
    failures = []
    counts = {layer: sum(1 for shape in obstructions if shape[0] == layer) for layer in ROUTING}
    missing = [layer for layer in ROUTING if not counts[layer]]
    if missing:
        failures.append(f"no obstruction on {' '.join(missing)}")

    # every shape of the layout on M1 to M7, the cells' own included, must lie under an
    # obstruction or a pin of the abstract
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = pya.Layout()
    layout.read(design, options)
    drawn = regions(layout, layout.top_cell(), {"BLK", "LABEL"})
    options = pya.LoadLayoutOptions()
    options.lefdef_config.lef_files = lefs[:1]
    view = pya.Layout()
    view.read(abstract, options)
    covered = regions(view, view.cell(view.top_cell().name), {"LABEL"})
    for layer in ROUTING:
        bare = drawn.get(layer, pya.Region()) - covered.get(layer, pya.Region())
        if not bare.is_empty():
            box = bare.bbox()
            failures.append(f"{layer}: {bare.area() * layout.dbu ** 2:.3f} um2 of the layout outside the abstract, "
                            f"within ({box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f}) "
                            f"({box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f})")
    counted = " ".join(f"{layer} {counts[layer]}" for layer in ROUTING)
    return failures, f"obstruction rectangles {counted}", "every shape of the layout on M1 to M7 under an obstruction or a pin"


def report(label, failures, summary, claim):
    if failures:
        for failure in failures[:10]:
            print(f"abstract {label}: {failure}")
        print(f"FAIL hand-off abstract {label}: {len(failures)} faults, {summary}")
    else:
        print(f"PASS hand-off abstract {label}: {summary}, {claim}")
    return not failures


try:
    size, lef_pins, obstructions = read_abstract(abstract)
    die, def_pins, stripes = read_design(design)
    if size != (die[2] - die[0], die[3] - die[1]):
        raise ValueError(f"the abstract is {size} and the die {die}")
    results = [
        report("pins", *check_pins(size, lef_pins, def_pins)),
        report("obstructions", *check_obstructions(obstructions, abstract, design, lefs.split())),
        report("supply", *check_supplies(lef_pins, def_pins, stripes)),
    ]
except Exception:
    print(traceback.format_exc().strip().splitlines()[-1])
    print("FAIL hand-off abstract: the check could not run")
    sys.exit(2)
sys.exit(0 if all(results) else 1)
