#!/usr/bin/env python3
"""Hold the final DEF to the M7 reservation: blocked track share and no signal wire in the blockages."""
import argparse
import bisect
import os
import re
import sys

LAYER = "M7"
LEAST_SHARE = 1.0 / 3.0
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")


class Unreadable(Exception):
    pass


def route_via(words, index, last, vias, shapes, what):
    """Add the shapes of the via named at words[index], placed at the last point."""
    word = words[index]
    if word not in vias:
        raise Unreadable("word %s in a %sroute" % (word, what))
    if last is None:
        raise Unreadable("%svia %s without a point" % (what, word))
    orient = "N"
    if index + 1 < len(words) and words[index + 1] in ORIENTS:
        orient = words[index + 1]
        index += 1
    for rect in vias[word]:
        x1, y1, x2, y2 = turn(rect, orient)
        shapes.append((last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
    return index + 1


def route_point(words, index, last, on_layer, half, shapes, what):
    """Read one route point at words[index]; add the segment from the last point."""
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable("%s %s" % (what, " ".join(values)))
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    if last is not None and on_layer:
        shapes.append((min(last[0], x) - half, min(last[1], y) - half,
                       max(last[0], x) + half, max(last[1], y) + half))
    return (x, y), end + 1


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def turn(rect, orient):
    """A via's rectangle in the given orientation, about its origin."""
    x1, y1, x2, y2 = rect
    if orient in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = y1, x1, y2, x2
    if orient in ("S", "FN", "E", "FW"):
        x1, x2 = -x2, -x1
    if orient in ("S", "FS", "W", "FW"):
        y1, y2 = -y2, -y1
    return x1, y1, x2, y2


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# TECHNOLOGY
def read_tech(path):
    """Default width and spacing of the layer and the layer's shape in every fixed via, in microns."""
    width = None
    spacing = None
    vias = {}
    layer = None
    via = None
    shape_layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer == LAYER and via is None and width is None:
            width = float(words[1])
        elif words[0] == "SPACING" and layer == LAYER and via is None and spacing is None and len(words) == 3:
            spacing = float(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == layer and via is None:
            layer = None
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias.setdefault(via, [])
            shape_layer = None
        elif via is not None and words[0] == "LAYER":
            shape_layer = words[1].rstrip(";")
        elif via is not None and words[0] == "RECT" and shape_layer == LAYER:
            vias.setdefault(via, []).append(tuple(float(value) for value in words[1:5]))
        elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = None
    if width is None or spacing is None:
        raise Unreadable("no width or spacing for %s in %s" % (LAYER, path))
    return width, spacing, vias


# DEF
def statements(lines):
    """Statements of a DEF section, each as a list of words."""
    words = []
    for line in lines:
        line_words = line.replace(";", " ; ").split()
        words.extend(line_words)
        while ";" in line_words and ";" in words:
            end = words.index(";")
            yield words[:end]
            words = words[end + 1:]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1).splitlines() if match else None


def def_vias(text, dbu, tech_vias):
    """Shapes on the layer of the vias that the DEF defines, in database units."""
    vias = {name: [tuple(round(value * dbu) for value in rect) for rect in rects]
            for name, rects in tech_vias.items()}
    lines = section(text, "VIAS")
    if lines is None:
        return vias
    for words in statements(lines):
        if not words or words[0] != "-":
            continue
        name = words[1]
        rects = []
        if "VIARULE" in words:
            fields = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    fields[words[index + 1]] = words[index + 2:index + 8]
                index += 1
            bottom, _, top = fields["LAYERS"][:3]
            if LAYER not in (bottom, top):
                vias[name] = []
                continue
            cut_x, cut_y = (int(value) for value in fields["CUTSIZE"][:2])
            space_x, space_y = (int(value) for value in fields["CUTSPACING"][:2])
            enclosure = [int(value) for value in fields["ENCLOSURE"][:4]]
            rows, columns = (1, 1)
            if "ROWCOL" in fields:
                rows, columns = (int(value) for value in fields["ROWCOL"][:2])
            array_x = columns * cut_x + (columns - 1) * space_x
            array_y = rows * cut_y + (rows - 1) * space_y
            enclosure_x, enclosure_y = enclosure[0:2] if bottom == LAYER else enclosure[2:4]
            offset_x, offset_y = (0, 0)
            if "ORIGIN" in fields:
                offset_x, offset_y = (int(value) for value in fields["ORIGIN"][:2])
            rects.append((offset_x - array_x // 2 - enclosure_x, offset_y - array_y // 2 - enclosure_y,
                          offset_x + array_x // 2 + enclosure_x, offset_y + array_y // 2 + enclosure_y))
        else:
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] == LAYER:
                    values = [int(value) for value in words[index + 2:index + 10] if value not in "()"]
                    rects.append(tuple(values[:4]))
                elif word == "POLYGON" and words[index + 1] == LAYER:
                    raise Unreadable("via %s has a polygon on %s" % (name, LAYER))
        vias[name] = rects
    return vias


def ndr_widths(text):
    widths = {}
    lines = section(text, "NONDEFAULTRULES")
    if lines is None:
        return widths
    for words in statements(lines):
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 1] == LAYER and "WIDTH" in words[index:index + 4]:
                widths[words[1]] = int(words[index + 3])
    return widths


def routed_shapes(words, width, vias):
    """Shapes on the layer of one net's routing, in database units."""
    shapes = []
    index = 0
    layer = None
    last = None
    half = width // 2
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
            continue
        if word == "+":
            layer = None
            index += 1
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            last, index = route_point(words, index, last, layer == LAYER, half, shapes, "point")
            continue
        if word in ("TAPER", "VIRTUAL"):
            if word == "VIRTUAL":
                end = words.index(")", index)
                values = words[index + 2:end]
                last = (int(values[0]), int(values[1]))
                index = end + 1
            else:
                index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "RECT":
            values = [int(value) for value in words[index + 2:index + 6]]
            if layer == LAYER and last is not None:
                shapes.append((last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]))
            index += 7
            continue
        index = route_via(words, index, last, vias, shapes, "")
    return shapes


def special_shapes(words, vias):
    """Shapes on the layer of one supply net's wiring, in database units."""
    shapes = []
    index = 0
    layer = None
    last = None
    half = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            half = int(words[index + 2]) // 2
            last = None
            index += 3
            continue
        if word == "+":
            keyword = words[index + 1]
            if keyword in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if keyword == "RECT":
                values = [int(value) for value in words[index + 3:index + 11] if value not in "()"]
                if words[index + 2] == LAYER:
                    shapes.append(tuple(values[:4]))
                index += 11
                continue
            if keyword == "POLYGON" and words[index + 2] == LAYER:
                raise Unreadable("supply polygon on %s" % LAYER)
            layer = None
            index += 2
            continue
        if layer is None:
            index += 1
            continue
        if word == "(":
            last, index = route_point(words, index, last, layer == LAYER, half, shapes, "supply point")
            continue
        index = route_via(words, index, last, vias, shapes, "supply ")
    return shapes


def pin_shapes(text):
    """Shapes of the block's pins on the layer, in database units."""
    shapes = []
    for words in statements(section(text, "PINS") or []):
        if not words or words[0] != "-":
            continue
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 1] == LAYER:
                if place is None:
                    raise Unreadable("pin %s on %s without a place" % (words[1], LAYER))
                first = words.index("(", index)
                second = words.index("(", first + 1)
                values = [int(words[first + 1]), int(words[first + 2]), int(words[second + 1]), int(words[second + 2])]
                x1, y1, x2, y2 = turn(tuple(values), place[2])
                shapes.append((place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2))
            elif word == "POLYGON" and words[index + 1] == LAYER:
                raise Unreadable("pin polygon on %s" % LAYER)
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()

    def finish(verdict, text):
        print("%s m7 reserve: %s" % (verdict, text))
        os.makedirs(os.path.dirname(args.result) or ".", exist_ok=True)
        with open(args.result, "w") as result:
            result.write("%s %s\n" % (verdict, text))
        sys.exit(0 if verdict == "PASS" else 1)

    try:
        if not os.path.exists(args.def_file):
            raise Unreadable("missing %s" % args.def_file)
        width_um, spacing_um, tech_vias = read_tech(args.lef)
        text = open(args.def_file).read()
        dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        width = round(width_um * dbu)
        spacing = round(spacing_um * dbu)

        # TRACK CAPACITY
        tracks = re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER %s ;" % LAYER, text, re.M)
        if not tracks:
            raise Unreadable("no vertical %s tracks" % LAYER)
        positions = [int(start) + step_index * int(step) for start, count, step in tracks
                     for step_index in range(int(count))]
        blockages = []
        lines = section(text, "BLOCKAGES")
        for words in statements(lines or []):
            if words[:3] == ["-", "LAYER", LAYER]:
                if "POLYGON" in words:
                    raise Unreadable("polygon blockage on %s" % LAYER)
                if "RECT" not in words:
                    raise Unreadable("blockage on %s without a rectangle" % LAYER)
                for index, word in enumerate(words):
                    if word == "RECT":
                        values = [int(value) for value in words[index + 1:index + 9] if value not in "()"]
                        blockages.append(tuple(values[:4]))
        if not blockages:
            finish("FAIL", "no routing blockage on %s" % LAYER)

        total = 0
        blocked = 0
        for x in positions:
            if not die[0] <= x <= die[2]:
                continue
            total += die[3] - die[1]
            spans = sorted((rect[1], rect[3]) for rect in blockages if rect[0] < x + width / 2 and x - width / 2 < rect[2])
            covered_to = die[1]
            for low, high in spans:
                low = max(low, covered_to)
                if high > low:
                    blocked += high - low
                    covered_to = high
        share = blocked / total
        print("%d %s blockages, %d tracks, %.1f%% of the track length blocked" %
              (len(blockages), LAYER, len(positions), 100 * share))

        # SIGNAL WIRES
        vias = def_vias(text, dbu, tech_vias)
        rules = ndr_widths(text)
        lines = section(text, "NETS")
        if lines is None:
            raise Unreadable("no NETS section")
        wired = 0
        shapes_checked = 0
        intrusions = []
        layer_shapes = []
        for words in statements(lines):
            if not words or words[0] != "-":
                continue
            net = words[1]
            net_width = width
            if "NONDEFAULTRULE" in words:
                net_width = rules.get(words[words.index("NONDEFAULTRULE") + 1], width)
            if not any(word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for word in words):
                continue
            wired += 1
            for shape in routed_shapes(words, net_width, vias):
                shapes_checked += 1
                layer_shapes.append(shape)
                for rect in blockages:
                    if overlaps(shape, rect):
                        intrusions.append((net, shape))
                        break
        if wired == 0:
            raise Unreadable("no routed signal net")

        # FREE TRACKS
        # A reserved track lies with its whole wire width inside the
        # blockages over the die's full height. It is free when no shape of
        # the block on the layer, signal, supply or pin, comes within the
        # layer's spacing of that wire anywhere along it.
        supply_lines = section(text, "SPECIALNETS")
        if supply_lines is None:
            raise Unreadable("no SPECIALNETS section")
        supply_shapes = []
        for words in statements(supply_lines):
            if words and words[0] == "-":
                supply_shapes.extend(special_shapes(words, vias))
        layer_shapes.extend(supply_shapes)
        layer_shapes.extend(pin_shapes(text))
        reserved = []
        for x in sorted(set(positions)):
            spans = sorted((rect[1], rect[3]) for rect in blockages
                           if rect[0] <= x - width // 2 and x + width // 2 <= rect[2])
            covered_to = die[1]
            for low, high in spans:
                if low > covered_to:
                    break
                covered_to = max(covered_to, high)
            if covered_to >= die[3]:
                reserved.append(x)
        reach = width // 2 + spacing
        obstructed = set()
        for shape in layer_shapes:
            first = bisect.bisect_right(reserved, shape[0] - reach)
            last = bisect.bisect_left(reserved, shape[2] + reach)
            obstructed.update(reserved[first:last])
        free = len(reserved) - len(obstructed)
    except Unreadable as error:
        finish("FAIL", "cannot measure: %s" % error)
    except (AttributeError, ValueError, IndexError, KeyError) as error:
        finish("FAIL", "cannot measure: unparsed DEF (%s)" % error)

    print("%d routed nets, %d shapes on %s checked, %d inside a blockage" %
          (wired, shapes_checked, LAYER, len(intrusions)))
    for net, shape in intrusions[:20]:
        print("  %s at (%.3f %.3f) (%.3f %.3f)" % ((net,) + tuple(value / dbu for value in shape)))
    print("%d supply shapes on %s, %d of %d tracks inside the blockages from edge to edge, %d of them free, "
          "%d obstructed" % (len(supply_shapes), LAYER, len(reserved), len(set(positions)), free, len(obstructed)))
    summary = "%.1f%% of %s track length blocked, %d signal shapes in the blockages, %d of %d tracks free edge to edge" % (
        100 * share, LAYER, len(intrusions), free, len(set(positions)))
    if share < LEAST_SHARE or intrusions:
        finish("FAIL", summary)
    finish("PASS", summary)


if __name__ == "__main__":
    main()
