#!/usr/bin/env python3
# Hold-buffer causes by stage

import argparse
import math
import os
import re
import statistics
import sys

TIMED_STAGES = ["cts_prehold", "route_prehold", "final"]
TRACED_STAGES = ["cts", "route"]
STAGE_LABELS = {
    "cts_prehold": "CTS, before hold repair (placement estimates)",
    "route_prehold": "global route, before hold repair (new global route)",
    "final": "final design (extracted wires)",
}
CORNERS = ["ff", "ss"]

COLUMNS = {
    "links": ["chain", "position", "launch", "capture", "distance_um", "hold_buffers", "other_buffers"],
    "hold_chains": ["first", "start_kind", "start", "buffers", "members", "loads", "endpoints"],
    "endpoints": ["endpoint", "slack_ps", "startpoint", "launch_clock_pin", "capture_clock_pin", "launch_net",
                  "capture_net", "common_net", "launch_unshared_ps", "capture_unshared_ps", "launch_gates",
                  "capture_gates", "common_gates", "hold_buffers", "hold_delay_ps"],
}
NUMBERS = {
    "links": {"chain", "position", "distance_um", "other_buffers"},
    "hold_chains": {"buffers"},
    "endpoints": {"slack_ps", "launch_unshared_ps", "capture_unshared_ps", "launch_gates", "capture_gates",
                  "common_gates", "hold_buffers", "hold_delay_ps"},
}
CLASSES = ["ports", "scan links", "memory inputs", "register to register"]
DERATE = re.compile(r"^set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay$")

SLACK_BINS = [-math.inf, -20, -10, -5, 0, 2, 5, 10, 15, 20, 25, 30, math.inf]
TREE_BINS = [0, 5, 10, 15, 20, 25, 30, 40, 50, 60, 80, 100, 120, 140, 160, 180, math.inf]
SKEW_BINS = [-math.inf, 0, 5, 10, 15, 20, 25, 30, 40, math.inf]


def fail(message):
    raise SystemExit("hold_cause: FAIL, " + message)


def progress(message):
    print("hold_cause: " + message, file=sys.stderr, flush=True)


def read_table(path, kind):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS[kind]:
            fail("%s has the columns %s, expected %s" % (path, header, COLUMNS[kind]))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d fields, expected %d" % (path, number, len(fields), len(header)))
            row = dict(zip(header, fields))
            for key, value in row.items():
                if key in NUMBERS[kind] and value != "-":
                    try:
                        row[key] = float(value)
                    except ValueError:
                        fail("%s:%d: %s '%s' is not a number" % (path, number, key, value))
                elif key in NUMBERS[kind]:
                    row[key] = None
            rows.append(row)
    if not rows:
        fail("%s has no rows" % path)
    return rows


def read_derates(path):
    if not os.path.isfile(path):
        fail("no constraints %s" % path)
    derates = {}
    with open(path) as handle:
        for line in handle:
            match = DERATE.match(line.strip())
            if match:
                derates[(match.group(1), match.group(3))] = float(match.group(2))
    if set(derates) != {("early", "cell"), ("late", "cell"), ("early", "net"), ("late", "net")}:
        fail("%s does not set the four global cell and net derates" % path)
    if derates[("early", "cell")] != derates[("early", "net")] or derates[("late", "cell")] != derates[("late", "net")]:
        fail("%s derates cells and nets apart" % path)
    return derates[("early", "cell")], derates[("late", "cell")]


def names(field):
    return set() if field == "-" else set(field.split(","))


def bin_label(bins, index):
    low, high = bins[index], bins[index + 1]
    if low == -math.inf:
        return "below %g" % high
    if high == math.inf:
        return "%g and up" % low
    return "%g to %g" % (low, high)


def bin_index(bins, value):
    for index in range(len(bins) - 1):
        if bins[index] <= value < bins[index + 1]:
            return index
    fail("value %s outside the bins" % value)


def histogram(bins, groups):
    """Rows of counts per bin, one column per group of values, empty bins at the ends left out"""
    counts = [[0] * len(groups) for _ in range(len(bins) - 1)]
    for column, values in enumerate(groups):
        for value in values:
            counts[bin_index(bins, value)][column] += 1
    used = [index for index, row in enumerate(counts) if any(row)]
    if not used:
        return []
    return [(bin_label(bins, index), counts[index]) for index in range(used[0], used[-1] + 1)]


