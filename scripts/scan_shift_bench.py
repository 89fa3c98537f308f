#!/usr/bin/env python3
"""Scan shift testbench writer"""

import argparse
import gzip
import re
import sys
from pathlib import Path

SEQUENTIAL_MODELS = re.compile(r"^(SDF|DFF|DHL|DLL)")
BRACE = re.compile(r"[{}]")


def say(message):
    print(f"scan_shift_bench: {message}", flush=True)


def fail(message):
    print(f"scan_shift_bench: error: {message}", file=sys.stderr)
    sys.exit(1)


# Boolean functions of Liberty

def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*&+|^']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value = both() | value
        return value

    def both():
        value = exclusive()
        while peek() not in (None, "+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = exclusive() & value
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        token = take()
        if token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    return either()


def braced(text, start):
    """Return the end of the brace group whose opening brace ends just before start."""
    depth = 1
    index = start
    while depth:
        brace = BRACE.search(text, index)
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return index


def read_cells(liberty_files, wanted):
    """Return, for each wanted cell, its pins' directions and functions and its ff or latch group."""
    cells = {}
    for path in liberty_files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = text[match.end():braced(text, match.end())]
            cell = {"pins": {}, "state": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():braced(body, pin.end())]
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = (direction.group(1) if direction else None,
                                              function.group(1) if function else None)
            group = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if group:
                key = "next_state" if group.group(1) == "ff" else "data_in"
                data = re.search(key + r"\s*:\s*\"([^\"]*)\"", group.group(4))
                cell["state"] = (group.group(2), group.group(3), data.group(1))
            cells[name] = cell
    missing = sorted(wanted - set(cells))
    if missing:
        fail(f"no Liberty model for {', '.join(missing)}")
    return cells


def transfer(cell, name, input_pin, output_pin, held):
    """Return 0 if the cell passes input_pin to output_pin, 1 if it inverts it."""
    function = cell["pins"][output_pin][1]
    results = set()
    for value in (0, 1):
        for other in (0, 1):
            values = {pin: other for pin in cell["pins"]}
            values.update(held)
            values[input_pin] = value
            if cell["state"]:
                state, complement, data = cell["state"]
                values[state] = evaluate(data, values)
                values[complement] = 1 - values[state]
            results.add((value, evaluate(function, values)))
    if results == {(0, 0), (1, 1)}:
        return 0
    if results == {(0, 1), (1, 0)}:
        return 1
    fail(f"{name} does not pass {input_pin} to {output_pin} in shift")


# Netlist

def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+(\w+)", text).group(1)
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for port in names.split(","):
            ports.append((direction, width.strip(), port.strip()))
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)", connections):
            if net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    return module, ports, instances


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            chains.append({"length": int(fields[2]), "scan_in": fields[3], "scan_out": fields[4], "cells": []})
        else:
            chains[int(fields[0])]["cells"].append((fields[2], fields[4]))
    return chains


# Kit cell models for the simulator

def write_models(kit, out_file, delay_ns):
    # The kit ships RVT models only. The other flavors share their functions,
    # so each file is copied once for every flavor with the cell names changed.
    # Flop and latch outputs get a small delay, because clock gates sit on the
    # clock path with none, and a zero-delay output would race the next flop.
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [kit / "empty.v"]
    parts = ["// Kit cell models for the scan shift simulation, written by scripts/scan_shift_bench.py\n"]
    for source in sources:
        text = source.read_text()
        modules = re.split(r"(?=^`timescale|^module )", text, flags=re.M)
        delayed = []
        for module in modules:
            name = re.match(r"module\s+(\w+)", module)
            if name and SEQUENTIAL_MODELS.match(name.group(1)):
                module = re.sub(r"\bbuf\s*\(", f"buf #({delay_ns}) (", module)
            delayed.append(module)
        text = "".join(delayed)
        for flavor in ("R", "L", "SL"):
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
    out_file.write_text("\n".join(parts))


# Testbench

