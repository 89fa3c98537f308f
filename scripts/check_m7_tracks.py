#!/usr/bin/env python3
"""M7 track check."""

import argparse
import os
import re
import sys
from pathlib import Path

LAYER = "M7"
RESERVED_EVERY = 3
TECH_LEF = "lef/asap7_tech_1x_201209.lef"
KEYWORDS_IN_ROUTE = {"SHAPE", "MASK", "STYLE"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


def read_lef_vias(path, scale):
    """Metal rectangles and routing layers of the technology LEF's vias, in DEF units."""
    vias = {}
    name = None
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2:
            name = words[1]
            vias[name] = {"layers": [], "rects": []}
        elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
            if re.fullmatch(r"M\d+", layer):
                vias[name]["layers"].append(layer)
        elif name and words[0] == "RECT" and layer and re.fullmatch(r"M\d+", layer):
            x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
            vias[name]["rects"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return vias


def statements(lines):
    """Join the lines of a DEF section into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if any(part.strip() for part in text):
        raise DefError("section ends inside a statement")


def read_def_vias(lines, vias):
    """Add the DEF's own vias: fixed rectangles or a via rule's cut array."""
    for statement in statements(lines):
        tokens = statement.replace(";", " ").split()
        if not tokens or tokens[0] != "-":
            raise DefError(f"unparsed via statement: {statement[:80]}")
        name = tokens[1]
        via = {"layers": [], "rects": []}
        values = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                raise DefError(f"unparsed via {name} near {tokens[index]}")
            key = tokens[index + 1]
            if key in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                end = index + 3
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                numbers = [int(token) for token in tokens[index + 3:end] if re.fullmatch(r"-?\d+", token)]
                if re.fullmatch(r"M\d+", layer):
                    xs, ys = numbers[0::2], numbers[1::2]
                    via["rects"].append((layer, min(xs), min(ys), max(xs), max(ys)))
                    if layer not in via["layers"]:
                        via["layers"].append(layer)
                index = end
            else:
                end = index + 2
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                values[key] = tokens[index + 2:end]
                index = end
        if "VIARULE" in values:
            bottom, _, top = values["LAYERS"]
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3]),
            ):
                x0 = origin_x + offset_x - width // 2 - enclosure_x
                y0 = origin_y + offset_y - height // 2 - enclosure_y
                via["rects"].append((layer, x0, y0, x0 + width + 2 * enclosure_x, y0 + height + 2 * enclosure_y))
            via["layers"] = [bottom, top]
        vias[name] = via


def route_shapes(tokens, start, widths, vias, special):
    """Walk one routing statement from its layer name; yield (layer, box, kind) and return the next index."""
    shapes = []
    index = start
    layer = None
    width = 0
    point = None
    extension = 0

    def begin(at):
        nonlocal layer, width, point
        layer = tokens[at]
        width = widths.get(layer, 0)
        point = None
        at += 1
        if special and at < len(tokens) and re.fullmatch(r"\d+", tokens[at]):
            width = int(tokens[at])
            at += 1
        return at

    index = begin(index)
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 < len(tokens) and tokens[index + 1] in KEYWORDS_IN_ROUTE:
                index += 3
                continue
            break
        if token == ";":
            break
        if token == "NEW":
            index = begin(index + 1)
            continue
        if token in ("TAPER",):
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"unparsed point {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) == 3 else (0 if special else width // 2)
            if point is not None and (x, y) != point:
                half = width // 2
                start_ext = extension
                if x == point[0]:
                    box = (x - half, min(y, point[1]) - start_ext, x + half, max(y, point[1]) + ext)
                elif y == point[1]:
                    box = (min(x, point[0]) - start_ext, y - half, max(x, point[0]) + ext, y + half)
                else:
                    raise DefError(f"diagonal wire on {layer} at {point}")
                shapes.append((layer, box, "wire"))
            point = (x, y)
            extension = ext
            index = close + 1
            continue
        if token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            point = (int(values[0]) if values[0] != "*" else point[0], int(values[1]) if values[1] != "*" else point[1])
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:close])
            box = (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1)
            shapes.append((layer, box, "patch"))
            index = close + 1
            continue
        if token in vias:
            if point is None:
                raise DefError(f"via {token} without a point")
            via = vias[token]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
            places = [point]
            if index < len(tokens) and tokens[index] == "DO":
                count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                places = [(point[0] + i * step_x, point[1] + j * step_y) for i in range(count_x) for j in range(count_y)]
                index += 7
            for place in places:
                for via_layer, x0, y0, x1, y1 in via["rects"]:
                    shapes.append((via_layer, (place[0] + x0, place[1] + y0, place[0] + x1, place[1] + y1), "via"))
            others = [name for name in via["layers"] if name != layer]
            if len(others) == 1:
                layer = others[0]
                width = widths.get(layer, width)
            continue
        raise DefError(f"unparsed routing token {token}")
    return shapes, index


def parse_nets(lines, widths, vias, special, nondefault):
    """Yield (net, use, layer, box, kind) for every routed shape of a NETS or SPECIALNETS section."""
    for statement in statements(lines):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
        if not tokens or tokens[0] != "-":
            raise DefError(f"unparsed net statement: {statement[:80]}")
        name = tokens[1]
        use = "SIGNAL"
        net_widths = widths
        found = []
        index = 2
        while index < len(tokens) and tokens[index] != ";":
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key in ROUTE_STARTS:
                    if key == "NOSHIELD":
                        index += 2
                        shapes, index = route_shapes(tokens, index, net_widths, vias, special)
                    else:
                        shapes, index = route_shapes(tokens, index + 2, net_widths, vias, special)
                    found.extend(shapes)
                    continue
                if key == "USE":
                    use = tokens[index + 2]
                elif key == "NONDEFAULTRULE":
                    net_widths = dict(widths, **nondefault.get(tokens[index + 2], {}))
                index += 2
                continue
            index += 1
        for layer, box, kind in found:
            yield name, use, layer, box, kind


def read_nondefault(lines):
    """Wire widths of each non-default rule, by layer."""
    rules = {}
    for statement in statements(lines):
        tokens = statement.replace(";", " ").split()
        if not tokens or tokens[0] != "-":
            raise DefError(f"unparsed rule: {statement[:80]}")
        rule = rules.setdefault(tokens[1], {})
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                rule[tokens[index + 1]] = int(tokens[index + 3])
    return rules


def sections(path):
    """Split the DEF into its header lines and sections."""
    found = {"HEADER": []}
    current = "HEADER"
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current == "HEADER" and words[0] in ("VIAS", "NONDEFAULTRULES", "NETS", "SPECIALNETS", "BLOCKAGES", "PINS", "COMPONENTS"):
                current = words[0]
                found[current] = []
                continue
            if current != "HEADER" and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "HEADER"
                continue
            found[current].append(line.rstrip("\n"))
    if current != "HEADER":
        raise DefError(f"section {current} has no end")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""))
    parser.add_argument("--report", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # Read the header: units, die and the M7 track grid
    print(f"m7 tracks: reading {args.def_file}")
    parts = sections(args.def_file)
    header = " ".join(parts["HEADER"])
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", header).groups()]
    track = re.search(rf"TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {LAYER} ;", header)
    if not track:
        raise DefError(f"no {LAYER} tracks in x")
    first, count, step = (int(value) for value in track.groups())
    reserved = [first + step * index for index in range(RESERVED_EVERY - 1, count, RESERVED_EVERY)]
    reserved_set = set(reserved)

    # Read the vias and the wire widths of the layers
    lef = Path(args.platform) / TECH_LEF
    vias = read_lef_vias(lef, units)
    read_def_vias(parts.get("VIAS", []), vias)
    widths = {}
    layer_name = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer_name = words[1]
        elif layer_name and len(words) >= 2 and words[0] == "WIDTH" and layer_name not in widths:
            widths[layer_name] = round(float(words[1]) * units)
    half_width = widths[LAYER] // 2
    nondefault = read_nondefault(parts.get("NONDEFAULTRULES", []))

    # Find the routing blockages over each reserved track
    blocked = set()
    for statement in statements(parts.get("BLOCKAGES", [])):
        match = re.search(rf"LAYER {LAYER}\b.*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not match:
            continue
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        center = (x0 + x1) // 2
        if center in reserved_set and x0 <= center - half_width and x1 >= center + half_width \
                and y0 <= die[1] and y1 >= die[3]:
            blocked.add(center)

    # Collect the M7 shapes of every net, and those that touch a reserved track
    def on_reserved(box):
        x0, _, x1, _ = box
        low = (x0 - half_width - first) // step
        high = (x1 + half_width - first) // step + 1
        hits = []
        for index in range(max(0, low), min(count, high + 1)):
            center = first + step * index
            if center in reserved_set and x0 < center + half_width and x1 > center - half_width:
                hits.append(center)
        return hits

    totals = {}
    violations = []
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for net, use, layer, box, kind in parse_nets(parts.get(section, []), widths, vias, special, nondefault):
            if layer != LAYER:
                continue
            group = "supply" if use in ("POWER", "GROUND") else use.lower()
            entry = totals.setdefault((group, kind), [0, 0])
            entry[0] += 1
            entry[1] += max(box[2] - box[0], box[3] - box[1])
            for center in on_reserved(box):
                violations.append((group, kind, net, center, box))

    # Count pins on M7 too
    for statement in statements(parts.get("PINS", [])):
        for match in re.finditer(rf"LAYER {LAYER} \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            violations.append(("pin", "pin", statement.split()[1], 0, tuple(int(value) for value in match.groups())))

    # Write the report
    def um(value):
        return f"{value / units:.3f}"

    result = "PASS" if not violations and len(blocked) == len(reserved) else "FAIL"
    summary = [
        f"M7 track report of {Path(args.def_file).name}, written by scripts/check_m7_tracks.py",
        f"Die {um(die[2] - die[0])} x {um(die[3] - die[1])} um; {count} M7 tracks at x = {um(first)} + {um(step)} k um",
        f"Reserved: every {RESERVED_EVERY}rd track from the west edge, {len(reserved)} tracks at x = "
        f"{um(reserved[0])} + {um(step * RESERVED_EVERY)} n um",
        f"Routing blockages on reserved tracks: {len(blocked)} of {len(reserved)}",
    ]
    for (group, kind), (shapes, length) in sorted(totals.items()):
        plural = "patches" if kind == "patch" else f"{kind}s"
        summary.append(f"M7 {group} {plural}: {shapes}, {um(length)} um long")
    by_group = {}
    for group, kind, *_ in violations:
        by_group[(group, kind)] = by_group.get((group, kind), 0) + 1
    summary.append("Shapes on reserved tracks: " + (
        ", ".join(f"{group} {kind} {number}" for (group, kind), number in sorted(by_group.items())) or "none"))
    summary.append(f"Result: {result}")
    details = [f"{group} {kind} {net} on the track at x = {um(center)} um, box ({um(box[0])} {um(box[1])}) ({um(box[2])} {um(box[3])})"
               for group, kind, net, center, box in violations]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(summary + ([""] + details if details else [])) + "\n")
    Path(args.summary).parent.mkdir(parents=True, exist_ok=True)
    Path(args.summary).write_text("\n".join(summary + details[:10]) + "\n")
    for line in summary + details[:10]:
        print(f"m7 tracks: {line}")
    print(f"m7 tracks: report in {args.report}")
    return 0 if result == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, ValueError, IndexError, KeyError, AttributeError, OSError) as error:
        print(f"m7 tracks: FAIL, cannot check: {error!r}")
        sys.exit(1)