def table(title, headers, rows, width=12):
    lines = [title, "  " + "%-26s" % headers[0] + "".join("%*s" % (width, header) for header in headers[1:])]
    for row in rows:
        cells = []
        for value in row[1:]:
            if isinstance(value, float):
                cells.append("%*.1f" % (width, value))
            else:
                cells.append("%*s" % (width, value))
        lines.append("  " + "%-26s" % row[0] + "".join(cells))
    return lines + [""]


def histogram_table(title, bins, headers, groups, width=12):
    rows = [[label] + counts for label, counts in histogram(bins, groups)]
    rows.append(["total"] + [len(values) for values in groups])
    return table(title, headers, rows, width)


def median(values):
    return statistics.median(values) if values else float("nan")


def mean(values):
    return statistics.fmean(values) if values else float("nan")


def share(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="folder of the sessions' tables")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the OCV derates")
    parser.add_argument("--margin", type=float, default=10.0, help="hold margin of the flow's repair, ps")
    parser.add_argument("--out", required=True, help="report file")
    arguments = parser.parse_args()
    folder = arguments.folder
    early, late = read_derates(arguments.sdc)
    margin = arguments.margin

    # Read every session's tables
    links = {}
    chains = {}
    endpoints = {}
    for stage in TIMED_STAGES:
        for corner in CORNERS:
            key = (stage, corner)
            stem = os.path.join(folder, "%s_%s" % key)
            progress("reading %s" % stem)
            links[key] = read_table(stem + ".links.tsv", "links")
            chains[key] = read_table(stem + ".hold_chains.tsv", "hold_chains")
            endpoints[key] = {row["endpoint"]: row for row in read_table(stem + ".endpoints.tsv", "endpoints")}
    for stage in TRACED_STAGES:
        key = (stage, "none")
        stem = os.path.join(folder, "%s_none" % stage)
        progress("reading %s" % stem)
        links[key] = read_table(stem + ".links.tsv", "links")
        chains[key] = read_table(stem + ".hold_chains.tsv", "hold_chains")

    # Check that every session traced the same links
    reference = [(row["chain"], row["position"], row["launch"], row["capture"]) for row in links[("final", "ff")]]
    for key, rows in links.items():
        if [(row["chain"], row["position"], row["launch"], row["capture"]) for row in rows] != reference:
            fail("the links of %s_%s differ from those of the final design" % key)

    # Name the hold buffers of each database
    stage_buffers = {}
    for key, rows in chains.items():
        found = set()
        for row in rows:
            found |= names(row["members"])
        stage_buffers[key[0]] = found
    order = ["cts_prehold", "cts", "route_prehold", "route", "final"]
    steps = [("before CTS hold repair", None, "cts_prehold"), ("CTS hold repair", "cts_prehold", "cts"),
             ("route setup repair", "cts", "route_prehold"), ("route hold repair", "route_prehold", "route"),
             ("after routing", "route", "final")]

    def step_of(buffer):
        for label, before, after in steps:
            if buffer in stage_buffers[after] and (before is None or buffer not in stage_buffers[before]):
                return label
        return "unknown"

    # Join each scan link over the stages
    final_links = links[("final", "ff")]
    scan = []
    for index, row in enumerate(final_links):
        link = {"chain": int(row["chain"]), "position": int(row["position"]), "launch": row["launch"],
                "capture": row["capture"], "distance": row["distance_um"]}
        link["buffers"] = {stage: names(links[(stage, "ff" if stage in TIMED_STAGES else "none")][index]["hold_buffers"])
                           for stage in order}
        link["steps"] = {}
        for buffer in link["buffers"]["final"]:
            label = step_of(buffer)
            link["steps"][label] = link["steps"].get(label, 0) + 1
        pin = row["capture"] + "/SI"
        for key, table_rows in endpoints.items():
            if pin not in table_rows:
                fail("%s is no hold endpoint in %s_%s" % (pin, key[0], key[1]))
            found = table_rows[pin]
            link[key] = found
            if found["startpoint"] != row["launch"] + "/QN":
                fail("the worst path into %s starts at %s in %s_%s, not at the chain's previous flop" % (
                    pin, found["startpoint"], key[0], key[1]))
        clock = link[("final", "ff")]
        link["same_leaf"] = clock["launch_net"] == clock["capture_net"]
        scan.append(link)
    buffered = [link for link in scan if link["buffers"]["final"]]
    unbuffered = [link for link in scan if not link["buffers"]["final"]]

    # Class the final hold buffer chains as the buffer count does
    class_chains = {name: [] for name in CLASSES}
    for row in chains[("final", "ff")]:
        kinds = set()
        if row["start_kind"] == "port":
            kinds.add("ports")
        for load in ([] if row["loads"] == "-" else row["loads"].split(",")):
            kind, pin = load.split(":", 1)
            if kind == "port":
                kinds.add("ports")
            elif kind == "scan":
                kinds.add("scan links")
            elif kind == "block":
                kinds.add("memory inputs")
            elif kind in ("register", "logic"):
                kinds.add("register to register")
            else:
                fail("load %s of %s has the unknown kind %s" % (pin, row["first"], kind))
        chain_class = next((name for name in CLASSES if name in kinds), "register to register")
        class_chains[chain_class].append(row)

    # Gather the endpoints that the memory and register chains serve
    served = {}
    for chain_class in ("memory inputs", "register to register"):
        points = {}
        for row in class_chains[chain_class]:
            for endpoint in names(row["endpoints"]):
                if endpoint.endswith("/SI"):
                    continue
                if endpoint not in endpoints[("final", "ff")]:
                    fail("%s, served by %s, is no hold endpoint of the final design" % (endpoint, row["first"]))
                points.setdefault(endpoint, set()).update(names(row["members"]))
        served[chain_class] = points

    lines = ["Hold-buffer causes in sibia_nr", "Generated by scripts/hold_cause.py from %s" % folder, ""]

    # Summarize the sessions
    rows = []
    for stage in TIMED_STAGES:
        for corner in CORNERS:
            slacks = [row["slack_ps"] for row in endpoints[(stage, corner)].values()]
            rows.append(["%s %s" % (stage, corner.upper()), len(stage_buffers[stage]), len(slacks), min(slacks),
                         sum(1 for value in slacks if value < margin), sum(1 for value in slacks if value < 0)])
    for stage in TRACED_STAGES:
        rows.append(["%s (traced only)" % stage, len(stage_buffers[stage]), "-", "-", "-", "-"])
    lines += table("Sessions (hold slack in ps; ends below the %g ps repair margin and below 0)" % margin,
                   ["session", "hold bufs", "endpoints", "worst", "below marg", "below 0"], rows)
    for stage in TIMED_STAGES:
        lines.append("  %-14s %s" % (stage, STAGE_LABELS[stage]))
    lines.append("")

    # Count the buffers by class and by the step that added them
    rows = []
    step_labels = [label for label, _, _ in steps]
    for chain_class in CLASSES:
        counts = {label: 0 for label in step_labels}
        total = 0
        for row in class_chains[chain_class]:
            for buffer in names(row["members"]):
                counts[step_of(buffer)] = counts.get(step_of(buffer), 0) + 1
                total += 1
        rows.append([chain_class, len(class_chains[chain_class]), total] + [counts[label] for label in step_labels])
    rows.append(["total"] + [sum(row[column] for row in rows) for column in range(1, len(rows[0]))])
    lines += table("Final hold buffers by class and by the step that added them",
                   ["class", "chains", "buffers", "pre CTS", "CTS hold", "route set", "route hold", "after"], rows)
    total_buffers = rows[-1][2]
    scan_buffers = sum(len(link["buffers"]["final"]) for link in scan)

    def skew(link, stage="final", corner="ff"):
        row = link[(stage, corner)]
        return row["capture_unshared_ps"] - row["launch_unshared_ps"]

    def ocv(link, stage="final", corner="ff"):
        row = link[(stage, corner)]
        return row["capture_unshared_ps"] * (1 - 1 / late) + row["launch_unshared_ps"] * (1 / early - 1)

    # Scan links: same leaf or not
    same = [link for link in scan if link["same_leaf"]]
    other = [link for link in scan if not link["same_leaf"]]
    rows = []
    for label, group in (("same leaf", same), ("other leaf", other), ("all", scan)):
        group_buffered = [link for link in group if link["buffers"]["final"]]
        rows.append([label, len(group), len(group_buffered), share(len(group_buffered), len(group)),
                     sum(len(link["buffers"]["final"]) for link in group_buffered)])
    lines += table("Scan links (QN to the next SI in the chain map, lockup links left out): launch and capture flop "
                   "on the same clock leaf net or not", ["links", "count", "buffered", "% buffered", "buffers"], rows)

    # Scan links: clock gates above the two flops
    def gating(link):
        row = link[("final", "ff")]
        if link["same_leaf"]:
            return "same leaf" + (", gated" if row["launch_gates"] else ", ungated")
        if row["common_gates"]:
            return "other leaf, below one gate"
        if row["launch_gates"] and row["capture_gates"]:
            return "other leaf, two gates"
        if row["launch_gates"] or row["capture_gates"]:
            return "other leaf, one side gated"
        return "other leaf, ungated"

    rows = []
    for label in ("same leaf, ungated", "same leaf, gated", "other leaf, ungated", "other leaf, below one gate",
                  "other leaf, one side gated", "other leaf, two gates"):
        members = [link for link in scan if gating(link) == label]
        members_buffered = [link for link in members if link["buffers"]["final"]]
        rows.append([label, len(members), len(members_buffered), share(len(members_buffered), len(members)),
                     sum(len(link["buffers"]["final"]) for link in members_buffered),
                     mean([skew(link) for link in members])])
    lines += table("Scan links by the clock gates above launch and capture flop (final design; skew as below, FF)",
                   ["links", "count", "buffered", "% buffered", "buffers", "mean skew"], rows)

    # Scan links: unshared clock paths at FF
    for stage in ("cts_prehold", "final"):
        key = (stage, "ff")
        groups = []
        headers = ["ps"]
        for label, group in (("same", same), ("other", other)):
            for side, field in (("launch", "launch_unshared_ps"), ("capt", "capture_unshared_ps")):
                groups.append([link[key][field] for link in group if link["buffers"]["final"]])
                headers.append("%s %s" % (label, side))
        groups_all = [[link[key]["launch_unshared_ps"] for link in other if not link["buffers"]["final"]],
                      [link[key]["capture_unshared_ps"] for link in other if not link["buffers"]["final"]]]
        lines += histogram_table(
            "Buffered scan links: clock path below the last shared tree node at FF, %s; early arrival for the "
            "launch flop, late for the capture flop; unbuffered other-leaf links in the last two columns" % STAGE_LABELS[stage],
            TREE_BINS, headers + ["unbuf launch", "unbuf capt"], groups + groups_all, width=13)

    # Scan links: skew that hold sees past the shared node
    groups = [[skew(link) for link in group if bool(link["buffers"]["final"]) == flag]
              for group in (same, other) for flag in (True, False)]
    lines += histogram_table("Scan links: capture late minus launch early arrival below the shared node at FF, "
                             "final design (ps); this much of the hold slack goes to the clock",
                             SKEW_BINS, ["ps", "same buf", "same unbuf", "other buf", "other unbuf"], groups)
    rows = []
    for label, group in (("same leaf, buffered", [l for l in same if l["buffers"]["final"]]),
                         ("same leaf, unbuffered", [l for l in same if not l["buffers"]["final"]]),
                         ("other leaf, buffered", [l for l in other if l["buffers"]["final"]]),
                         ("other leaf, unbuffered", [l for l in other if not l["buffers"]["final"]])):
        for corner in CORNERS:
            rows.append(["%s %s" % (label, corner.upper()), len(group),
                         mean([l[("final", corner)]["launch_unshared_ps"] for l in group]),
                         mean([l[("final", corner)]["capture_unshared_ps"] for l in group]),
                         mean([skew(l, "final", corner) for l in group]),
                         mean([ocv(l, "final", corner) for l in group]),
                         mean([l["distance"] for l in group])])
    lines += table("Scan links: means over the final design (ps; OCV part is what the %g/%g derates add to the "
                   "unshared paths; distance in um)" % (early, late),
                   ["links", "count", "launch", "capture", "skew", "OCV part", "distance"], rows)

    # Scan links: slack at the three points
    for corner in CORNERS:
        groups = []
        headers = ["slack ps"]
        for stage in TIMED_STAGES:
            for label, group in (("same", same), ("other", other)):
                groups.append([link[(stage, corner)]["slack_ps"] for link in group if link["buffers"]["final"]])
                headers.append("%s %s" % ({"cts_prehold": "a", "route_prehold": "b", "final": "c"}[stage], label))
        lines += histogram_table(
            "Buffered scan links: hold slack at %s, (a) CTS before hold repair, (b) global route before hold repair, "
            "(c) final design" % corner.upper(), SLACK_BINS, headers, groups)

    # Scan links: buffers added at CTS and at route
    rows = []
    counts = {}
    for link in buffered:
        cts = link["steps"].get("CTS hold repair", 0) + link["steps"].get("before CTS hold repair", 0)
        route = link["steps"].get("route setup repair", 0) + link["steps"].get("route hold repair", 0)
        later = link["steps"].get("after routing", 0)
        counts[(cts, route, later)] = counts.get((cts, route, later), 0) + 1
    for (cts, route, later), count in sorted(counts.items()):
        rows.append(["%d at CTS, %d at route%s" % (cts, route, ", %d later" % later if later else ""), count,
                     count * (cts + route + later)])
    lines += table("Buffered scan links by the buffers each got at CTS and at route (hold<N> names present in "
                   "cts/sibia_nr.odb, route/sibia_nr.odb, final)", ["buffers", "links", "buffers"], rows)

    # Scan links buffered at route only: slack before the route repair
    route_only = [link for link in buffered if not (link["buffers"]["cts"] & link["buffers"]["final"])]
    route_added = [link for link in buffered if link["buffers"]["final"] - link["buffers"]["cts"]]
    groups = [[link[("route_prehold", corner)]["slack_ps"] for link in route_added] for corner in CORNERS] + \
             [[link[("cts_prehold", "ff")]["slack_ps"] for link in route_only]]
    lines += histogram_table(
        "Scan links that got a buffer at route (%d, of them %d with none from CTS): slack before the route hold "
        "repair, and for those without a CTS buffer the CTS slack" % (len(route_added), len(route_only)),
        SLACK_BINS, ["slack ps", "route FF", "route SS", "CTS FF"], groups)

    # Memory and register endpoints
    for chain_class in ("memory inputs", "register to register"):
        points = served[chain_class]
        rows_by_key = {key: [endpoints[key][point] for point in points if point in endpoints[key]] for key in endpoints}
        missing = {key: len(points) - len(rows) for key, rows in rows_by_key.items() if len(rows) != len(points)}
        final_rows = rows_by_key[("final", "ff")]
        leaf_rows = [row for row in final_rows if row["launch_net"] != "-"]
        same_rows = [row for row in leaf_rows if row["launch_net"] == row["capture_net"]]
        lines.append("%s: %d chains, %d buffers, %d endpoints served (SI ends left to the scan links)" % (
            chain_class.capitalize(), len(class_chains[chain_class]),
            sum(int(row["buffers"]) for row in class_chains[chain_class]), len(points)))
        lines.append("  final worst path from a port: %d; launch and capture on the same leaf: %d of %d" % (
            len(final_rows) - len(leaf_rows), len(same_rows), len(leaf_rows)))
        for key, count in sorted(missing.items()):
            lines.append("  not timed in %s_%s: %d" % (key[0], key[1], count))
        lines.append("")
        unshared = [row for row in leaf_rows if row["launch_unshared_ps"] is not None]
        lines += histogram_table("  Clock path below the shared node at FF, final design",
                                 TREE_BINS, ["ps", "launch", "capture"],
                                 [[row["launch_unshared_ps"] for row in unshared],
                                  [row["capture_unshared_ps"] for row in unshared]])
        groups = [[row["slack_ps"] for row in rows_by_key[(stage, corner)]] for corner in CORNERS for stage in TIMED_STAGES]
        lines += histogram_table("  Hold slack at the three points", SLACK_BINS,
                                 ["slack ps", "a FF", "b FF", "c FF", "a SS", "b SS", "c SS"], groups)
        steps_count = {}
        for buffer in set().union(*points.values()):
            steps_count[step_of(buffer)] = steps_count.get(step_of(buffer), 0) + 1
        lines.append("  Buffers on these endpoints by step: " + ", ".join(
            "%s %d" % (label, steps_count.get(label, 0)) for label in step_labels))
        lines.append("")

    # Unbuffered scan links
    groups = [[link[("final", corner)]["slack_ps"] for link in group if not link["buffers"]["final"]]
              for corner in CORNERS for group in (same, other)]
    lines += histogram_table(
        "Unbuffered scan links: %d, %d on the same leaf (%.1f%%); final hold slack" % (
            len(unbuffered), sum(1 for link in unbuffered if link["same_leaf"]),
            share(sum(1 for link in unbuffered if link["same_leaf"]), len(unbuffered))),
        SLACK_BINS, ["slack ps", "FF same", "FF other", "SS same", "SS other"], groups)

    # Chain heads, from the scan inputs
    rows = []
    heads = {}
    for key in endpoints:
        for pin, row in endpoints[key].items():
            if pin.endswith("/SI") and row["startpoint"].startswith("scan_in["):
                heads.setdefault(row["startpoint"], {"pin": pin})[key] = row
    for port in sorted(heads):
        head = heads[port]
        rows.append([port] + [head[(stage, "ff")]["slack_ps"] if (stage, "ff") in head else "-" for stage in TIMED_STAGES]
                    + [head[("final", "ss")]["slack_ps"] if ("final", "ss") in head else "-",
                       int(head[("final", "ff")]["hold_buffers"]) if ("final", "ff") in head else "-"])
    lines += table("Chain heads: scan input to the first flop, hold slack (ps) and hold buffers on the final path",
                   ["port", "a FF", "b FF", "c FF", "c SS", "buffers"], rows)

    # Summary for the order of fixes
    same_rate = share(sum(1 for link in same if link["buffers"]["final"]), len(same))
    same_skews = {(stage, corner): median([skew(link, stage, corner) for link in same])
                  for stage in ("cts_prehold", "route_prehold") for corner in CORNERS}
    same_skew = same_skews[("cts_prehold", "ff")]

    def as_same_leaf(link, stage, corner):
        return link[(stage, corner)]["slack_ps"] + skew(link, stage, corner) - same_skews[(stage, corner)]

    vanish = [link for link in buffered if not link["same_leaf"]
              and min(as_same_leaf(link, "cts_prehold", corner) for corner in CORNERS) >= margin]
    projected = [min(as_same_leaf(link, "cts_prehold", corner) for corner in CORNERS)
                 for link in buffered if not link["same_leaf"]]
    vanish_route = [link for link in vanish
                    if min(as_same_leaf(link, "route_prehold", corner) for corner in CORNERS) >= margin]
    lines.append("Summary")
    lines.append("  hold buffers in the final design: %d, on scan links %d (%.1f%%)" % (
        total_buffers, scan_buffers, share(scan_buffers, total_buffers)))
    lines.append("  scan links buffered: %d of %d; on the same leaf %d of %d (%.1f%%), on another leaf %d of %d (%.1f%%)" % (
        len(buffered), len(scan), sum(1 for l in same if l["buffers"]["final"]), len(same), same_rate,
        sum(1 for l in other if l["buffers"]["final"]), len(other),
        share(sum(1 for l in other if l["buffers"]["final"]), len(other))))
    leaves = {}
    for link in scan:
        row = link[("final", "ff")]
        leaves[row["capture_net"]] = row["capture_gates"]
    lines.append("  the scan flops hang on %d clock leaf nets, %d of them below a clock gate; a chain order that "
                 "keeps each leaf's flops together changes leaf at least %d times over the 8 chains" % (
                     len(leaves), sum(1 for gates in leaves.values() if gates), len(leaves) - 8))
    lines.append("  buffers on other-leaf scan links: %d (%.1f%% of all hold buffers)" % (
        sum(len(l["buffers"]["final"]) for l in buffered if not l["same_leaf"]),
        share(sum(len(l["buffers"]["final"]) for l in buffered if not l["same_leaf"]), total_buffers)))
    lines.append("  estimate, every buffered other-leaf link moved onto one leaf (CTS slack plus its skew below the "
                 "shared node, less the same-leaf median skew of %.1f ps at FF, at both corners): %d of %d links with "
                 "%d of %d buffers reach the %g ps margin, %d of them on the global routes too" % (
                     same_skew, len(vanish), len([l for l in buffered if not l["same_leaf"]]),
                     sum(len(l["buffers"]["final"]) for l in vanish),
                     sum(len(l["buffers"]["final"]) for l in buffered if not l["same_leaf"]), margin, len(vanish_route)))
    lines.append("  the same estimate gives these links a CTS slack of %.1f ps at least and %.1f ps at the median, "
                 "against %.1f ps and %.1f ps measured on the same-leaf links" % (
                     min(projected), median(projected),
                     min(min(l[("cts_prehold", c)]["slack_ps"] for c in CORNERS) for l in same),
                     median([min(l[("cts_prehold", c)]["slack_ps"] for c in CORNERS) for l in same])))
    pre = lambda link: min(link[("cts_prehold", corner)]["slack_ps"] for corner in CORNERS)
    for label, low, high in (("%g ps and up (no miss at CTS)" % margin, margin, math.inf),
                             ("0 to %g ps (margin only)" % margin, 0, margin),
                             ("-10 to 0 ps", -10, 0), ("below -10 ps", -math.inf, -10)):
        group = [link for link in buffered if low <= pre(link) < high]
        lines.append("  buffered scan links with CTS slack (worse corner) %s: %d links, %d buffers" % (
            label, len(group), sum(len(link["buffers"]["final"]) for link in group)))
    padded = [link for link in route_added
              if min(link[("route_prehold", corner)]["slack_ps"] for corner in CORNERS) >= margin]
    lines.append("  scan links that got a buffer at route while they met the %g ps margin at both corners of the "
                 "global routes: %d of %d, with %d buffers from the route stage" % (
                     margin, len(padded), len(route_added),
                     sum(len(l["buffers"]["final"] - l["buffers"]["cts"]) for l in padded)))
    kept = [link for link in scan if not link["buffers"]["final"] - link["buffers"]["cts"]]
    shifts = sorted(link[("final", "ff")]["slack_ps"] - link[("route_prehold", "ff")]["slack_ps"] for link in kept)
    lines.append("  scan links without a buffer from the route stage (%d): final FF slack less the global-route FF "
                 "slack, mean %.1f ps, 1st percentile %.1f ps, least %.1f ps" % (
                     len(kept), mean(shifts), shifts[len(shifts) // 100], shifts[0]))
    final_slacks = [link[("final", "ff")]["slack_ps"] for link in buffered]
    lines.append("  buffered scan links, final FF slack: least %.1f ps, median %.1f ps, mean %.1f ps, so the mean "
                 "excess is %.1f ps over 0 ps and %.1f ps over 2 ps" % (
                     min(final_slacks), median(final_slacks), mean(final_slacks), mean(final_slacks),
                     mean(final_slacks) - 2))
    delays = [link[("final", "ff")]["hold_delay_ps"] / link[("final", "ff")]["hold_buffers"] for link in buffered
              if link[("final", "ff")]["hold_buffers"]]
    surplus = {0: 0, 2: 0}
    for link in buffered:
        row = link[("final", "ff")]
        if not row["hold_buffers"]:
            continue
        each = row["hold_delay_ps"] / row["hold_buffers"]
        for target in surplus:
            spare = min(int(row["hold_buffers"]), int(math.floor((row["slack_ps"] - target) / each)))
            surplus[target] += max(0, spare)
    lines.append("  hold buffer delay on scan links at FF: median %.1f ps a buffer; buffers that the final FF slack "
                 "could give up and still keep 0 ps: %d, 2 ps: %d (estimate, each buffer taken at its link's mean delay)" % (
                     median(delays), surplus[0], surplus[2]))

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    with open(arguments.out, "w") as handle:
        handle.write(report)
    progress("wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
