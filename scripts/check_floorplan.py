#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import glob
import os
import re
import sys
import tomllib

HALO = 2.0
CHANNEL = 14.0
FLUSH = 2.2
STACK_GAP = 2.16
ASPECT = 1.5
TARGET_UTILIZATION = 46.0
# Outline frozen at RTL freeze, in um; the released LEF has this size
FROZEN_DIE = (300.672, 200.880)
M7_PITCH = 0.064
SITE = (0.054, 0.27)
PIN_SIDES = [
    ("s_axis_", "west"),
    ("m_axis_", "east"),
    ("apb_", "south"),
    ("pclk", "south"),
    ("presetn", "south"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("scan_", "north"),
]
# Edge that holds the pins of a fakeram, by DEF orientation
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}

failures = []


def report(name, ok, detail):
    print(f"check: {name:<22} {'PASS' if ok else 'FAIL'}  {detail}")
    if not ok:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def sections(path):
    text = open(path).read()
    found = {}
    for name in ("DIEAREA", "COMPONENTS", "PINS", "BLOCKAGES", "ROWS", "TRACKS", "UNITS"):
        found[name] = None
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    found["UNITS"] = int(units.group(1)) if units else None
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    found["DIEAREA"] = [int(v) for v in die.groups()] if die else None
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        block = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        found[name] = block.group(1) if block else None
    found["ROWS"] = re.findall(
        r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    found["TRACKS"] = re.findall(r"^TRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M)
    return found


def statements(block):
    return [s.strip() for s in block.split(";") if s.strip().startswith("-")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    args = parser.parse_args()

    # Read the views and the layout
    print(f"check: reading {args.def_file}")
    lefs = glob.glob(os.path.join(args.platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(args.platform, f"lef/{m}.lef")
             for m in ("fakeram7_128x64", "fakeram7_64x256", "fakeregfile_128x64")]
    sizes = read_lef_sizes(lefs)
    layout = sections(args.def_file)
    for name in ("UNITS", "DIEAREA", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        if layout[name] is None:
            report("layout", False, f"no {name} section in {args.def_file}")
            return 1
    if not layout["ROWS"] or not sizes:
        report("layout", False, "no rows in the DEF or no LEF sizes")
        return 1
    dbu = layout["UNITS"]
    x0, y0, x1, y1 = (v / dbu for v in layout["DIEAREA"])
    width, height = x1 - x0, y1 - y0

    # Outline and grid
    aspect = width / height
    on_grid = all(abs(v / step - round(v / step)) < 1e-6 for v, step in
                  ((width, M7_PITCH), (width, SITE[0]), (height, SITE[1])))
    report("outline", abs(aspect - ASPECT) < 0.02 and on_grid and x0 == 0 and y0 == 0,
           f"die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, grid {'kept' if on_grid else 'missed'}")

    # Hold the die to the frozen outline, to the database unit
    frozen_box = [0, 0] + [round(v * dbu) for v in FROZEN_DIE]
    report("frozen die", layout["DIEAREA"] == frozen_box,
           f"die {width:.3f} x {height:.3f} um, frozen {FROZEN_DIE[0]:.3f} x {FROZEN_DIE[1]:.3f} um")

    # Components
    cells = []
    macros = []
    for statement in statements(layout["COMPONENTS"]):
        words = statement.split()
        name, master = words[1], words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if master not in sizes:
            report("components", False, f"{name} has unknown master {master}")
            continue
        w, h = sizes[master]
        if place is None:
            report("components", False, f"{name} is not placed")
            continue
        x, y, orient = int(place.group(2)) / dbu, int(place.group(3)) / dbu, place.group(4)
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        entry = {"name": name, "master": master, "box": (x, y, x + w, y + h), "orient": orient}
        if master.startswith("FILLER"):
            continue
        (macros if master.startswith("fake") else cells).append(entry)

    # Core and utilization
    rows = layout["ROWS"]
    core_x0 = min(int(r[1]) for r in rows) / dbu
    core_y0 = min(int(r[2]) for r in rows) / dbu
    core_x1 = max(int(r[1]) + int(r[4]) * int(r[6]) for r in rows) / dbu
    core_y1 = max(int(r[2]) + int(r[5]) * int(r[7]) + SITE[1] * dbu for r in rows) / dbu
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in cells)
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in macros)
    # Report utilization, which the frozen outline sets and the cells only fill
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"check: {'utilization':<22} {utilization:.1f}% of a {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um "
          f"core ({len(cells)} cells {cell_area:.0f} um2, {len(macros)} macros {macro_area:.0f} um2), reported only")

    # Macro count and orientation
    expected = {"fakeram7_128x64": 4, "fakeram7_64x256": 2, "fakeregfile_128x64": 4}
    counts = {m: sum(1 for e in macros if e["master"] == m) for m in expected}
    report("macro count", counts == expected, ", ".join(f"{m} {n}" for m, n in counts.items()))
    facing = {"fakeram7_128x64": "east", "fakeregfile_128x64": "west"}
    for macro in macros:
        want = facing.get(macro["master"])
        if macro["master"] == "fakeram7_64x256":
            if re.search(r"forward|fwd", macro["name"], re.I):
                want = "east"
            elif re.search(r"filter|flt", macro["name"], re.I):
                want = "west"
        have = PIN_EDGE.get(macro["orient"])
        report("macro orientation", want is not None and have == want,
               f"{macro['name']} {macro['orient']}, pins {have}, wanted {want}")

    # Macro sites: input banks on the west edge, aggregation banks near the east edge
    for macro in macros:
        left, bottom, right, top = macro["box"]
        if macro["master"] == "fakeram7_128x64":
            report("macro site", abs(left - core_x0) < 0.06, f"{macro['name']} at x {left:.3f}, core edge {core_x0:.3f}")
        if macro["master"] == "fakeregfile_128x64":
            report("macro site", core_x1 - right < 2 * CHANNEL + 20,
                   f"{macro['name']} {core_x1 - right:.3f} um from the east core edge")

    # Channels between macros and to the core edges
    def gap_ok(gap):
        return gap <= 0.06 or abs(gap - STACK_GAP) < 0.01 or gap >= CHANNEL

    for i, first in enumerate(macros):
        a = first["box"]
        edges = {"west": a[0] - core_x0, "east": core_x1 - a[2], "south": a[1] - core_y0, "north": core_y1 - a[3]}
        for side, gap in edges.items():
            ok = gap <= FLUSH or gap >= CHANNEL
            if not ok:
                report("channels", False, f"{first['name']} is {gap:.3f} um from the {side} core edge")
        for second in macros[i + 1:]:
            b = second["box"]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0 and y_overlap > 0:
                report("channels", False, f"{first['name']} overlaps {second['name']}")
            elif y_overlap > 0 and not gap_ok(-x_overlap):
                report("channels", False, f"{first['name']} and {second['name']} {-x_overlap:.3f} um apart")
            elif x_overlap > 0 and not gap_ok(-y_overlap):
                report("channels", False, f"{first['name']} and {second['name']} {-y_overlap:.3f} um apart")
    if "channels" not in failures:
        report("channels", True, f"every gap flush, {STACK_GAP} um inside a pair of input banks, or at least {CHANNEL:.0f} um")

    # Keep-outs: no standard cell or row inside a macro's halo
    intruders = []
    for macro in macros:
        left, bottom, right, top = macro["box"]
        for cell in cells:
            cx0, cy0, cx1, cy1 = cell["box"]
            if cx1 > left - HALO + 1e-3 and cx0 < right + HALO - 1e-3 and cy1 > bottom - HALO + 1e-3 and cy0 < top + HALO - 1e-3:
                intruders.append(f"{cell['name']} by {macro['name']}")
    report("keep-outs", not intruders,
           f"{len(intruders)} cells within {HALO} um of a macro" + (f", first {intruders[0]}" if intruders else ""))

    # Pin sides
    misplaced = []
    pins = 0
    for statement in statements(layout["PINS"]):
        name = statement.split()[1]
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        side = next((s for prefix, s in PIN_SIDES if name.startswith(prefix)), None)
        pins += 1
        if place is None or side is None:
            misplaced.append(f"{name} unplaced or without a side")
            continue
        x, y = int(place.group(2)) / dbu, int(place.group(3)) / dbu
        at = {"west": abs(x - x0) < 0.1, "east": abs(x - x1) < 0.1, "south": abs(y - y0) < 0.1, "north": abs(y - y1) < 0.1}
        if not at[side]:
            misplaced.append(f"{name} at ({x:.3f}, {y:.3f}), wanted {side}")
    report("pin sides", pins > 0 and not misplaced,
           f"{pins} signal pins, {len(misplaced)} misplaced" + (f", first {misplaced[0]}" if misplaced else ""))

    # Frozen outline: the core holds the frozen cell area and the macros at the target
    flow = open(args.flow).read()
    frozen = re.search(r"^OUTLINE_CELL_AREA \?= *(\S*)", flow, re.M)
    if frozen is None or not frozen.group(1):
        report("frozen outline", False, "OUTLINE_CELL_AREA is not set in the flow settings")
    else:
        frozen_utilization = 100 * (float(frozen.group(1)) + macro_area) / core_area
        report("frozen outline", abs(frozen_utilization - TARGET_UTILIZATION) < 1.0,
               f"{float(frozen.group(1)):.0f} um2 of cells and {macro_area:.0f} um2 of macros fill "
               f"{frozen_utilization:.1f}% of the core, target {TARGET_UTILIZATION:.0f}%")

    # Routing layers in the flow settings
    limits = tomllib.load(open(args.limits, "rb"))
    top = limits.get("routing", {}).get("top_layer")
    setting = dict(re.findall(r"^export (MIN_ROUTING_LAYER|MAX_ROUTING_LAYER) = (\S+)", flow, re.M))
    report("routing layers", setting.get("MIN_ROUTING_LAYER") == "M2" and setting.get("MAX_ROUTING_LAYER") == top,
           f"flow {setting.get('MIN_ROUTING_LAYER')} to {setting.get('MAX_ROUTING_LAYER')}, limit {top}")
    signal_pins_high = [s.split()[1] for s in statements(layout["PINS"])
                        if re.search(r"\+ LAYER (M8|M9|Pad) ", s) and "USE SIGNAL" in s]
    report("pin layers", not signal_pins_high, f"{len(signal_pins_high)} signal pins above {top}")

    # M7 reservation: every third track from the west edge blocked, and no supply shape on one
    m7 = [t for t in layout["TRACKS"] if t[0] == "X" and t[4] == "M7"]
    if not m7:
        report("m7 reservation", False, "no M7 tracks in the DEF")
    else:
        start, count, step = int(m7[0][1]), int(m7[0][2]), int(m7[0][3])
        reserved = [start + step * k for k in range(2, count, 3)]
        blocked = set()
        for x_low, y_low, x_high, y_high in re.findall(
                r"LAYER M7 .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", layout["BLOCKAGES"]):
            if int(y_low) <= layout["DIEAREA"][1] and int(y_high) >= layout["DIEAREA"][3]:
                blocked.add((int(x_low) + int(x_high)) // 2)
        open_tracks = [x for x in reserved if x not in blocked]
        report("m7 blockages", not open_tracks,
               f"{len(reserved) - len(open_tracks)} of {len(reserved)} reserved tracks blocked"
               + (f", first open at {open_tracks[0] / dbu:.3f} um" if open_tracks else ""))
        # Supply shapes on M7, as routed paths with a width or as vias' pads
        half_width = 16
        spacing = 32
        pads = []
        for width_text, path in re.findall(r"(?:ROUTED|NEW) M7 (\d+) \+ SHAPE \S+ ((?:\( [-\d* ]+ \) ?)+)", layout["SPECIALNETS"]):
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", path)
            xs = [int(p[0]) for p in points if p[0] != "*"]
            half = int(width_text) // 2
            pads.append((min(xs) - half, max(xs) + half))
        for x, _ in re.findall(r"NEW M6 \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) VIA67", layout["SPECIALNETS"]):
            pads.append((int(x) - half_width, int(x) + half_width))
        for x, _ in re.findall(r"NEW M7 \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) VIA78", layout["SPECIALNETS"]):
            pads.append((int(x) - half_width, int(x) + half_width))
        reserved_set = sorted(reserved)
        hits = 0
        for low, high in pads:
            for x in reserved_set:
                if low < x + half_width + spacing and high > x - half_width - spacing:
                    hits += 1
                    break
        report("m7 supply pads", pads != [] and hits == 0,
               f"{len(pads)} supply shapes on M7, {hits} on or beside a reserved track")

    # Scan flops
    scan = sum(1 for c in cells if c["master"].startswith("SDFH"))
    # The stitch stage adds one lockup latch where chain 7 changes clock
    lockups = [c for c in cells if re.match(r"DLL", c["master"]) and c["name"].startswith("scan_lockup")]
    plain = [c for c in cells if re.match(r"DFF|DHL|DLL", c["master"]) and c not in lockups]
    report("scan flops", scan > 0 and not plain and len(lockups) <= 1,
           f"{scan} scan flops, {len(lockups)} lockup latch, {len(plain)} plain flops or latches"
           + (f", first {plain[0]['name']} {plain[0]['master']}" if plain else ""))

    print(f"check: {'FAIL' if failures else 'PASS'}" + (f" ({', '.join(sorted(set(failures)))})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
