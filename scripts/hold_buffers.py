#!/usr/bin/env python3
# Hold-repair buffers by class

import argparse
import os
import re
import sys

HOLD = re.compile(r"^hold\d+$")
INPUT_BUFFER = re.compile(r"^input\d+$")
OUTPUT_BUFFER = re.compile(r"^output\d+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FLOP = re.compile(r"^(SDF|DFF)")
REBUFFER = re.compile(r"^rebuffer\d+$")
LATCH = re.compile(r"^D[HL]Lx")
STANDARD_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
MACRO_LEFS = ["fakeram7_128x64.lef", "fakeram7_64x256.lef", "fakeregfile_128x64.lef"]

# A chain that matches several classes counts in the first one listed here
CLASSES = ["ports", "scan links", "memory inputs", "register to register"]

INSTANCE = re.compile(r"^(\S+)\s+(\S+)\s*\((.*)\)\s*;$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
PORT = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;$")


def fail(message):
    raise SystemExit("hold_buffers: FAIL, " + message)


def progress(message):
    print("hold_buffers: " + message, file=sys.stderr, flush=True)


def read_lefs(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("no LEF file %s" % path)
        progress("reading %s" % path)
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    cell = words[1]
                    cells[cell] = {"area": None, "class": "", "pins": {}}
                elif cell is None:
                    continue
                elif words[0] == "SIZE":
                    cells[cell]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS":
                    cells[cell]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin:
                    cells[cell]["pins"][pin] = words[1]
                elif words[0] == "END" and words[1:] == [cell]:
                    cell = pin = None
    return cells


def hold_number(name):
    return int(name[4:])


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, cells):
    if not os.path.isfile(path):
        fail("no netlist %s" % path)
    progress("reading %s" % path)
    design = {"name": None, "ports": {}, "instances": 0, "area": 0.0, "macro_area": 0.0,
              "cell_of": {}, "driver": {}, "loads": {}, "assigned": set()}
    statement = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not statement and line.strip() == "endmodule":
                ended = True
                continue
            if not statement and not line.strip():
                continue
            if not statement:
                first = number
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement).strip()
            statement = []
            if text.startswith("module "):
                design["name"] = text.split()[1].split("(")[0]
            elif text.startswith("wire "):
                continue
            elif text.startswith("assign "):
                design["assigned"].update(net_name(side) for side in text[7:-1].split("="))
            elif PORT.match(text):
                read_port(PORT.match(text), design["ports"])
            elif INSTANCE.match(text):
                read_instance(INSTANCE.match(text), first, cells, design)
            else:
                fail("%s:%d: cannot parse '%s'" % (path, first, " ".join(text.split())[:80]))
    if statement or not ended:
        fail("%s ends before endmodule" % path)
    return design


def read_port(match, ports):
    direction, high, low, name = match.groups()
    if high is None:
        ports[name] = direction
        return
    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
        ports["%s[%d]" % (name, bit)] = direction


def read_instance(match, number, cells, design):
    cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
    if cell not in cells:
        fail("line %d: no LEF for cell %s of %s" % (number, cell, name))
    if cells[cell]["area"] is None:
        fail("no SIZE in the LEF of %s" % cell)

    # Add up the area, leaving out fill and decap cells
    design["instances"] += 1
    if cells[cell]["class"] != "CORE SPACER":
        design["area"] += cells[cell]["area"]
    if cells[cell]["class"] == "BLOCK":
        design["macro_area"] += cells[cell]["area"]
    if not body.strip():
        return

    # Record the driver and the loads of every net
    if CONNECTION.sub("", body).replace(",", "").strip():
        fail("line %d: cannot parse the pins of %s" % (number, name))
    design["cell_of"][name] = cell
    for pin, expression in CONNECTION.findall(body):
        direction = cells[cell]["pins"].get(pin)
        if direction is None:
            fail("line %d: %s has no pin %s in its LEF" % (number, cell, pin))
        nets = [net_name(part) for part in expression.strip().strip("{}").split(",") if part.strip()]
        for net in nets:
            if direction == "OUTPUT":
                if net in design["driver"]:
                    fail("line %d: net %s has a second driver %s" % (number, net, name))
                design["driver"][net] = (name, pin)
            else:
                design["loads"].setdefault(net, []).append((name, pin))


def read_power(path, blocks, hold_buffers):
    if not os.path.isfile(path):
        fail("no power file %s" % path)
    progress("reading %s" % path)
    power = {"total": 0.0, "macros": 0.0, "rows": 0, "hold": {}}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail("%s has no instance, cell and total_w columns" % path)
        column = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail("%s:%d: %d columns, expected %d" % (path, number, len(fields), len(header)))
            try:
                watts = float(fields[column])
            except ValueError:
                fail("%s:%d: total_w '%s' is not a number" % (path, number, fields[column]))
            power["rows"] += 1
            power["total"] += watts
            if fields[1] in blocks:
                power["macros"] += watts
            if fields[0] in hold_buffers:
                power["hold"][fields[0]] = watts
    return power


def end_class(instance, pin, cell, cells, lockups):
    if OUTPUT_BUFFER.match(instance):
        return "ports", None
    if (SCAN_FLOP.match(cell) and pin == "SI") or instance in lockups:
        return "scan links", None
    if cells[cell]["class"] == "BLOCK":
        return "memory inputs", None
    if FLOP.match(cell):
        return "register to register", "a flop pin"
    if REBUFFER.match(instance):
        return "register to register", "a setup-repair buffer (rebuffer<N>)"
    return "register to register", "a logic gate input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat routed Verilog netlist")
    parser.add_argument("--power", required=True, help="per-instance power TSV of the workload")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, repeatable")
    parser.add_argument("--platform", help="ASAP7 platform folder, for its cell and macro LEFs")
    parser.add_argument("--out", help="also write the table to this file")
    arguments = parser.parse_args()

    # Find the LEFs
    lefs = arguments.lef
    if not lefs:
        platform = arguments.platform
        if not platform and os.environ.get("FLOW_HOME"):
            platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        if not platform:
            fail("give --lef or --platform, or set FLOW_HOME")
        lefs = [os.path.join(platform, "lef", name) for name in STANDARD_LEFS + MACRO_LEFS]
    cells = read_lefs(lefs)
    blocks = {name for name, cell in cells.items() if cell["class"] == "BLOCK"}

    design = read_netlist(arguments.netlist, cells)
    cell_of, driver, loads, ports = design["cell_of"], design["driver"], design["loads"], design["ports"]
    progress("%d instances, %d nets with a driver" % (design["instances"], len(driver)))

    # Check that every hold buffer is a plain buffer
    hold_buffers = {name for name in cell_of if HOLD.match(name)}
    if not hold_buffers:
        fail("no hold buffers (hold<N>) in %s" % arguments.netlist)
    buffer_input = {}
    buffer_output = {}
    for name in hold_buffers:
        pins = {pin: direction for pin, direction in cells[cell_of[name]]["pins"].items() if direction != "INOUT"}
        if pins != {"A": "INPUT", "Y": "OUTPUT"}:
            fail("%s is %s, not a buffer" % (name, cell_of[name]))
    for net, (name, pin) in driver.items():
        if name in hold_buffers:
            buffer_output[name] = net
    for net, pins in loads.items():
        for name, pin in pins:
            if name in hold_buffers:
                buffer_input[name] = net
    for name in hold_buffers:
        if name not in buffer_input or name not in buffer_output:
            fail("%s is not connected on both pins" % name)
    progress("%d hold buffers" % len(hold_buffers))

    # Find the lockup latches, which are the latches that drive an SI pin
    lockups = set()
    for net, (name, pin) in driver.items():
        if LATCH.match(cell_of[name]) and any(load_pin == "SI" for _, load_pin in loads.get(net, [])):
            lockups.add(name)

    # Follow every chain forward from its first buffer
    progress("tracing chains")
    heads = [name for name in hold_buffers if driver.get(buffer_input[name], ("",))[0] not in hold_buffers]
    traced = 0
    chains = []
    for head in sorted(heads, key=hold_number):
        start_net = buffer_input[head]
        start = driver.get(start_net, ("", ""))[0]
        found = set()
        kinds = set()
        if ports.get(start_net) == "input" or INPUT_BUFFER.match(start):
            found.add("ports")
        members = []
        pending = [head]
        nets = {start_net}
        while pending:
            name = pending.pop()
            members.append(name)
            net = buffer_output[name]
            nets.add(net)
            if ports.get(net) == "output":
                found.add("ports")
            for load, pin in loads.get(net, []):
                if load in hold_buffers:
                    pending.append(load)
                else:
                    found_class, kind = end_class(load, pin, cell_of[load], cells, lockups)
                    found.add(found_class)
                    kinds.add(kind)
        if nets & design["assigned"]:
            fail("chain from %s runs through an assign statement" % head)
        chain_class = next((name for name in CLASSES if name in found), CLASSES[-1])
        chains.append({"members": members, "found": found, "kinds": kinds - {None}, "class": chain_class})
        traced += len(members)
    if traced != len(hold_buffers):
        fail("%d hold buffers sit in loops with no first buffer" % (len(hold_buffers) - traced))

    # Look up the power of each buffer
    power = read_power(arguments.power, blocks, hold_buffers)
    missing = sorted(hold_buffers - set(power["hold"]), key=hold_number)
    if missing:
        fail("%d hold buffers missing from %s, first %s" % (len(missing), arguments.power, missing[0]))
    if power["rows"] != design["instances"]:
        fail("%s lists %d instances, the netlist %d" % (arguments.power, power["rows"], design["instances"]))
    standard_power = power["total"] - power["macros"]

    # Add up by class
    totals = {name: {"buffers": 0, "chains": 0, "area": 0.0, "power": 0.0} for name in CLASSES + ["total"]}
    for chain in chains:
        for key in (chain["class"], "total"):
            totals[key]["chains"] += 1
            for name in chain["members"]:
                totals[key]["buffers"] += 1
                totals[key]["area"] += cells[cell_of[name]]["area"]
                totals[key]["power"] += power["hold"][name]

    # Write the table
    lines = ["Hold-repair buffers in %s" % design["name"],
             "Generated by scripts/hold_buffers.py from %s and %s" % (
                 os.path.basename(arguments.netlist), os.path.basename(arguments.power)), ""]
    lines.append("%-22s %8s %7s %10s %7s %9s %8s %14s" % (
        "class", "buffers", "chains", "area um2", "% area", "power mW", "% power", "% std power"))
    for name in CLASSES + ["total"]:
        row = totals[name]
        lines.append("%-22s %8d %7d %10.2f %7.2f %9.3f %8.2f %14.2f" % (
            name, row["buffers"], row["chains"], row["area"], 100.0 * row["area"] / design["area"],
            1e3 * row["power"], 100.0 * row["power"] / power["total"], 100.0 * row["power"] / standard_power))
    lines.append("")
    lines.append("Design cell area %.1f um2 (%.1f um2 standard cells, %.1f um2 macros), without fill and decap" % (
        design["area"], design["area"] - design["macro_area"], design["macro_area"]))
    lines.append("Design power %.3f mW (%.3f mW standard cells, %.3f mW macros), %d instances" % (
        1e3 * power["total"], 1e3 * standard_power, 1e3 * power["macros"], power["rows"]))
    lines.append("% std power is the share of the standard cells' power, without the macros")
    lines.append("Rules apply in the order: %s" % ", ".join(CLASSES))

    # Note what the register-to-register chains end on
    lines.append("Register-to-register chains that end on:")
    register_chains = [chain for chain in chains if chain["class"] == "register to register"]
    for kind in ("a flop pin", "a logic gate input", "a setup-repair buffer (rebuffer<N>)"):
        lines.append("  %-50s %6d" % (kind, sum(1 for chain in register_chains if kind in chain["kinds"])))

    # Note the chains that match more than one rule
    mixed = [chain for chain in chains if len(chain["found"]) > 1]
    lines.append("Chains that match more than one rule: %d, with %d buffers" % (
        len(mixed), sum(len(chain["members"]) for chain in mixed)))
    combinations = {}
    for chain in mixed:
        key = " + ".join(name for name in CLASSES if name in chain["found"])
        combinations[key] = combinations.get(key, 0) + 1
    for key, count in sorted(combinations.items(), key=lambda item: -item[1]):
        lines.append("  %-50s %6d" % (key, count))
    dangling = sum(1 for chain in chains if not chain["found"])
    if dangling:
        lines.append("Chains that drive no pin: %d" % dangling)

    # List the buffer cells
    by_cell = {}
    for name in hold_buffers:
        by_cell[cell_of[name]] = by_cell.get(cell_of[name], 0) + 1
    lines.append("Hold buffers by cell: " + ", ".join(
        "%s %d" % (cell, count) for cell, count in sorted(by_cell.items(), key=lambda item: -item[1])))

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report)
        progress("wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