BENCH = """\
// Scan shift testbench for {module}, written by scripts/scan_shift_bench.py
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {chain_count};
  localparam int CYCLES = {cycles};
  localparam real HALF_PERIOD = {half_period};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};

{declarations}

  {module} dut (
{connections}
  );

  bit sent [CHAINS][CYCLES];
  bit expected;
  int checked = 0;
  int errors = 0;

  initial begin
{initial_values}
    $display("scan_shift: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Compare each bit once it has passed every stage of its chain
        if (cycle >= LENGTH[chain]) begin
          expected = sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
        sent[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD) {{clk, pclk}} = 2'b11;
      #(HALF_PERIOD) {{clk, pclk}} = 2'b00;
      if (cycle % 1000 == 999)
        $display("scan_shift: %0d cycles, %0d bits checked, %0d errors", cycle + 1, checked, errors);
    end
    $display("scan_shift: %0d bits checked at the scan outputs, %0d errors", checked, errors);
    if (errors != 0 || checked == 0)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain map of the stitch stage")
    parser.add_argument("--netlist", required=True, help="stitched netlist")
    parser.add_argument("--kit-models", required=True, type=Path, help="folder of the kit's Verilog cell models")
    parser.add_argument("--out-dir", required=True, type=Path)
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--flop-delay-ns", type=float, default=0.02)
    parser.add_argument("liberty", nargs="+", type=Path, help="Liberty files of the cells on the chains")
    arguments = parser.parse_args()

    # Read the chain map and the netlist
    chains = read_chains(arguments.chains)
    say(f"{len(chains)} chains in {arguments.chains}")
    module, ports, instances = read_netlist(arguments.netlist)
    say(f"{len(instances)} instances in {arguments.netlist}")
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Take each cell's pins and function from Liberty
    wanted = {cell for cell, pins in instances.values() if re.match(r"(SDF|DLL|DHL|BUF|HB|INV)", cell)}
    library = read_cells(arguments.liberty, wanted)

    def output_of(cell):
        outputs = [pin for pin, (direction, _) in library[cell]["pins"].items() if direction == "output"]
        return outputs[0] if len(outputs) == 1 else None

    def path_parity(net, target_instance, target_pin):
        """Find the path from a net to a pin through buffers and inverters; return its parity."""
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            net, parity = frontier.pop()
            if target_instance is None and net == target_pin:
                return parity
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                if (name, pin) == (target_instance, target_pin):
                    return parity
                cell = instances[name][0]
                if cell not in library or library[cell]["state"] or len(instances[name][1]) != 2:
                    continue
                output = output_of(cell)
                if output and output in instances[name][1] and library[cell]["pins"][pin][0] == "input":
                    inverting = transfer(library[cell], name, pin, output, {})
                    frontier.append((instances[name][1][output], parity ^ inverting))
        return None

    # Predict each chain's output from its cells
    shift = {"SE": 1}
    flop_total = 0
    for index, chain in enumerate(chains):
        net = chain["scan_in"]
        invert = 0
        flops = 0
        for kind, name in chain["cells"]:
            if name not in instances:
                fail(f"chain {index}: {name} is not in the netlist")
            cell, pins = instances[name]
            input_pin = "SI" if kind == "flop" else "D"
            parity = path_parity(net, name, input_pin)
            if parity is None:
                fail(f"chain {index}: no path from {net} to {name}/{input_pin}")
            output = output_of(cell)
            invert ^= parity ^ transfer(library[cell], name, input_pin, output, shift if kind == "flop" else {})
            flops += kind == "flop"
            net = pins[output]
        parity = path_parity(net, None, chain["scan_out"])
        if parity is None:
            fail(f"chain {index}: no path from {net} to {chain['scan_out']}")
        if flops != chain["length"]:
            fail(f"chain {index}: {flops} flops listed, length {chain['length']}")
        chain["invert"] = invert ^ parity
        flop_total += flops
        say(f"chain {index}: {flops} flops, output {'inverted' if chain['invert'] else 'not inverted'}")

    # Check that the chains hold every scan flop of the netlist
    scan_flops = sum(1 for cell, _ in instances.values() if cell.startswith("SDF"))
    if scan_flops != flop_total:
        fail(f"the netlist has {scan_flops} scan flops, the chains {flop_total}")

    # Write the cell models and the testbench
    arguments.out_dir.mkdir(parents=True, exist_ok=True)
    models = arguments.out_dir / "cells.v"
    write_models(arguments.kit_models, models, arguments.flop_delay_ns)
    say(f"wrote {models}")

    cycles = 2 * max(chain["length"] for chain in chains) + arguments.extra_cycles
    declarations = []
    connections = []
    initial_values = []
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        declarations.append(f"  {kind} {width + ' ' if width else ''}{name};")
        connections.append(f"    .{name}({name})")
        if direction == "input":
            value = 1 if name in ("rst_n", "presetn", "scan_en") else 0
            initial_values.append(f"    {name} = {value};")
    bench = BENCH.format(
        module=module,
        chain_count=len(chains),
        cycles=cycles,
        half_period=arguments.period_ns / 2,
        lengths=", ".join(str(chain["length"]) for chain in chains),
        inverts=", ".join(str(chain["invert"]) for chain in chains),
        declarations="\n".join(declarations),
        connections=",\n".join(connections),
        initial_values="\n".join(initial_values),
    )
    bench_file = arguments.out_dir / "scan_shift_tb.sv"
    bench_file.write_text(bench)
    say(f"wrote {bench_file}: {cycles} cycles, {sum(cycles - chain['length'] for chain in chains)} bits to check")


if __name__ == "__main__":
    main()
